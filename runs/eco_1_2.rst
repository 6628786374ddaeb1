.. ============================================================================
.. eco_1_2.rst
.. Release 1.2 ECO on the routed release 1.1 layout
.. ============================================================================

==================================
Run record: release 1.2 layout ECO
==================================

1 Change
========

Release 1.2 corrects two defects of the released design (interface
specification, sections 3.2, 6.10 and 8; review table, items F1 to F5).

* The core domain samples ``core_rst_n`` through a two-stage synchronizer on
  both edges, and a third register drives the domain's reset, so that every
  core register, and with it every memory input, changes only after a
  rising edge of ``core_clk``, also when a reset is asserted.
* Every memory enable falls at the edge at which the core enters reset,
  through registers of the wrappers and BIST collars that sample the
  synchronizer's output (``rst_early_n``), one cycle ahead of the third
  register. The enables are then low while the clears move the other
  inputs, which at the slow corner takes more than one cycle.
* A reply ends at its last element or after 140,000 core cycles of
  elements, whatever ``code_ram`` holds, and sets ``STATUS.tx_timeout``.

The RTL change is ``eco/rtl_1_2.patch``, applied after ``eco/rtl_1_1.patch``
to a copy under ``build/eco_1_2/src``. It is made as an ECO on the routed
database of the release 1.1 ECO, which stays as released, by ``make
eco12-layout``. The figures below are those of the 1.2 layout with the
memory enables (final DEF SHA-256 ``c5654aad...``), made from commit
``9e1de0c`` in the working build folder, twice with the same DEF. The
first 1.2 layout, without the early enables (DEF ``023d1e44...``), is trial
5 of section 6.

2 Method
========

The method is that of release 1.1 (run record of the release 1.1 layout
ECO, section 2), with the start, the comparison and the repair changed as
below.

1. The start is the 1.1 ECO's ``6_final.odb`` and its netlists: the 1.1
   patched synthesis is the old netlist, the 1.1 routed netlist the layout.
2. A cone that reads a register which the old netlist lacks is a changed
   cone, even where the 4,096 random patterns give equal words. The
   time-out term ``transmit_left == 1`` is true on almost no pattern, so
   without the rule the comparison found 3 changed registers and left the
   keyer's sequence as laid out; with it, 83 registers and the inputs of
   ``code_ram`` changed (section 3). The 1.1 comparison gives the same patch
   byte for byte with the rule.
2a. Kit cells that the RTL places by name (the reset and clock
   multiplexers and the clock gates, 65 cells) end a cone as a memory does,
   and their own inputs are compared (``--cut-named``, release 1.2 only).
   The third reset register feeds the core reset's test multiplexer, and
   without the rule every cone that reads the core reset through that cell
   counted as changed: 964 registers, with a patch that rebuilt the reset
   tree (section 6, trial 6).
3. No net is taken from a layout gate by equal random words (``ECO_REUSE``
   is 0 for 1.2). With the 1.1 setting of 64, 82 nets were taken that way
   and sign-off's equivalence check found 56 registers and 27 ``code_ram``
   inputs of the layout unequal to the patched synthesis (section 6, trial
   4). The patch holds 557 cells and 24 registers.
4. Repair may resize, buffer and move the 822 cells that the 1.1 change
   added, and no other cell of the start. It aims at a setup slack of
   0.45 ns in the flow's timing, where release 1.1 aimed at the flow's
   0.05 ns margin, and recovers no area.
5. The change is routed with the flow's layers and capacity adjustments
   (``flow/global_route_pre.tcl``). Nets on gcell edges that a global route
   left over capacity then lose their wires and are routed again, at most
   three times.
6. The frozen exceptions are the new registers, the removed cells and the
   cells of the 1.1 change that repair moved (``scripts/eco_frozen.py
   --free``). A cell resized in place is no change to sign-off's placement
   comparison.

3 Changed registers
===================

The comparison found 83 registers changed and 24 new ones, and one input of
a named cell. The changed inputs are listed in the table.

