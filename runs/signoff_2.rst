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
the memories and 21.6 mW in the clock network. The map below (from
``scripts/ir_map.py`` on the run's voltages, white is the worst drop) shows
the deepest drop in the middle of the south band, where the FFT now stands,
and in channel A.

.. image:: ../doc/images/ir_map.png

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

The kit's extra DRC rules were not run (they are left to the release run).
The shift-mode multicycle on the memories' BIST enables has no proof or
assertion yet. Hold at the fast corner is 0.029 ns, below the 0.1 ns that
the flow aims for at the memories; the flow's next run, with a memory-only
repair margin, reached 0.040 ns in the layout-timing check alone.
