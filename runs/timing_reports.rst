.. ============================================================================
.. timing_reports.rst
.. Timing reports of the final layout, every mode
.. ============================================================================

==============================================
Run record: timing reports of the final layout
==============================================

1 Run
=====

The reports time the final layout of run 10 (the flow of commit
``86d2d04``, recorded in ``signoff_3.rst``) with the flow's own extraction of
that layout. The DEF, netlist and SPEF of run 10 were copied into
``build/flow/final/`` and the reports were written by::

   make -f flow.mk timing-reports

The target runs ``scripts/report_timing.tcl`` in OpenROAD once for every mode
and corner, with the LEFs, that corner's Liberty views alone (cells, pads,
memories and the bond pad), the final DEF, the mode's constraints and the
SPEF scaled for the corner. The scaled copy differs from the extraction in
its ``*C_UNIT`` line only (1.12 pF at slow, 1 pF at typical, 0.88 pF at
fast), which is how sign-off scales capacitance. Clocks are propagated, the
analysis is on-chip variation with the constraints' derates, and recovery,
removal and clock gating checks are enabled. The three modes of a corner run
side by side in their own sessions, one thread each, and the whole target
took 1 min 43 s.

The reports land in ``build/flow/timing/`` as ``<mode>_<corner>.txt``. Each
holds WNS, TNS and the number of violating endpoints of setup, recovery,
hold and removal, the worst path of every check in full (clock network
expanded, with slew, load and fanout), and the budget and slack of every
port that carries an input or output delay. Setup and hold are timed at slow
and typical, hold alone at fast.

The target fails when the extraction's unit is not 1 pF, when a scaled copy
does not carry its unit, or when a session fails. With the unit line of the
SPEF changed to ``1 FF`` the target stopped at its unit check, and a session
given a SPEF that does not exist ended with ``report_timing: FAIL parasitics
not read`` and exit status 1.

2 Slack by check
================

Every check is met in every mode and corner. No endpoint violates, so every
TNS is 0. The ``func`` and ``bist`` reports agree in every line past their
title at all three corners, as sign-off's figures for the two modes do, so
one table serves both. The last two columns give sign-off's worst slack of
the same check, taken from its timing facts of run 10, and the difference
(this run minus sign-off).

Slack of ``func`` and ``bist``:

======  =========  =========  ======  =========  =========  ==========  ==========
Corner  Check      WNS (ns)   TNS     Violating  Endpoints  Sign-off    Difference
                                      endpoints             WNS (ns)    (ns)
======  =========  =========  ======  =========  =========  ==========  ==========
slow    setup      +0.4870    0.000   0          19,067     +0.4938     -0.0068
slow    recovery   +1.2039    0.000   0          1,217      +1.2588     -0.0549
slow    hold       +0.3587    0.000   0          18,711     +0.3645     -0.0058
slow    removal    +0.9585    0.000   0          1,211      +0.9520     +0.0065
typ     setup      +3.0311    0.000   0          19,067     +3.0695     -0.0384
typ     recovery   +3.4239    0.000   0          1,217      +3.4545     -0.0306
typ     hold       +0.2137    0.000   0          18,711     +0.2120     +0.0017
typ     removal    +0.5585    0.000   0          1,211      +0.5534     +0.0051
fast    hold       +0.1250    0.000   0          18,711     +0.1241     +0.0009
fast    removal    +0.2796    0.000   0          1,211      +0.2767     +0.0029
======  =========  =========  ======  =========  =========  ==========  ==========

In ``shift`` the reset pins are held inactive by case analysis, so no
recovery or removal check exists. Slack of ``shift``:

======  =========  =========  ======  =========  =========  ==========  ==========
Corner  Check      WNS (ns)   TNS     Violating  Endpoints  Sign-off    Difference
                                      endpoints             WNS (ns)    (ns)
======  =========  =========  ======  =========  =========  ==========  ==========
slow    setup      +9.3693    0.000   0          27,787     +9.9230     -0.5537
slow    hold       +0.3587    0.000   0          27,771     +0.3645     -0.0058
typ     setup      +12.7899   0.000   0          27,787     +13.1894    -0.3995
typ     hold       +0.2136    0.000   0          27,771     +0.2120     +0.0016
fast    hold       +0.1250    0.000   0          27,771     +0.1241     +0.0009
======  =========  =========  ======  =========  =========  ==========  ==========

