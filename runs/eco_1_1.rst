.. ============================================================================
.. eco_1_1.rst
.. Release 1.1 ECO on the routed release 1.0 layout
.. ============================================================================

==================================
Run record: release 1.1 layout ECO
==================================

1 Change
========

Release 1.1 changes one detection rule of the bin detector's group stage: a
group that stays open while some of its bins close at the maximum width now
gives one run at the strongest of those bins (integration notes, section
9.2, and interface specification, section 6.7). The RTL change is the patch
``eco/rtl_1_1.patch``. It is made as an ECO on the routed database of
release 1.0, whose RTL and layout stay as released.

The ECO starts from the release's ``6_final.odb``, the database whose DEF
and GDS were signed off, so that the frozen comparison and the ECO read
exactly one layout. ``5_route.odb`` differs from it only in the final report
step, which the ECO repeats after its own routing.

2 Method
========

``make eco-layout`` runs the steps below. The figures are those of the run
on commit ``68003fc`` with the patch of commit ``ef34230``.

1. The patched copy of ``rtl/`` is synthesized with the release's script,
   libraries, register policy and 4 threads (``make eco-synth``, 5 s).
2. ``scripts/eco_cones.py`` compares the fan-in cone of every register,
   memory input and pad input of the two netlists, down to registers,
   ports, memory and pad outputs and constants (9 s). Cones whose
   structure differs are then simulated on 4,096 random patterns with
   equal leaves, and only a difference on some pattern marks a cone as
   changed.
3. ``flow/eco/eco_layout.tcl`` reads the release database, removes the
   fillers, adds the changed cones from the new netlist, takes every
   sub-cone whose structure already exists from the release cell that
   drives it, rewires the changed inputs and sweeps the cells left without
   a load. New flops are scan flops. Each takes the nearest clock leaf with
   fewer than eight pins among the registers of its clock and reset in the
   new netlist, and joins the shortest scan chain after the nearest of
   those registers there. New cells are placed at the mean place of their
   neighbours and legalized with every other cell locked. Only the nets
   whose pins changed lose their wires and are routed again in one
   incremental session. The layout is extracted before and after, and
   repair runs only where the change missed the flow's margins or added
   limit violations (30 s in all).
4. The stock final report, the GDS merge, the seal ring and the fill run as
   for release 1.0 (``make -f flow.mk final-files``, 13 minutes, of which
   the fill took 12.5).

3 Changed registers
===================

The comparison found the 33 registers below changed and 23 new ones, all in
``u_core.u_detector``. No register was removed, and no memory or pad input
changed. In 2,999 further cones the structure differed but every pattern
agreed. Those cones stay as laid out, and the equivalence check of the
final netlist against the patched synthesis is what proves them.

The changed registers, with their next-state input, are listed in the table.

=================================================  =====
Register                                           Input
=================================================  =====
``run_valid``, ``run_qualified``                   D
``run_pk[5:0]``, ``run_peak[4:0]``                 D
``run_width[4:0]``, ``run_peak_frac[2:0]``         D
``tuned_move``, ``tuned_closed``                   D
``tuned_accepted``, ``desc_tuned``                 D
``tuned_peak[4:0]``, ``tuned_frac[2:0]``           D
=================================================  =====

The new registers are listed in the table.

=====================================================================  =====
New register                                                           Bits
=====================================================================  =====
``limit_valid``, ``limit_tuned``, ``run_limit``, ``run_limit_tuned``   4
``limit_pk``                                                           6
``limit_bin``, ``limit_width``                                         10
``limit_frac``                                                         3
=====================================================================  =====

4 Results
=========

The size of the change is given in the table. The ECO's own count of
rerouted nets covers the nets whose pins changed; sign-off's frozen check
counts every net whose wires differ from the release, which includes
neighbours that the router moved.

=====================  =====  ========  ====
Figure                 ECO    Sign-off  Goal
=====================  =====  ========  ====
Cells added            255    255       340
Cells moved            0      0         0
Cells resized          1      1         23
Cells removed          87     87        227
Nets rerouted          450    674       700
=====================  =====  ========  ====