=====================================================================  =========
Register or instance                                                   Input
=====================================================================  =========
``u_clocks.u_core_rst_sync.stage1``                                    D, reset
``u_clocks.u_core_rst_sync.stage2``                                    reset
``u_clocks.u_core_rst_sync.u_cell`` (test multiplexer)                 A0
``allow`` of the ten wrappers                                          D
``u_collar.bist_enable``, ``bist_write``, ``bist_read`` (ten collars)  D
``u_keyer.state``, ``key``, ``pa_en``, ``tr``, ``element_last``        D
``u_keyer.counter[19:0]``, ``code_pointer[7:0]``                       D
``u_keyer.element_valid``, ``read_pipe[0]``, ``lock_timeout_pulse``    D
``code_ram.served``, ``code_ram.window_pipe[0]``                       D
``code_ram`` macro: address, data, enables (27 pins)                   pins
``u_ring.frame[9]``                                                    D
=====================================================================  =========

The new registers are ``u_clocks.u_core_rst_sync.g_sampled.stage3``,
``u_keyer.transmit_left[17:0]``,
``u_keyer.transmit_timeout_pulse``, ``u_bridge.transmit_timeout_gathered``,
``u_bridge.status_held[86]``, ``u_bridge.status_events[2]`` and
``u_ring.sticky[4]``. In 3,034 further cones the structure differed but
every pattern agreed; they stay as laid out, and the equivalence checks of
the final netlist prove them.

4 Results
=========

The size of the change is given in the table. The goals are bounded from
the first patch of 485 cells and 23 registers (``signoff/racon_eco2.toml``)
and were not raised for the enables. The sign-off column is that of the
sign-off of run 19 (section 8).

=====================  =====  ========  =====
Figure                 ECO    Sign-off  Goal
=====================  =====  ========  =====
Cells added            905    904       1,016
Cells moved            71     71        254
Cells resized          97     97        254
Cells removed          310    310       508
Nets rerouted          --     2,271     3,048
Setup slack, ns        0.464  0.494     0.4
Hold slack, ns         0.104  0.111     0
=====================  =====  ========  =====

The cell area of each item of the change is given in the table, from
``make eco12-areas``. A cell of the patch counts to the item of the first
changed input whose cone reaches it. The time-out item holds the keyer's
rebuilt sequence and the rebuilt inputs of ``code_ram``, against which the
removed cones are counted.

=======================================  =====  =========
Item                                     Cells  Area, um2
=======================================  =====  =========
Sampled core reset                       +2     +70.8
Memory enables at the reset entry        +65    +526.2
Transmit time-out and reply              +427   +4,927.9
STATUS bit 9 and its transfer            +87    +903.6
Repair, added cells                      +324   +3,117.1
Repair, resized cells of the 1.1 change  0      +352.0
Cells of the replaced cones removed      -310   -2,852.2
Total                                    +595   +7,045.3
=======================================  =====  =========

The own floorplan check holds the ECO layout to the items below instead of
the 50 to 56% range of the layout at RTL freeze (``make eco12-checks``,
step ``eco-floorplan``).

=================================================  ===============================
Item                                               1.2 layout
=================================================  ===============================
Utilization, reported against 52% at RTL freeze    56.219%
Bins of 50 um touched by the change                89, densest 92.1% (ceiling 93%)
Overflowing gcell edges on the change's nets       0 of 0 in the core
Planted change packed into one bin                 both items fail, as they must
=================================================  ===============================

The ECO's own incremental route left two nets of the start
(``u_core.log_ram.rdata[31]`` and ``u_core.u_bridge.win_wdata[2]``) on one
gcell edge over its adjusted capacity after three rounds, with free tracks
on it. The detailed router routed them, and the fresh global route of the
floorplan check finds no overflowing edge in the core.

The ceiling is the densest 50 um bin of the release 1.0 layout (92.6%),
which routed without a violation. The overflow is read from the congestion
markers that the layout's last global route stored.

5 Timing
========

Setup slack at sign-off is +0.494 ns at the slow corner in ``func`` and
``bist``, on the release 1.0 path from ``dl_ram[0]``'s read data to
``dl_ram[0].u_sram.rd_data[1]``, the path that limited release 1.0. Release
1.1 had +0.148 ns. Hold is +0.111 ns at the fast corner. The sampled reset
adds recovery paths from the third reset register.

Sign-off times the recovery of every register's reset pin, but not the path
on from a register's clear through its output to a memory pin, since the
timer does not propagate through clear arcs. In the first 1.2 layout
(trial 5) the memory enables came from such registers, and at the slow
corner the reset reached them 7.4 to 9.8 ns after the edge at which the
core entered reset, past the next edge, where ``coef_ram`` was written with
moving inputs (run record of the timed gate-level runs of release 1.2,
section 6.3). In this layout every enable is the output of a gate whose
other input is a register that samples ``rst_early_n`` at that edge. The
path from the synchronizer's output to those registers, and from them to
the memory pins, are ordinary setup and hold paths of ``core_clk``, which
sign-off times in every mode and corner. The clears still reach the other
inputs late, while the enables are low.