The endpoint counts equal sign-off's in every mode and corner. Every worst
path ends at the same endpoint as sign-off's but one: the worst removal path
at typical ends at ``u_core.u_ring.wdata_lo[5]`` here and at
``u_core.u_synth.synth_load`` in sign-off, 0.005 ns apart.

3 Worst paths
=============

The worst path of each check, cut to its start, end and times (ns), is
given below for ``func`` (the same in ``bist``):

.. code-block:: text

   slow setup     u_core.dl_ram[0].u_sram.u_macro (B_DOUT[1])
                  -> u_core.dl_ram[0].u_sram.rd_data[1]$_DFF_P_
                  arrival 8.3110  required 8.7980  slack 0.4870
   slow recovery  u_core.u_clocks.u_core_rst_sync.stage2$_DFF_PN0_
                  -> u_core.code_ram.u_collar.next_address[1]$_DFFE_PN0P_/RESET_B
                  arrival 7.7228  required 8.9268  slack 1.2039
   slow hold      u_core.u_detector.u_state_buffer.entry[20][20]$_DFF_P_
                  -> u_core.u_detector.u_state_buffer.entry[19][20]$_DFF_P_/SCD
                  arrival 2.4794  required 2.1207  slack 0.3587
   slow removal   u_core.u_clocks.u_ring_rst_sync.stage2$_DFF_PN0_
                  -> u_core.u_ring.wdata_lo[5]$_DFFE_PN0P_/RESET_B
                  arrival 2.2086  required 1.2501  slack 0.9585
   typ setup      u_core.coef_ram.rdata[25]$_DFF_P_
                  -> u_core.u_filter.product_re[2][22]$_DFF_P_
                  arrival 5.2106  required 8.2417  slack 3.0311
   typ recovery   u_core.u_clocks.u_core_rst_sync.stage2$_DFF_PN0_
                  -> u_core.code_ram.u_collar.next_address[1]$_DFFE_PN0P_/RESET_B
                  arrival 4.8369  required 8.2608  slack 3.4239
   typ hold       u_core.u_capture.g_entry[5].word[22]$_DFF_P_
                  -> scan_lockup_3_2092/D (latch clocked by adc_clk)
                  arrival 1.2727  required 1.0591  slack 0.2137
   typ removal    u_core.u_clocks.u_ring_rst_sync.stage2$_DFF_PN0_
                  -> u_core.u_ring.wdata_lo[5]$_DFFE_PN0P_/RESET_B
                  arrival 1.3891  required 0.8307  slack 0.5585
   fast hold      u_core.u_capture.g_entry[5].word[22]$_DFF_P_
                  -> scan_lockup_3_2092/D (latch clocked by adc_clk)
                  arrival 0.8601  required 0.7351  slack 0.1250
   fast removal   u_core.u_clocks.u_core_rst_sync.stage2$_DFF_PN0_
                  -> u_core.u_synth.synth_load$_DFF_PN0_/RESET_B
                  arrival 2.0575  required 1.7779  slack 0.2796

In ``shift`` the worst setup path is the core clock through the
synthesizer's clock multiplexer to the ``synth_clk`` pad, timed as data
against the 6.4 ns budget at the next core clock edge. The hold paths are
those of ``func``:

.. code-block:: text

   slow setup     core_clk (clock source) -> synth_clk (output)
                  arrival 34.0307  required 43.4000  slack 9.3693
   slow hold      u_core.u_detector.u_state_buffer.entry[20][20]$_DFF_P_
                  -> u_core.u_detector.u_state_buffer.entry[19][20]$_DFF_P_/SCD
                  arrival 2.4794  required 2.1207  slack 0.3587
   typ setup      core_clk (clock source) -> synth_clk (output)
                  arrival 30.6101  required 43.4000  slack 12.7899
   typ hold       u_core.u_capture.g_entry[5].word[22]$_DFF_P_ -> scan_lockup_3_2092/D
                  arrival 2.4111  required 2.1975  slack 0.2136
   fast hold      u_core.u_capture.g_entry[5].word[22]$_DFF_P_ -> scan_lockup_3_2092/D
                  arrival 1.6379  required 1.5129  slack 0.1250

