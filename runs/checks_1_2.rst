.. ============================================================================
.. checks_1_2.rst
.. Three checks of release 1.2 restored to what the documents claim
.. ============================================================================

====================================================
Run record: three checks of release 1.2 restored
====================================================

1 Scope
=======

Three checks that the documents of release 1.2 rely on judged less than
they said: the switch of the memory BIST enables at 140 MHz was timed in no
mode, the timed runs' ``reset-entry`` class excused every core register
without reset, and the core clock skew was measured with one extraction at
every corner. Each is restored below, with a planted fault that the
restored check fails on. None of them needed a change of the layout: the
1.0, 1.1 and 1.2 layouts were rebuilt from the released sources, with the
released DEF and GDS content (1.0 ``c57c1474...``, 1.1 ``ec7967fb...``,
1.2 ``c5654aad...`` and GDS ``63f4c868...``), and every restored check
passes on them. The figures below come from that working build, made from
commit ``69a0d47`` and its successors, which change no file that the
layout flow reads, unless a run of section 5 is named.

2 BIST enable switch at 140 MHz
===============================

2.1 What was timed
------------------

``constraints/racon_func.sdc`` and ``racon_bist.sdc`` hold the collar
registers that drive ``A_BIST_EN`` and ``B_BIST_EN`` at 0 and 1 by case
analysis, so no path reached the data check of ``constraints/memories.sdc``
in either mode; only ``shift`` timed it, at 50 ns. The data check had no
hold side. The layout flow reads those files, so they stay as they are.

``constraints/racon_bist_switch.sdc`` is the functional mode with the
enables free. It times both ports of every memory and the path from each
collar's ``bist_enable`` register to its enable pins, and adds the hold
side: the enable may not reach the pin before the edge that launched it has
reached the port's clock pin, with the clock's 0.05 ns hold uncertainty. A
first trial with ``-hold 0`` read 7.5 ns of hold slack: the report showed
the data launched one period after the setup side's launch and checked
against the same edge. The hold value is therefore the period plus a margin
of 0 (``-hold 7.1428``), which the report then showed as a required time
equal to the clock pin's arrival. Sign-off times the mode as
``bist_switch``; the layout flow does not read it.

The locked limits give the clock and port limits for the modes ``func`` and
``bist`` only, so the first sign-off of the mode failed its ``sdc`` check
on every clock and port of ``bist_switch`` (``no [[timing.clock]] gives
uncertainty_ns``). ``signoff/racon_eco2.toml`` now gives the same values
for ``bist_switch``. A first version also set ``against = "pin"`` on the
port entries, and the sign-off's lock check refused it (``files that are
not locked set timing.port.against, which moves the locked budgets``); the
entries now leave it to the default, which is the pin at pads. The three
reset crossings also name the mode.

2.2 The own check
-----------------

``scripts/check_bist_enable.tcl`` (``make -f flow.mk bist-enable-check``,
part of ``layout-checks``) times every enable pin in ``bist_switch`` at
the slow and the fast corner, one session a corner on the corner's scaled
copy of the extraction. It fails unless all 16 pins (two on each of the six
two-port memories, one on each of the four single-port ones) have a setup
and a hold path from a register on ``core_clk``, each with a slack of at
least 0. Its worst slacks:

=======  ===========  ==========  ===========  ==========
Layout   Setup, slow  Hold, slow  Setup, fast  Hold, fast
=======  ===========  ==========  ===========  ==========
1.0      +1.643       +0.366      +2.059       +0.117
1.1      +1.634       +0.366      +2.055       +0.117
1.2      +1.587       +0.368      +2.039       +0.118
=======  ===========  ==========  ===========  ==========

The worst setup pin is ``cal_ram``'s ``A_BIST_EN`` and the worst hold pin
``dl_ram[1]``'s ``A_BIST_EN`` in every layout. The 1.2 report at slow
starts:

.. code-block:: text

   mode bist_switch, corner slow, wire capacitance x1.12 (racon_top_enable_slow.spef), 16 enable pins
   pin                                                   side       arrival  required     slack  startpoint
   u_core.cal_ram.g_macro.u_macro/A_BIST_EN              setup        3.214     4.801     1.587  u_core.cal_ram.u_collar.bist_enable$_DFF_P_/Q (core_clk)
   u_core.cal_ram.g_macro.u_macro/A_BIST_EN              hold         2.892     2.431     0.461  u_core.cal_ram.u_collar.bist_enable$_DFF_P_/Q (core_clk)
   ...
   worst setup    1.587 ns  u_core.cal_ram.g_macro.u_macro/A_BIST_EN
   worst hold     0.368 ns  u_core.dl_ram[1].u_sram.u_macro/A_BIST_EN

The required time of the setup side is the clock pin's arrival plus 2.571
ns less the 0.2 ns setup uncertainty; that of the hold side is the clock
pin's arrival, with the hold uncertainty and the common clock path taken
into account.

``make -f flow.mk bist-enable-fault`` (in ``check-faults``) plants 3 ns on
the net of the first enable pin (``set_assigned_delay`` from its driver,
``load_slew20281/X``, to ``cal_ram``'s ``A_BIST_EN``) and must fail. It
failed with ``setup slack -1.500 ns`` on the 1.0 layout and -1.555 ns on
the 1.2 layout. Before the new mode nothing timed that delay at 140 MHz: a
scratch copy of the check that reads ``racon_func.sdc`` or
``racon_bist.sdc`` instead found no setup and no hold path at any of the 16
pins of the 1.2 layout, with the 3 ns planted as without it.

3 The reset-entry class
=======================

The class table of the timed runs of release 1.2 named every core register
without reset or enable (``u_core.*$_DFF_P_``) for five core periods after
each fall of ``core_rst_n``, while its cause covers
``u_core.u_log.issued`` only. In the 1.2 netlist the pattern matched the
third stage of the sampled core reset synchronizer and the ring readback
register; the memory wrappers' ``allow`` registers are cells with a
synchronous clear (``allow$_SDFF_PP0_``), which it did not match.
``make eco12-gate-delay-entry-fault`` plants a setup message on ``D`` of
``u_core.u_clocks.u_core_rst_sync.g_sampled.stage3$_DFF_P_`` 20 ns after
the first fall of ``core_rst_n`` in the finished ``reset_access`` run at
slow, and judges the run again. With the old row the run passed (845
messages, 6 of them ``reset-entry``), so the target failed; with the row
limited to ``u_core.u_log.issued[*]`` the run fails on the planted message:

.. code-block:: text

   UNEXPLAINED 221.000 ns u_core.u_clocks.u_core_rst_sync.g_sampled.stage3$_DFF_P_ planted setup on D, limit 442 ps, short by 50 ps
   gate-delay-entry-fault: the judged run failed on the message planted on u_core.u_clocks.u_core_rst_sync.g_sampled.stage3$_DFF_P_

The other rows were limited to their causes as well. The runs and their
counts are in the run record of the timed gate-level runs of release 1.2.

4 Core clock skew at the corners' parasitics
============================================

``scripts/check_clock_skew.tcl`` read the final extraction with a plain
``read_spef`` at every corner. Sign-off scales wire capacitance by 1.12 at
slow and by 0.88 at fast. The skew check, the enable check and the timing
reports now read the corner's copy written by
``scripts/corner_parasitics.tcl`` and stop on a copy whose unit is not the
corner's scale. ``check-faults`` runs the skew check at slow on the
unscaled extraction and must see that stop:

.. code-block:: text

   check_clock_skew: FAIL parasitics not read: corner_parasitics: build/flow/final/racon_top.spef carries *C_UNIT 1 PF, and the slow corner reads the extraction scaled by 1.12

The skew of each layout at slow, typical and fast, with one extraction at
every corner (as the README gave it) and with the corners' copies:

=======  ======================  ======================
Layout   One extraction (ns)     Corners' copies (ns)
=======  ======================  ======================
1.0      0.483 / 0.330 / 0.243   0.517 / 0.330 / 0.228
1.1      0.495 / 0.338 / 0.248   0.531 / 0.338 / 0.230
1.2      0.521 / 0.353 / 0.261   0.558 / 0.353 / 0.242
=======  ======================  ======================

The 1.2 figures with one extraction were measured again on the same build
with the script of commit ``5653a6d`` (0.521 and 0.261 ns). Every figure
is under the 0.7 ns target. At slow the earliest sink of every layout is a
clock gate of the detector's level buffer
(``u_core.u_detector.u_level_buffer.u_gate.u_cell_copy_1``). The latest is
``u_core.log_ram.rdata[0]`` in 1.0 and 1.1 (2.423 and 2.436 ns) and, in
1.2, the keyer's ``transmit_timeout_pulse``, a register of the 1.2 change
joined to an existing leaf (2.503 ns).

5 Other places of the same causes
=================================

- **Case analysis.** The other case analysis in the constraints holds pins
  that the board or the tester holds in that mode: ``test_mode`` and
  ``scan_en`` in ``func``, ``bist`` and ``bist_switch``, ``scan_in`` there
  too; in ``shift`` ``test_mode``, ``core_rst_n``, ``ring_rst_n`` and the
  functional inputs (integration notes, section 5). The BIST enables were
  the only register outputs held.
- **Class rows.** Every row of the 1.2 class table now names what its cause
  covers. The table of release 1.0 (run record of the timed gate-level runs
  of release 1.0) was not changed or run again: its rows stand with the
  causes and runs of that release.
- **One extraction at every corner.** The enable report that the new check
  replaces read the final extraction unscaled at slow; the timing reports
  scaled theirs with their own copy of the factors, and now take
  ``scripts/corner_parasitics.tcl``. The SDF of the timed runs and the
  hand-off views read sign-off's extraction of each corner, whose unit is
  1.12 PF at slow and 0.88 PF at fast. The layout flow's own timing reads
  its copies through ``flow/parasitics.tcl``.

6 Sign-off
==========

Run 20 signed off the working build's 1.2 layout with the new mode and
recorded its figures (``signoff run signoff/racon_eco2.toml --record``,
commit ``b2c1798``): ``SIGNOFF PASS racon_eco2: 30 passed``, with the
record check not applicable since it wrote ``runs/signoff.csv``, in 27
minutes beside the timed runs. Setup slack is +0.494 ns (``func``, ``bist``
and ``bist_switch`` at slow) and hold slack +0.111 ns (fast, the same
path in ``func``, ``shift``, ``bist`` and ``bist_switch``). In
``bist_switch`` setup reads +0.494, +1.873 and +2.038 ns at slow, typical
and fast, and hold +0.365, +0.206 and +0.111 ns. The figures that moved
against the record of run 17 are the exceptions (25 to 27, the two case
analyses of the new mode), the excepted endpoints (1,456 to 2,184) and the
timed endpoints (68,681 to 89,094), which count the fourth mode, and the
hold slack (0.124 to 0.111 ns), which run 19 had already read on the
released layout; the others are those of the released layout.
``make eco12-checks`` passed 5 of 5 on the same build, with the new checks
and faults.

Run 21 is ``make signoff`` of commit ``0ae83b1`` on a clean clone with an
empty build folder, beside the CI run of the same commit (``.ci/run``, 6 of
6 steps in 803 s). It rebuilt the 1.0 and 1.1 layouts equal to the released
ones by their DEF and GDS digests and the 1.2 layout with the released
content (DEF ``c5654aad...``, GDS ``63f4c868...``), and ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS racon_eco2: 31 passed; not applicable: rebuilt, levels, faults
   eco-checks: 5 passed, 0 failed
   === eco12-views passed
   signoff: 8 passed, 0 failed

in 5,684 s. Its figures equal run 20's, and its own checks read the
figures of sections 2 and 4 (skew 0.558 / 0.353 / 0.242 ns, enables
+1.587 ns setup at slow and +0.118 ns hold at fast). ``make release`` on
the same build then ended ``SIGNOFF PASS racon_eco2: 31 passed`` with the
release bars, in 1,631 s.
