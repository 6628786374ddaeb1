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

The mutants that survived this run were three of the whole draw and four of
the control draw (a hold-off term of the bridge, a stage valid of the FFT, a
BIST compare stage, a write select of ``cal_ram``, a detector qualifier and
two BIST controller terms). A later check of the BIST status catches one of
them; the other six are reasoned out of reach at the pins in
``mutant_tests.rst``.

5 Whole run from a clean checkout
=================================

``make signoff`` on a clean checkout of commit ``b66c8a0``, with an empty
build folder, synthesized the RTL, laid it out to the sealed and filled GDS
(28 minutes), ran the whole sign-off and the own checks, 75 minutes in all.
Its DEF equals run 10's byte for byte and its GDS shape for shape. The
excerpt gives the verdicts:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS racon: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === signoff-run passed
   four-state: PASS, no unknown control output over 201098 core edges; unknown ring_din caught
   === four-state passed
   pass  scan chains balanced (2108 to 2109 flops)
   === scan-shift-final passed
   check_clock_skew: slow skew 0.483 ns over 8750 sinks (limit 0.700)
   check_topmetal2_spacing: 153 TopMetal2 shapes, 56 wider than 5 um, 0 violations
   check_density: pass
   === layout-checks passed
   check-faults: every layout check failed on its fault
   === check-faults passed
   check_floorplan: core 2869.0 x 1100.0 um, utilization 55.9%
   === floorplan-final passed
   signoff: 6 passed, 0 failed

Its figures equal run 10's: setup +0.494 ns, hold +0.124 ns, power
124.36 mW, IR 0.84% on VDD and 0.62% on VSS, 36,800 synthesized cells.
The scan shift of the final netlist reported the memory BIST enable check
on all 16 memory ports (not claimed in shift: 21,402 enable changes, 18,602
beside an access).

The bench of commit ``b66c8a0`` is the one the sign-off read. The BIST
status check of the mutant tests came later (``mutant_tests.rst``); on the
final tests a run of bench, coverage, mutants, gate-level simulation and
power on the same layout (commit ``bb42797``, ``--only
bench,gatesim,power,coverage,mutants -j 4``) passed all five: bench 17 of 17,
gate-level 24 of 24, power 124.36 mW, coverage 98.0% and 97.9%, mutants 27
of 30 and 17 of 20.
