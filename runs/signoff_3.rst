.. ============================================================================
.. signoff_3.rst
.. Whole sign-off of the closing layout, with its record
.. ============================================================================

==============================================
Run record: sign-off of the closing layout
==============================================

1 Inputs
========

The layout is run 10, the flow of commit ``86d2d04``: port shapes and net
names made at source, the corner parasitics and the hold repair after
routing, the fill spacing fix, and the memory BIST enable check without an
exception. Global routing left one track over capacity on one gcell edge,
which detailed routing resolved with no violation. The sign-off command read
it with the bench of commit ``744b678`` and wrote ``runs/signoff.csv``
(``signoff run signoff/racon.toml --record -j 6``, 34 minutes).

2 Results
=========

The run ended ``SIGNOFF PASS racon: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. The table gives its main figures.

===========================================  ===============================
Figure                                       Value
===========================================  ===============================
Setup slack, every mode and corner           +0.494 ns (func and bist, slow)
Hold slack, every mode and corner            +0.124 ns (fast)
Clock-pin slew at the typical corner         59 ps
Power under the virus workload               124.36 mW
Static IR drop, VDD / VSS                    0.84% (10.1 mV) / 0.62% (7.4 mV)
Cell area / utilization                      965,606 um2 / 55.9%
Synthesized cells                            36,800
Coverage, lines / branches                   98.0% / 97.9%
Mutants caught, all / control                27 of 30 / 16 of 20
Retune latency, bench                        99.4 core cycles
Throughput, bench                            50.00 MS/s
===========================================  ===============================

The layout checks of the same run of the flow gave core clock skew of
0.483, 0.330 and 0.243 ns at the slow, typical and fast corners, no
TopMetal2 spacing fault and density within the kit's limits.

3 Decks beyond the sign-off
===========================

The stricter antenna deck ran on this GDS (``make antenna-strict``,
36 minutes) and found no marker in its 31 rules. The kit's extra DRC rules
ran on it by ``make drc-extra`` (81 minutes) and found no marker; the 771
``Pad.fR`` markers of the kit's bond pads are noted and not counted by the
sign-off (``decks.rst``).

4 Left open
===========

The mutants that survive are the three of the whole draw and four of the
control draw that the sign-off lists (a hold-off term of the bridge, a stage
valid of the FFT, a BIST compare stage, a write select of ``cal_ram``, a
detector qualifier and two BIST controller terms). Each needs a better test;
none was written in this run.