4 Port budgets
==============

The budgets are the external delays of the constraints, read back from the
timer (max for setup, min for hold). The slack of a bus is that of its worst
bit, and the reports list every bit. "No path" marks a port whose hold
check is cut by a false path: the reset inputs and ``synth_lock`` are
synchronized inside and timed for setup only, by a maximum delay.

Port budgets and slack (ns) in ``func`` and ``bist``:

=====================  ======  =========  ======  ======  =======  =======  =======  =======  =======
Port                   Dir     Clock      Budget  Budget  Setup    Setup    Hold     Hold     Hold
                                          max     min     slow     typ      slow     typ      fast
=====================  ======  =========  ======  ======  =======  =======  =======  =======  =======
``adc_data[11:0]``     in      adc_clk    4.5     1.0     3.313    3.887    1.242    1.124    1.085
``adc_iq``             in      adc_clk    4.5     1.0     3.388    3.931    1.279    1.140    1.091
``ring_din``           in      ring_clk   20.0    0.0     26.936   27.868   1.119    0.646    0.402
``ring_latch``         in      ring_clk   20.0    0.0     22.925   25.439   1.030    0.593    0.384
``ring_dout``          out     ring_clk   25.0    0.0     12.001   16.840   11.482   6.944    4.712
``synth_word[11:0]``   out     synth_clk  6.4     0.0     4.473    5.676    1.570    0.785    0.399
``synth_load``         out     synth_clk  6.4     0.0     4.490    5.686    1.668    0.845    0.437
``synth_key``          out     synth_clk  6.4     0.0     4.476    5.679    1.677    0.850    0.440
``synth_tr``           out     synth_clk  6.4     0.0     4.529    5.708    1.635    0.827    0.427
``synth_pa_en``        out     synth_clk  6.4     0.0     4.585    5.745    1.555    0.774    0.391
``core_rst_n``         in      core_clk   0.0     0.0     4.734    5.421    no path  no path  no path
``ring_rst_n``         in      ring_clk   0.0     0.0     47.249   48.075   no path  no path  no path
``synth_lock``         in      core_clk   0.0     0.0     5.540    5.936    no path  no path  no path
=====================  ======  =========  ======  ======  =======  =======  =======  =======  =======

In ``shift`` the ADC and ring inputs are held by case analysis and have no
budget. The scan ports, ``ring_dout`` and the synthesizer pins are timed
against the core clock. Port budgets and slack (ns) in ``shift``:

=====================  ======  =========  ======  ======  =======  =======  =======  =======  =======
Port                   Dir     Clock      Budget  Budget  Setup    Setup    Hold     Hold     Hold
                                          max     min     slow     typ      slow     typ      fast
=====================  ======  =========  ======  ======  =======  =======  =======  =======  =======
``scan_in[3:0]``       in      core_clk   20.0    0.0     25.927   27.363   1.021    0.573    0.358
``scan_en``            in      core_clk   20.0    0.0     21.837   24.781   1.766    1.005    0.608
``scan_out[3:0]``      out     core_clk   20.0    0.0     14.507   20.257   12.123   7.390    5.041
``ring_dout``          out     core_clk   25.0    0.0     9.863    15.460   13.417   8.191    5.573
``synth_clk``          out     core_clk   6.4     0.0     9.369    12.790   7.399    4.583    3.161
``synth_word[11:0]``   out     core_clk   6.4     0.0     32.433   36.560   9.493    5.707    3.812
``synth_load``         out     core_clk   6.4     0.0     32.450   36.570   9.606    5.776    3.857
``synth_key``          out     core_clk   6.4     0.0     32.435   36.563   9.615    5.782    3.860
``synth_tr``           out     core_clk   6.4     0.0     32.489   36.592   9.573    5.758    3.847
``synth_pa_en``        out     core_clk   6.4     0.0     32.545   36.629   9.493    5.706    3.811
=====================  ======  =========  ======  ======  =======  =======  =======  =======  =======

