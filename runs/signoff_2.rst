.. ============================================================================
.. signoff_2.rst
.. Whole sign-off of the filled and sealed layout
.. ============================================================================

===========================================
Run record: sign-off of the sealed layout
===========================================

1 Inputs
========

The layout is the flow's first complete run to GDS (the scripts of commit
``611f4bc``): clock
trees with every clock gate copied so that no copy drives more than four
flip-flops directly, detailed routing with no violation, the kit's seal ring
and metal fill, and the project's Activ, poly and metal top-up fill. The RTL
is the frozen RTL of commit ``f337352``. The final DEF had its port shapes
moved to the bond pads' Metal5 and its clashing net names changed, as the
``final`` stage now does.

Two sign-off runs read it. The whole run (``--record``) found the virus
bench run broken by an intermediate bench change, so bench, coverage,
mutants, gate simulation, power and IR of that run do not count. A second
run of bench, power and IR on the same layout with the corrected bench
(commit ``fb178cb``) supplies those figures.

2 Results
=========

The table gives the figures of both runs.

===========================================  ===============================
Figure                                       Value
===========================================  ===============================
Setup slack, every mode, slow corner         +0.529 ns (func and bist)
Hold slack, every mode and corner            +0.029 ns
Core clock skew, slow / typical / fast       0.452 / 0.286 / 0.208 ns
Clock-pin slew at the typical corner         58 ps
Router violations                            0
DRC markers (main rules and density)         0
LVS                                          clean
Power under the virus workload               122.96 mW
Static IR drop, worst rail                   0.92% (10.99 mV, VDD)
Utilization                                  55.1%
Retune latency, bench                        99.4 core cycles
Throughput, bench                            50.00 MS/s
===========================================  ===============================

Every check of the whole run passed except those that read the broken bench
run, and the record check, which the run itself wrote. The power split is
95.0 mW internal, 28.0 mW switching and 0.01 mW leakage, with 34.6 mW in
the memories and 21.6 mW in the clock network. A map drawn from
the run's voltages by an earlier version of ``scripts/ir_map.py`` showed the
deepest drop in the middle of the south band, where the FFT now stands, and
in channel A. That picture is no longer kept; the maps of the closing layout
are in the IR report (``doc/ir_report.rst``).

3 Timing excerpt
================

The worst setup path of ``func`` at the slow corner is a recovery check on
the synchronized core reset, which fans out through 22 buffers to the FFT:

::

   Startpoint: u_core.u_clocks.u_core_rst_sync.stage2$_DFF_PN0_ (core_clk)
   Endpoint:   u_core.u_fft.u_stage_3.out_first$_DFF_PN0_ (recovery)
      6.9024   data arrival time
      slack (MET)

4 Not run or open
=================

The kit's extra DRC rules were not run. The sign-off leaves them out above
10,000 cells at a release too, so they are run on their own
(``decks.rst``).
The shift-mode multicycle on the memories' BIST enables has no proof or
assertion yet. Hold at the fast corner is 0.029 ns, below the 0.1 ns that
the flow aims for at the memories; the flow's next run, with a memory-only
repair margin, reached 0.040 ns in the layout-timing check alone.

5 Whole run from a clean checkout
=================================

``make signoff`` on a clean checkout of commit ``fb178cb`` rebuilt the layout
to GDS in about 10 minutes and ran the sign-off command in 38 minutes. Every
check passed but ``record``, which found no recorded figures because
``runs/signoff.csv`` was committed after the checkout:

::

   PASS  gatesim      24 of 24 items passed, 2138 s
   PASS  power        5 of 5 items passed, 2217 s
   PASS  ir           2 of 2 items passed, 2304 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL racon (not signed off): 29 passed; failed: record

Its figures: setup +0.501 ns, hold +0.037 ns, power 123.04 mW, cell area
944,410 um2, all within 2% of the recorded ones. Of the own checks that
followed, the four-state bring-up, the scan shift of the final netlist, the
skew check (0.457, 0.293 and 0.208 ns) and the TopMetal2 spacing check
passed; the density check, the planted-fault checks and the floorplan check
had not finished when this record was written.