6 Trials
========

Each trial ran ``make eco12-layout``'s route stage, with 8 threads, on the
1.1 database.

=====  ===================================  =========  ======  ======  ============================
Trial  Setting                              Patch      Setup   Hold    Outcome
=====  ===================================  =========  ======  ======  ============================
1      1.1 method, reuse 64                 359 cells  0.485   0.102   5 gcell edges over capacity
2      1 with 100 congestion rounds         359 cells  0.485   0.102   the same 5 edges
3      flow's layers and adjustments        359 cells  0.462   0.120   1 edge over capacity
4      3 with rerouting of congested nets   359 cells  0.462   0.120   0 edges; equivalence fails
5      4 without reuse by random words      485 cells  0.457   0.114   all checks pass; slow reset
                                                                           run writes ``coef_ram``
6      5 with the early enables             558 cells  0.464   0.104   patch rebuilds the reset
                                                                           tree, +24,558 um2
7      6 with named cells ending cones      557 cells  0.464   0.104   all checks pass
=====  ===================================  =========  ======  ======  ============================

Setup and hold are the flow's figures in ns. Without the flow's capacity
adjustments the change's incremental global route left five gcell edges
over capacity beside the keyer, on the bridge's configuration and window
nets that pass there. The edges had free tracks, and the detailed router
routed them, but the own check counts them. With the adjustments one edge
stayed, and rerouting its two nets cleared it.

Trial 6 compared through the core reset's test multiplexer, whose input
now comes from the new third register, so 964 registers read a new register
through it and counted as changed. The patch rewired 1,024 inputs,
including 915 reset pins, to new nets, 589 cells of the reset tree's
buffering went dead, and after routing the change the reset net broke 1,046
slew limits (worst setup -1,453 ns before repair). Repair added 1,504 cells.
Trial 7 ends cones at named kit cells (section 2).

Trial 4 passed every layout and timing group of sign-off but not ``equiv``
and ``rtl``: 56 registers (``code_ram.served``, ``u_keyer.code_pointer``
and the keyer's sequence) and 27 inputs of ``code_ram`` differed from the
patched synthesis. Some of the 82 nets taken from layout gates by equal
random words carry the time-out term in the new netlist, which no pattern
shows. The frozen check also failed on 30 excepted cells of the 1.1 change
that repair had resized in place. Trial 5 takes no net by random words and
excepts only moved cells.

7 Not checked
=============

* The comparison still treats a cone whose structure differs and whose
  random words agree as unchanged, where the cone reads no new register.
  Sign-off's ``equiv`` and the own proof of the final netlist decide every
  register, so a wrong call would fail there.
* The named cells that end cones are those that both netlists name alike
  and that synthesis did not name; a kit cell that the RTL places and
  synthesis renames would be traced through, as before the rule.
* The path from a register's clear through its output to another register
  or a memory pin is not timed by sign-off (section 5). The memory enables
  are off that path; the timed runs show the rest only for the registers
  and resets that they reach (run record of the timed gate-level runs of
  release 1.2, class ``reset-entry``).

8 Runs
======

Working build of commit ``9e1de0c``: ``make eco12-layout`` (twice, with the
same DEF), sign-off's ``--only logic,timing,layout`` (19 checks pass; power
and ir failed there on the bench's reset watch, which the bench patch of
``47332a2`` corrects) and ``--only drc,lvs`` (both pass), ``make
eco12-checks`` (5 of 5) and ``make eco12-equivalence`` (equivalent, exit 0).

Run 19, a clean clone of commit ``bdf7348``: ``make signoff`` rebuilt this
layout with the same DEF and GDS content and ended ``SIGNOFF PASS
racon_eco2: 31 passed``, with the record check, the own checks, the proof
and the views passing (run record of release 1.2). Sign-off's figures are
those of section 4: 904 cells added (the ECO's own count is 905; the first
1.2 layout also differed by one, 716 and 715, and the cause was not
traced), 71 moved, 97 resized, 310 removed and
2,271 nets rerouted; coverage 98.1% of lines and 98.0% of branches; 26 of 30
mutants caught and 18 of 20 in control logic.