5 Difference from sign-off
==========================

Inside the core the figures agree with sign-off's to within 0.06 ns, and
the hold figures, which set the margin at fast, to within 0.006 ns. At the
pads they differ by up to 0.55 ns. The table compares the port checks that
sign-off reports on its own (slack in ns):

==============================  ======  ========  ========  ==========
Check                           Corner  Report    Sign-off  Difference
==============================  ======  ========  ========  ==========
``func`` output setup           slow    +4.473    +4.512    -0.039
``func`` output setup           typ     +5.676    +5.699    -0.023
``func`` output hold            slow    +1.555    +1.593    -0.038
``func`` output hold            typ     +0.774    +0.798    -0.024
``func`` output hold            fast    +0.391    +0.404    -0.013
``shift`` ``synth_clk`` setup   slow    +9.369    +9.923    -0.554
``shift`` ``synth_clk`` hold    slow    +7.399    +7.031    +0.368
==============================  ======  ========  ========  ==========

The cause is the net between each port and its pad. The flow's extraction
gives each of the 49 signal pad nets about 1.62 pF (the pad pin and the
bond pad metal), 1.82 pF after the slow corner's scaling, while sign-off's
extraction carries none of these nets, so that sign-off sees the 10 pF board load
alone. In this report the ``synth_clk`` pad drives 11.8 pF instead of
10.0 pF and its delay at slow grows from 4.26 ns to 4.56 ns. On the clock
input the same capacitance slows the edge at the pad's input, which adds
up to 0.23 ns to the ``core_clk`` pad at slow. Launch and capture share this pad,
so the difference cancels between registers but not where a clock path is
timed as data, as on ``synth_clk`` in ``shift``. Both views meet every
budget with room, so neither the constraints nor the layout change.

The smaller differences inside the core come from the two extractions, the
flow's and sign-off's own, run with the kit's extraction rules on the same
database. The Liberty views agree in timing. Sign-off's recorded copies of
the memory views equal the kit's files that this target reads. For the I/O
cells this target reads the flow platform's views and sign-off the kit's,
which add only ``dont_use`` and ``dont_touch`` flags and an analog pad cell
that the chip does not use.

6 Not covered
=============

Minimum pulse width, maximum slew, capacitance and fanout are not in these
reports. Sign-off checked them on run 10, and they passed. The
typical corner is timed with its extraction unscaled, as sign-off times
it. The target was run on the copied layout of run 10 only, not on a fresh
layout.

7 Release 1.1
=============

``make -f flow.mk timing-reports FLOW_BUILD=build/eco`` ran the same reports
on the ECO layout of the smaller change (commit ``4717480``), built in a
trial folder before run 16; run 16 rebuilt that layout to the same DEF
(release 1.1 record). Every check is met in every mode and corner, with no
violating endpoint. ``func`` and ``bist`` agree, so one table serves both.

======  =========  ==========  ==========  =========
Corner  Check      1.0 (ns)    1.1 (ns)    Endpoints
======  =========  ==========  ==========  =========
slow    setup      +0.4870     +0.0944     19,113
slow    recovery   +1.2039     +1.0433     1,240
slow    hold       +0.3587     +0.3622     18,757
slow    removal    +0.9585     +0.9585     1,234
typ     setup      +3.0311     +2.7438     19,113
typ     recovery   +3.4239     +3.3296     1,240
typ     hold       +0.2137     +0.2137     18,757
typ     removal    +0.5585     +0.5559     1,234
fast    hold       +0.1250     +0.1250     18,757
fast    removal    +0.2796     +0.2779     1,234
======  =========  ==========  ==========  =========

In ``shift`` the worst setup slack is +9.3677 ns at slow and +12.7886 ns at
typical, and the worst hold +0.3622, +0.2136 and +0.1250 ns at slow,
typical and fast. The 23 new scan flops add 69 setup endpoints in ``shift``
and 46 in the other modes. The worst setup path at slow is one of the
ECO's: from ``u_core.coef_ram.rdata[41]`` through the filter product that
the ECO took from the patched synthesis to
``u_core.u_filter.product_im[3][23]``, 0.393 ns below release 1.0's worst.
The ECO's area recovery gave the slack beyond the flow's setup margin of
0.05 ns back into smaller cells (run record of the release 1.1 ECO,
section 7); sign-off's own timing of the same layout reads +0.148 ns. The
worst recovery path at slow runs from the core reset's synchronizer to
``u_core.code_ram.u_collar.next_address[1]``, 0.161 ns below release 1.0.