The 255 added cells are 204 cone cells, 23 scan flops and 28 buffers from
the repair of 36 fanout violations, where the copied cones loaded release
nets past the kit's fanout of 8. The resized cell is a fanout buffer of the
release that the same repair made larger. The 87 removed cells fed only the
replaced inputs. The four chains went from 2,109, 2,108, 2,108 and 2,108
flops to 2,114 each. The new flops hang on clock leaves up to 167 um away,
and some scan links run several hundred micrometres to reach the shortest
chain. Wire length grew by 26.5 mm (0.95%).

Setup and hold slack from sign-off's timing group are given in the table,
in ns (5% OCV, sign-off's extraction). Every worst slack is within 10 ps of
release 1.0, so no path of the change is worse than the release's worst in
any mode or corner. The flow's own timing of the ECO database gave the same
worst setup (+0.485 ns) and hold (+0.125 ns) before and after the change,
so its repair touched only the fanout violations.

=====  ======  ============  ============  ============  ============
Mode   Side    Slow 1.0      Slow ECO      Fast 1.0      Fast ECO
=====  ======  ============  ============  ============  ============
func   setup   +0.494        +0.494        +3.707        +3.707
func   hold    +0.364        +0.369        +0.124        +0.124
shift  setup   +9.923        +9.914        +14.799       +14.794
shift  hold    +0.364        +0.369        +0.124        +0.124
bist   setup   +0.494        +0.494        +3.707        +3.707
bist   hold    +0.364        +0.369        +0.124        +0.124
=====  ======  ============  ============  ============  ============

Power under the virus workload and static IR drop, from sign-off's layout
group, are given in the table.

=============================  ==========  ==========
Figure                         1.0         ECO
=============================  ==========  ==========
Power (mW)                     124.36      124.59
Clock power (mW)               22.46       22.54
IR drop, VDD                   0.841%      0.842%
                               (10.09 mV)  (10.11 mV)
Placed cells                   50,789      50,957
Cell area (um2)                965,606     968,334
Utilization                    55.9%       56.0%
Wire length (mm)               2,788.9     2,815.3
=============================  ==========  ==========

5 Checks
========

Sign-off of ``signoff/racon_eco.toml`` ran group by group on this layout,
each with its own output folder under ``build/signoff``. Until the patched
design's own description arrived, these runs read a copy of
``design.json`` with the patched sources. The bench, coverage, mutation and
gate-level groups were not run here. The results are given in the table.

=================================  ======================================================
Group (``--only``), folder         Result
=================================  ======================================================
lock (``eco_lock``)                pass, 0 of 33 locked files missing or changed
logic (``eco_logic``)              size, structure, crossings, frozen and rtl pass;
                                   equiv fails, 13 registers undecided (section 6)
timing (``eco_timing``)            all 8 checks pass, 57 of 57 slack items
layout (``eco_layout``)            all 7 checks pass
power and ir (``eco_power``)       pass again with the description of the
                                   patched design from its own branch, with
                                   the same figures
decks (``eco_decks``)              drc passes with 0 markers (the kit's extra
                                   rules left out as for 1.0), lvs passes,
                                   29 of 29
frozen and goals (``eco_frozen``)  frozen passes; the five goals of the ECO
                                   pass (255, 87, 1, 0 and 674 against 340,
                                   227, 23, 0 and 700); the three locked
                                   goals need figures of the bench and
                                   placement, which a run of frozen and goals
                                   alone does not measure
=================================  ======================================================

The rtl check passed with 374 of 28,038 compare points resting on 20,000
random cycles, against 377 of 27,969 in the release 1.0 sign-off, the first
of them twiddle outputs of the FFT in both.

The own checks of release 1.0 ran on the ECO (``make eco-checks``,
``build/eco/eco_checks.log``), with the results in the table.

==================================  =============================================
Check                               Result
==================================  =============================================
Four-state bring-up, patched RTL    pass, 201,098 core edges, unknown ``ring_din``
                                    caught
Scan shift, ECO netlist             pass, chains of 2,114 flops each, the crossed
                                    copy fails on chains 1 and 2 as it must
Core clock skew                     0.494 / 0.337 / 0.251 ns (slow / typical /
                                    fast), against 0.483 / 0.330 / 0.243 ns
TopMetal2 spacing                   pass, 0 violations in 153 shapes
Density                             pass, Activ 36.5%, GatPoly 15.1%
Planted faults of the checks        pass, each check failed on its fault
Floorplan targets                   pass, 45 of 45
Cone comparison, planted fault      pass: none changed against itself, 19
                                    changed with one NAND made a NOR
==================================  =============================================

6 What failed on the way
========================

**Structural comparison alone.** Synthesis of the patched RTL maps much of
the unchanged logic differently (inverter pairs, XOR against XNOR, and-or
forms), so a cone-by-cone structural comparison marked 4,306 of 8,456
registers as changed, and 3,653 once cell inputs were compared in the order
of their symmetries. Random simulation of the cones whose structure differs
left the 33 registers of section 3. The cones judged equal by simulation
alone are not proved by it. They are left as laid out, and sign-off's equiv
check is what must prove them.

**Equivalence with the patched synthesis.** Sign-off's equiv check left 13
registers undecided (``u_core.u_filter.product_im[3][8]`` to ``[20]``):
the release layout keeps the release synthesis of that multiplier, the
patched synthesis built it differently, and the proof gave up at 50,000
conflicts a node (``abc.log.cmd`` of the check). ``patience`` scales the
check's time, not that effort. The rest of the design, the change included, was proved. The
check fails, and the ECO is not signed off while it does.

The project's own equivalence job, run as for the placed release netlist
but on the ECO's final netlist against the patched RTL, ended inconclusive
(exit 2, ``build/eco/equivalence``): the final netlist's clock gate copies
and lockup latches have no partner in the reference, so 1,160 registers
went unmatched.

A trial in a separate build folder brought the 13 cones in from the patched
synthesis as well: 761 cells in place of 204, 1,246 added in all with the
repair, 70 release cells moved, and worst setup at -7.224 ns after routing
and -1.458 ns after repair, since the multiplier slice was placed by the
mean of its neighbours. That trial is not the ECO.

A third attempt steered the patched synthesis by the release's own choices.
The release synthesis, run again with ``report_choices`` after
``synthesize``, gave the same netlist byte for byte and a file of 87
operator choices, and the patched RTL was then synthesized with
``synthesize -like`` on that file (the synthesis tool's option for a small
change of the text whose netlist is to be proved against the old layout).
It built 85 of 87 operators as the file told, but the cone comparison still
found the same 2,999 restructured cones, ``product_im[3]`` among them, and
sign-off's equiv check on the ECO layout against that netlist left the same
13 registers undecided after 932 s. The option was therefore not taken into
the flow.

The project's equivalence proof of the routed netlist (``make
equivalence-final``, with the clock gate copies merged after their inputs
are traced, team tools page, section 9) was then run on the ECO layout
against the patched synthesis. It ended ``EQUIVALENT (exit 0)`` after about
20 minutes, so the whole ECO netlist, the 13 registers included, is proved
equal to the patched RTL by the equivalence checker. It is a step of ``make
signoff`` (``make eco-equivalence``), and the undecided registers of
sign-off's check stand in ``signoff/pending`` as a ``tool:`` row with this
proof standing in. Release 1.1 is not signed off while that row is open.

