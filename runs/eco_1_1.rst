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

``make eco-layout`` runs the steps below. The figures are those of run 16
(section 8), the clean run of the ECO as it stands after the fifth attempt
(section 7).

1. The patched copy of ``rtl/`` is synthesized with the release's script,
   libraries, register policy and 4 threads (``make eco-synth``, 5 s).
2. ``scripts/eco_cones.py`` compares the fan-in cone of every register,
   memory input and pad input of the two netlists, down to registers,
   ports, memory and pad outputs and constants (9 s). Cones whose
   structure differs are then simulated on 4,096 random patterns with
   equal leaves, and only a difference on some pattern marks a cone as
   changed. The registers named by ``ECO_TAKE`` in ``eco.mk``, the 24 bits
   of the filter product ``u_core.u_filter.product_im[3]``, are taken as
   well although their function is unchanged, because sign-off's
   equivalence check cannot decide them against the release's form of
   that product (section 6).
3. The patch rebuilds each changed input from the new netlist. A sub-cone
   whose structure already exists in the release synthesis is taken from
   the release cell that drives it, but only where the routed release
   netlist gives the same random words at that cell's pin as the new net:
   the release's timing repair swapped inverter pairs under their old
   names, and five such cells would have given the complement (section 6).
   Outside the taken product, a net that has no such cell is taken from any
   logic gate of the routed netlist whose output gives the same random
   words, where each value shows on at least 64 of the 4,096 patterns
   (section 7): 19 nets from 12 release gates.
4. ``flow/eco/eco_layout.tcl`` reads the release database, removes the
   fillers, adds the patch's cells, rewires the changed inputs and sweeps
   the cells left without a load. New flops are scan flops. Each takes the
   nearest clock leaf with fewer than eight pins among the registers of
   its clock and reset in the new netlist, and joins the shortest scan
   chain after the nearest of those registers there.
5. New cells start at the mean place of their placed neighbours, are
   refined by rounds of the same mean with every new cell at its last
   place until no cell moves by 2 um (51 rounds), are spread by an
   incremental global placement with every release cell locked, and are
   legalized with every release cell locked. Only the nets whose pins
   changed lose their wires and are routed again in one incremental
   session.
6. The layout is extracted before and after. Where the change misses the
   flow's margins or adds limit violations, repair runs in rounds of
   repair, legalization, routing and extraction, with every release cell
   held by dont_touch and locked in place, so that only the ECO's cells are
   sized, buffered or moved. Setup repair sizes a few cells at a time, each
   timed. While the worst path then misses the margin, its slowest stage of
   over 0.4 ns on a net that the change touched gets one buffer, and the
   slack beyond the margin finally goes back into smaller cells of the
   change (section 7). Antenna diodes go into free sites with every placed
   cell locked. The script prints the count of moved release cells after
   each step; it was zero after each.
7. ``scripts/eco_frozen.py`` writes the exceptions of sign-off's frozen
   check (the new registers and the removed cells) from the script's list,
   and make compares them with the committed fragment
   ``signoff/racon_eco_frozen.toml``; a copy with one name left out must
   differ (``make eco-frozen``).
8. The stock final report, the GDS merge, the seal ring and the fill run as
   for release 1.0 (``make -f flow.mk final-files``, about 13 minutes, most
   of it the fill).

3 Changed registers
===================

The comparison found the 33 registers below changed and 23 new ones, all in
``u_core.u_detector``. No register was removed, and no memory or pad input
changed. In 2,999 further cones the structure differed but every pattern
agreed. The 24 bits of ``u_core.u_filter.product_im[3]`` among them are
taken from the new netlist (section 2, step 2); the other 2,975 stay as
laid out, and the equivalence check of the final netlist against the
patched synthesis is what proves them.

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

The size of the change is given in the table, from run 16. The ECO's own
count of rerouted nets covers the nets whose pins changed; sign-off's frozen
check counts every net whose wires differ from the release, which includes
neighbours that the router moved. The goals are bounded from the patch of
744 cells and 23 registers (``signoff/racon_eco.toml``).

=====================  =====  ========  =====
Figure                 ECO    Sign-off  Goal
=====================  =====  ========  =====
Cells added            822    822       1,150
Cells moved            0      0         0
Cells resized          0      0         23
Cells removed          653    653       767
Nets rerouted          1,065  1,870     2,301
=====================  =====  ========  =====