The figures of run 15's ECO layout (commit ``0803833``), which failed the
floorplan check's utilization ceiling, were +0.3403 ns setup and +0.8985 ns
recovery at slow, and +2.8179 ns setup at typical.

8 Release 1.2
=============

The same target timed the released 1.2 layout, with the memory enables at
the reset entry (final DEF SHA-256 ``c5654aad...``, the layout of run 19),
with the flow's own extraction of it, by ``make -f flow.mk timing-reports
FLOW_BUILD=build/eco_1_2``. Every check of every mode and corner is met.
The worst slacks in ``func`` are given in the table beside those of 1.1;
``bist`` reads the same.

======  =========  ==========  ==========
Corner  Check      1.1 (ns)    1.2 (ns)
======  =========  ==========  ==========
slow    setup      +0.0944     +0.4645
slow    recovery   +1.0433     +0.7915
slow    hold       +0.3622     +0.3667
slow    removal    +0.9585     +0.9654
typ     setup      +2.7438     +2.9127
typ     recovery   +3.3296     +3.1818
typ     hold       +0.2137     +0.2137
typ     removal    +0.5559     +0.5625
fast    hold       +0.1250     +0.1130
fast    removal    +0.2779     +0.3425
======  =========  ==========  ==========

In ``shift`` the worst setup slack is +9.3046 ns at slow and +12.7470 ns at
typical, and the worst hold +0.3667, +0.2136 and +0.1130 ns. The worst setup
path at slow still ends at the filter product
``u_core.u_filter.product_im[3][23]``, from ``u_core.coef_ram.rdata[38]``;
the repair of release 1.2 resized, moved and buffered the 1.1 change's cells
on it. Sign-off's own timing of the same layout reads +0.494 ns, on a
release 1.0 memory read path. The worst recovery path now starts at the
synchronizer's third register (``u_core.u_clocks.u_core_rst_sync.g_sampled.stage3``)
and ends at ``u_core.code_ram.u_collar.next_address[1]``. Its slack fell by
0.25 ns at slow against release 1.1, and the cause was not traced further.

9 The bist_switch mode (release 1.2)
====================================

``make -f flow.mk timing-reports FLOW_BUILD=build/eco_1_2`` on the working
build of commit ``b2c1798``, whose 1.2 DEF has the released content
(``c5654aad...``), writes a fourth report a corner for ``bist_switch``
(the functional mode with the memory BIST enables free; integration
notes, section 5) and reads each corner's copy of the flow's
extraction through ``scripts/corner_parasitics.tcl``, which stops on a copy
whose unit is not the corner's scale. Every check of every mode and corner
is met. ``func``, ``shift`` and ``bist`` read as in section 8.

======  =========  ==========  ===============
Corner  Check      ``func``    ``bist_switch``
======  =========  ==========  ===============
slow    setup      +0.4645     +0.4645
slow    recovery   +0.7915     +0.7915
slow    hold       +0.3667     +0.3667
slow    removal    +0.9654     +0.9654
typ     setup      +2.9127     +1.8739
typ     recovery   +3.1818     +3.1818
typ     hold       +0.2137     +0.2078
typ     removal    +0.5625     +0.5625
fast    hold       +0.1130     +0.1130
fast    removal    +0.3425     +0.3425
======  =========  ==========  ===============

``bist_switch`` times 26 setup and 26 hold endpoints more than ``func``
(19,188 and 18,830), the enable pins' data checks among them. Its worst
setup path at typical is the enable of ``cal_ram``, from
``u_core.cal_ram.u_collar.bist_enable`` to ``A_BIST_EN``; at slow the
filter product's path of section 8 stays the worst, and the enables keep
1.587 ns there (run record of the restored checks of release 1.2).