**Scan chain balance.** The first layout put each new flop after the
nearest register of its clock, which gave chains of 2,109, 2,110, 2,129 and
2,108 flops and failed the floorplan check's balance target. Choosing the
shortest chain for both the clock leaf and the link then clocked flops from
leaves up to 650 um away. The clock now comes from the nearest leaf with
room and only the scan link goes to the shortest chain.

**Chain trace.** Timing repair of release 1.0 put inverter pairs and hold
delay cells between the scan input pads and the first flops, so the chain
trace follows buffers, inverters and delay cells.

**Names in the DEF.** The first layout created the new registers without
the escaped brackets that the release registers carry in the database. The
DEF then named them apart from the netlist, and sign-off's parasitics check
found 85 nets without parasitics. The script now escapes them.

7 Whole sign-off and record
===========================

A whole sign-off of ``signoff/racon_eco.toml`` then ran on this layout with
``--record`` (46 minutes, beside another whole sign-off), and its 16 main
figures were committed to ``runs/signoff.csv`` under ``racon_eco``. Every
check passed but equiv, which the pending row holds open:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed
           error registers: 13 of 8456 registers' next states are undecided: u_core.u_filter.product_im[3][10], ...
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN racon_eco (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

The bench, coverage and mutants passed with the same figures as the
function run of the bench record (retune latency 99.4 cycles, 50.00 MS/s,
27 of 30 and 17 of 20 mutants), and the three locked goals passed.

8 Not run
=========

The stricter antenna deck and the kit's extra DRC rules were not run on the
ECO layout.