The 822 added cells are 744 cone cells, 23 scan flops, 52 buffers from the
repair of 40 fanout violations (where the cones loaded nets past the kit's
fanout of 8; that repair also resized 2 new cells) and 3 buffers on long
wires of the worst path (section 7). Setup repair resized 27 of the new
cells, and the area recovery made 21 smaller. No release cell was resized
or moved. The 653 removed cells fed only the replaced inputs: 71 of the
detector's cones and the 582 cells of the release's form of the filter
product ``product_im[3]``. The four chains went from 2,109, 2,108, 2,108
and 2,108 flops to 2,114 each. Wire length grew by 21.8 mm (0.78%). By
master area the change adds 2,631 um2 net: the cone cells 6,976 um2 (as
sized at the end), the scan flops 1,461, the fanout buffers 377 and the
wire buffers 27, against 6,211 um2 removed.

Setup and hold slack from sign-off's timing group are given in the table,
in ns (5% OCV, sign-off's extraction). The worst setup at slow and typical
is on the new filter product (from ``u_core.coef_ram.rdata[41]`` to
``u_core.u_filter.product_im[3][23]`` in the project's own reports, run
record of the timing reports, section 7), 0.346 ns below release 1.0's
worst at slow: the area recovery gave the slack beyond the flow's setup
margin back into smaller cells. Hold is within 4 ps of the release in every
mode. The flow's own timing of the ECO database gave +0.485 ns before the
change, -0.438 ns after routing it, -0.112 ns after sizing, +0.164 ns after
three wire buffers and +0.093 ns after the area recovery, against a setup
margin of 0.05 ns.

=====  ======  ============  ============  ============  ============
Mode   Side    Slow 1.0      Slow ECO      Fast 1.0      Fast ECO
=====  ======  ============  ============  ============  ============
func   setup   +0.494        +0.148        +3.707        +3.707
func   hold    +0.364        +0.368        +0.124        +0.124
shift  setup   +9.923        +9.921        +14.799       +14.798
shift  hold    +0.364        +0.368        +0.124        +0.124
bist   setup   +0.494        +0.148        +3.707        +3.707
bist   hold    +0.364        +0.368        +0.124        +0.124
=====  ======  ============  ============  ============  ============

At the typical corner the worst setup is +2.771 ns in ``func`` and
``bist`` (+3.070 at 1.0) and +13.188 ns in ``shift`` (+13.189).

Power under the virus workload and static IR drop, from sign-off's power
and ir groups, are given in the table.

=============================  ==========  ==========
Figure                         1.0         ECO
=============================  ==========  ==========
Power (mW)                     124.36      124.57
Clock power (mW)               22.46       22.52
Sequential power (mW)          47.47       47.61
Combinational power (mW)       10.76       10.77
IR drop, VDD                   0.841%      0.842%
                               (10.09 mV)  (10.11 mV)
IR drop, VSS                   0.620%      0.621%
                               (7.44 mV)   (7.45 mV)
Placed cells                   50,789      50,958
Cell area (um2)                965,606     968,236
Utilization                    55.913%     55.996%
Wire length (mm)               2,788.9     2,810.7
=============================  ==========  ==========

Run 15's ECO layout, before the fifth attempt, had added 989 cells and
removed 670, with +0.413 ns setup at slow, 124.63 mW and 56.035%.

5 Checks
========

The whole sign-off of ``signoff/racon_eco.toml`` ran on this layout in run
16 (release 1.1 record) and ended ``SIGNOFF PASS racon_eco: 31 passed``.
The table gives the checks that the ECO bears on most.

=================  ======================================================
Check              Result (run 16)
=================  ======================================================
lock               pass, the locked files unchanged
equiv              pass, 8,456 of 8,456 registers and 2,652 of 2,652
                   memory inputs proved equal to the patched synthesis
rtl                pass, 8,080 of 8,456 registers proved equal to the
                   patched RTL, the rest (FFT twiddle products and others)
                   on 64 random runs of 20,000 cycles
frozen             pass, no change of pins, pin order, outline, placement
                   or clock tree beyond the 676 exceptions, none unused
goals              pass, 8 of 8 (section 4)
slack              pass, 57 of 57 items; +0.148 ns setup, +0.124 ns hold
drc, lvs           pass, 0 markers (the kit's extra rules left out as for
                   1.0), LVS 29 of 29
power, ir          pass, 124.57 mW, VDD drop 0.842%
bench, coverage,   pass; 99.4 cycles, 50.00 MS/s, 98.0% of lines and
mutants, gatesim   98.0% of branches, 27 of 30 mutants, 24 of 24 runs
record             pass, 18 of 18 figures within 2% of ``runs/signoff.csv``
=================  ======================================================

The own checks of release 1.0 ran on the ECO (``make eco-checks``) with the
results in the table.

==================================  =============================================
Check                               Result (run 16)
==================================  =============================================
Four-state bring-up, patched RTL    pass, 201,098 core edges, unknown ``ring_din``
                                    caught
Scan shift, ECO netlist             pass, chains of 2,114 flops each, 0
                                    mismatches; the crossed copy fails on chains
                                    1 and 2 as it must
Core clock skew                     0.495 / 0.338 / 0.248 ns (slow / typical /
                                    fast), against 0.483 / 0.330 / 0.243 ns
TopMetal2 spacing                   pass, 0 violations in 153 shapes
Density                             pass, Activ 36.51%, GatPoly 15.09%
Planted faults of the checks        pass, each check failed on its fault
Floorplan targets                   pass, 45 of 45; utilization 55.996%
                                    against the check's ceiling of 56%
Cone comparison, planted fault      pass: none changed against itself, 19
                                    changed with one NAND made a NOR
Frozen exceptions (``eco-frozen``)  pass: the committed list equals the
                                    layout's; the copy with one name left out
                                    differs
==================================  =============================================

The kit's extra DRC rules and the stricter antenna deck ran on the ECO's
GDS outside ``make signoff`` (``make eco-drc-extra``, ``make
eco-antenna-strict``), in the trial build whose GDS has the same content as
run 16's: the extra rules passed with 0 markers in 83 minutes, and the
strict deck found 0 markers in 31 rules in 40 minutes (run record of the
extra DRC rules and strict antenna deck, section 5).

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

**Equivalence with the patched synthesis.** The first ECO layout (runs 13
and 14) brought in the changed cones alone. Sign-off's equiv check then left
13 registers undecided (``u_core.u_filter.product_im[3][8]`` to ``[20]``):
the release layout kept the release synthesis of that multiplier, the
patched synthesis built it differently, and the proof gave up at 50,000
conflicts a node (``abc.log.cmd`` of the check). ``patience`` scales the
check's time, not that effort. The rest of the design, the change included,
was proved. The check failed, and the row stood in ``signoff/pending`` as a
``tool:`` row, with the equivalence checker's proof of the whole ECO netlist
against the patched RTL standing in (``make eco-equivalence``). On this
session's start, the check was run once more on run 14's layout with the
same sign-off version: the same 13 registers stayed undecided after 873 s.

The project's own equivalence job, run as for the placed release netlist
but on the ECO's final netlist against the patched RTL, ended inconclusive
(exit 2, ``build/eco/equivalence``): the final netlist's clock gate copies
and lockup latches have no partner in the reference, so 1,160 registers
went unmatched. The proof of the routed netlist (``make
equivalence-final``, with the clock gate copies merged after their inputs
are traced) is what ``make eco-equivalence`` runs.

A second attempt, in a separate build folder, brought the 13 cones in from
the patched synthesis as well: 761 cells in place of 204, 1,246 added in
all with the repair, 70 release cells moved, and worst setup at -7.224 ns
after routing and -1.458 ns after repair. The multiplier slice was placed by
the mean of its first-placed neighbours, and the old multiplier stayed for
the other 11 bits, so the operand nets drove two multipliers.

A third attempt steered the patched synthesis by the release's own choices.
The release synthesis, run again with the synthesis tool's report of its
operator choices, gave the same netlist byte for byte and a file of 87
operator choices, and the patched RTL was then synthesized steered by that
file (the synthesis tool's option for a small change of the text whose
netlist is to be proved against the old layout; tools/README.rst, section
4). It built 85 of 87 operators as the file told, but the cone comparison still
found the same 2,999 restructured cones, ``product_im[3]`` among them, and
sign-off's equiv check on the ECO layout against that netlist left the same
13 registers undecided after 932 s. The option was not taken into the flow.

The fourth attempt, run 15's ECO, took all 24 bits of
``product_im[3]`` from the patched synthesis, so that the old multiplier
had no load left and was swept (670 cells removed in all), and placed the
new one in its place. It went through four trials in separate build
folders, each judged after the ECO route (about 90 s):

=========================================  =========  =========  =======
Trial                                      Setup      Setup      Release
                                           routed     repaired   cells
                                           (ns)       (ns)       moved
=========================================  =========  =========  =======
Mean rounds, one repair round              -4.204     -0.667     63
Mean rounds, three repair rounds,          -4.204     -0.576     47
release cells dont_touch
Mean rounds and incremental global         -0.483     +0.146     0
placement, one repair round
The same, with the layout guard of         -0.703     +0.339     0
section 2, step 3, release cells locked
=========================================  =========  =========  =======

The first two clumped the cone: the legalizer moved 48 cells up to 90 um
from their places, and long single-fanout wires on unsized cells remained
on the worst path (from ``u_core.coef_ram.rdata[37]`` through 30 cells to
``product_im[3][23]``). The global placer spread the cone over the free
sites that the old multiplier left, and one round of repair met the
margin. In the first trial repair resized 30 release cells, and their
legalization moved 63; in the second, repair with cell moves moved 47
release cells despite dont_touch, and in the fourth one, before the release
cells were also locked during repair.

Sign-off's equiv check of the third trial's layout found 24 registers
whose next states **differ** from the patched synthesis, the bits of
``product_im[3]``, in 50 s. The project's cone comparison, run between the
final netlist and the patched synthesis, found the same 24. The cause was
the patch: the release's timing repair had swapped the two cells of
inverter pairs under their old names (``_32202_`` and ``_32203_`` on
``rdata[37]``), so that the release cell which the patch took for a net of
the old synthesis drove its complement in the layout. The patch now takes a
release cell only where the routed netlist gives the same random words at
its pin (5 cells were refused and built anew), and the patch without
``--take`` is unchanged byte for byte. Sign-off's equiv check of the fourth
trial's layout passed, 6 of 6 items in 22 s, and the cone comparison of its
final netlist against the patched synthesis found only clock pins changed
(by the clock tree). The pending row was removed.

**Frozen exceptions.** The fragment of exceptions was first written from
the third trial, which removed 668 cells. The fourth removed 670, and
``make eco-frozen`` stopped the layout with ``signoff/racon_eco_frozen.toml
differs from the layout's`` until the fragment was written again from that
layout.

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

7 Utilization ceiling
=====================

Run 15's ECO layout failed one item of the own floorplan check: 56.035% of
the core against the 56% ceiling that the check applies to the plan's 52% at
RTL freeze. Release 1.0 uses 55.913% (1,764,491 um2 of 3,155,900), so an ECO
may add 2,756 um2 of cells net; run 15's added 3,866 um2. Its added and
removed cells, read from run 15's DEFs by master area, were:

==========================================================  =====  ========
Part                                                        Cells  um2
==========================================================  =====  ========
Filter product ``product_im[3]`` in the patched form        +584   +5,558
The release's form of that product, removed                 -582   -5,646
Detector cones and the new registers' input cones, new      +219   +1,837
Detector cones of release 1.0, removed                      -88    -717
23 new scan flops (``sg13g2_sdfrbpq_1``)                    +23    +1,461
Buffers of the fanout repair (37 nets)                      +48    +352
Buffers of the setup repair (and 47 cells resized)          +130   +1,022
Net                                                         +319   +3,866
==========================================================  =====  ========

The taken product is thus 88 um2 smaller than the release's form that it
replaces. The release 1.1 record and the README first gave it as 1,032 um2
larger; that figure was wrong and has been corrected. The setup repair was
the part to cut: it mended 0.28 ns on seven ends of the product with one
buffering row (``4b`` in its table) of 130 buffers, after its sizing rows
had reached -0.275 ns.

Trials ran in a build folder of their own from run 15's release database,
each judged after the ECO's route, repair and extraction (about 3 minutes
each, 3 or 4 threads), by the flow's worst setup slack and the cell area added.
Two earlier trials on run 15's code read 56.027% (the default area trade
of setup repair) and 56.020% (power recovery on the ECO's cells, with
+0.112 ns of setup left in the flow's timing).

===  ==============================================  ========  ========
Try  Patch and repair                                Setup     Area
                                                     (ns)      (um2)
===  ==============================================  ========  ========
A    Run 15's patch and repair (control)             +0.339    +3,866
B    Setup repair a few cells at a time, each timed  -0.131    +2,852
C    A, then area recovery                           +0.033    +3,634
E    A, setup moves limited to sizing and buffering  +0.339    +3,866
F    A, slack beyond the target given for area       +0.339    +3,866
G    B for two rounds, then A's repair               +0.091    +3,729
I    B for two rounds, then buffering alone          +0.414    +3,696
K    Function match (item 1 below), then B           -0.112    +2,655
L    K, then buffers on new cells' slow stages       -0.049    +2,684
O    K, then buffers on slow stages of nets that     +0.164    +2,698
     the change touched
Q    Run 15's patch, B, then O's buffers             +0.255    +2,881
R    O, then area recovery (the ECO now)             +0.093    +2,631
===  ==============================================  ========  ========

Each buffering step of the repair (A, E, F, G, I) put in 103 to 130 buffers;
sizing alone stopped 0.11 to 0.13 ns short. The worst path left by sizing
ran from ``u_core.coef_ram.rdata[38]`` to ``product_im[3][23]``: the
product's first stages stand by the coefficient registers, some 300 um from
the partial products, and an ``sg13g2_xor2_1`` or ``sg13g2_o21ai_1`` drove
that wire (61 to 89 fF, 0.9 to 1.0 ns). After two buffers on such wires
(trial L) the worst path crossed the release cell ``_33637_``, whose net the
change loaded with a new cell (55 fF, 0.70 ns); a buffer there gained 0.21
ns (trial O).

The ECO now makes three changes (``flow/eco/eco_layout.tcl``,
``scripts/eco_cones.py``, ``tools/eco_repair.tcl``):

1. **Function match.** Outside the taken product, a net of the patched
   synthesis whose random words on the 4,096 patterns equal those of a
   logic gate's output in the routed release netlist is taken from that
   gate, where each value shows on at least 64 patterns (``ECO_REUSE`` in
   ``eco.mk``). Registers, latches, memories, pads, clock gates, buffers
   and diodes are not taken; 10 release nets whose cones pass a lockup
   latch have no word and are left out. 19 nets of the detector's change
   are taken from 12 release gates, so the patch holds 744 cells in place
   of 788, and 17 cells of the old detector cones stay (653 removed in
   place of 670). Equal words are not a proof: sign-off's equiv check and
   ``make eco-equivalence`` prove the finished layout.
2. **Setup repair by sizing, then single buffers.** Setup repair changes a
   few cells at a time, each timed, in rounds while it gains. While the
   worst path then misses the margin, its slowest stage of over 0.4 ns on
   a net that the change touched gets one ``sg13g2_buf_4`` at the driver's
   output, and the layout is routed and timed again (at most eight). Three
   were put in: on the outputs of ``eco_113`` and ``eco_115`` and on the
   release net ``_05334_``.
3. **Area recovery.** The slack beyond the setup margin then goes back into
   smaller cells of the change, with the release cells held as in repair
   (21 cells made smaller, setup from +0.164 to +0.093 ns).

The trial layout of these settings read 55.996% (+2,631 um2), 126 um2 under
the ceiling, and sign-off's equiv check passed on it, 6 of 6 items in 48 s.
Run 16 rebuilt the same DEF from a clean checkout, and the floorplan check
passed 45 of 45 items on it. The ceiling leaves little room: two more scan
flops would cross it.

8 Whole sign-off and record
===========================

The first ECO layout was recorded in run 13: a whole sign-off with
``--record`` wrote its 16 main figures to ``runs/signoff.csv`` under
``racon_eco``. Run 15's layout renewed the four that had moved. The smaller
change of section 7 moved setup slack by 0.265 ns, more than the record
check's 2% of the period (0.143 ns), so ``signoff run
signoff/racon_eco.toml --only slack,power,placement,routing --record`` ran
on the trial build of this layout before run 16 and renewed those four
figures (setup slack 0.147549 ns, power 124.568 mW, cell area 968,236 um2,
wire length 2,810,730 um; commit ``4717480``). Run 16 rebuilt the same DEF
byte for byte, and its record check passed, 18 of 18.

9 Not run
=========

The timed gate-level runs (``make gate-delay``) were not run on the ECO
netlist.
