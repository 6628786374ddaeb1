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
  both edges, so that every core register, and with it every memory input,
  changes only just after a rising edge of ``core_clk``, also when a reset
  is asserted.
* A reply ends at its last element or after 140,000 core cycles of
  elements, whatever ``code_ram`` holds, and sets ``STATUS.tx_timeout``.

The RTL change is ``eco/rtl_1_2.patch``, applied after ``eco/rtl_1_1.patch``
to a copy under ``build/eco_1_2/src``. It is made as an ECO on the routed
database of the release 1.1 ECO, which stays as released, by ``make
eco12-layout``. The figures below are those of the trial build of the 1.2
layout (final DEF SHA-256 ``023d1e44...``), made with the committed
scripts in the working build folder.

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
   keyer's sequence as laid out; with it, 43 registers and the inputs of
   ``code_ram`` changed (section 3). The 1.1 comparison gives the same patch
   byte for byte with the rule.
3. No net is taken from a layout gate by equal random words (``ECO_REUSE``
   is 0 for 1.2). With the 1.1 setting of 64, 82 nets were taken that way
   and sign-off's equivalence check found 56 registers and 27 ``code_ram``
   inputs of the layout unequal to the patched synthesis (section 6, trial
   4). The patch holds 485 cells and 23 registers.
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

The comparison found 43 registers changed and 23 new ones. The changed
inputs are listed in the table.

=====================================================================  =========
Register or instance                                                   Input
=====================================================================  =========
``u_clocks.u_core_rst_sync.stage1``                                    D, reset
``u_clocks.u_core_rst_sync.stage2``                                    reset
``u_keyer.state``, ``key``, ``pa_en``, ``tr``, ``element_last``        D
``u_keyer.counter[19:0]``, ``code_pointer[7:0]``                       D
``u_keyer.element_valid``, ``read_pipe[0]``, ``lock_timeout_pulse``    D
``code_ram.served``, ``code_ram.window_pipe[0]``                       D
``code_ram`` macro: address, data, enables (27 pins)                   pins
``u_ring.frame[9]``                                                    D
=====================================================================  =========

The new registers are ``u_keyer.transmit_left[17:0]``,
``u_keyer.transmit_timeout_pulse``, ``u_bridge.transmit_timeout_gathered``,
``u_bridge.status_held[86]``, ``u_bridge.status_events[2]`` and
``u_ring.sticky[4]``. In 2,695 further cones the structure differed but
every pattern agreed; they stay as laid out, and the equivalence checks of
the final netlist prove them.

4 Results
=========

The size of the change is given in the table. The goals are bounded from
the patch of 485 cells and 23 registers (``signoff/racon_eco2.toml``).

=====================  =====  ========  =====
Figure                 ECO    Sign-off  Goal
=====================  =====  ========  =====
Cells added            716    715       1,016
Cells moved            67     67        254
Cells resized          93     93        254
Cells removed          263    263       508
Nets rerouted          1,251  1,880     3,048
Setup slack, ns        0.457  0.494     0.4
=====================  =====  ========  =====

The cell area of each item of the change is given in the table, from
``make eco12-areas``. A cell of the patch counts to the item of the first
changed input whose cone reaches it. The time-out item holds the keyer's
rebuilt sequence and the rebuilt inputs of ``code_ram``, against which the
removed cones are counted.

=======================================  =====  =========
Item                                     Cells  Area, um2
=======================================  =====  =========
Sampled core reset                       +1     +7.3
Transmit time-out and reply              +426   +4,889.8
STATUS bit 9 and its transfer            +81    +874.5
Repair, added cells                      +208   +2,003.1
Repair, resized cells of the 1.1 change  0      +319.3
Cells of the replaced cones removed      -263   -2,422.2
Total                                    +453   +5,671.8
=======================================  =====  =========

The own floorplan check holds the ECO layout to the items below instead of
the 50 to 56% range of the layout at RTL freeze (``make eco12-checks``,
step ``eco-floorplan``).

=================================================  ===============================
Item                                               Trial build
=================================================  ===============================
Utilization, reported against 52% at RTL freeze    56.176%
Bins of 50 um touched by the change                54, densest 90.9% (ceiling 93%)
Overflowing gcell edges on the change's nets       0 of 0 in the core
Planted change packed into one bin                 both items fail, as they must
=================================================  ===============================

The ceiling is the densest 50 um bin of the release 1.0 layout (92.6%),
which routed without a violation. The overflow is read from the congestion
markers that the layout's last global route stored.

5 Timing
========

Setup slack at sign-off is +0.494 ns at the slow corner in ``func`` and
``bist``, on the release 1.0 path from ``dl_ram[0]``'s read data to
``dl_ram[0].u_sram.rd_data[1]``, the path that limited release 1.0. Release
1.1 had +0.148 ns. Hold is +0.124 ns at the fast corner. The sampled reset
adds recovery paths from ``u_core_rst_sync.stage2``, with 1.05 ns to spare at
the slow corner.

Sign-off times the recovery of every register's reset pin from the
synchronizer, but not the path on from a register's clear through its
output to a memory pin, since the timer does not propagate through clear
arcs. That path starts at the same clock edge as the recovery path and is
shown only by the timed gate-level reset runs. At the slow corner they show
it too long: the reset reaches the memory enables 7.4 to 9.8 ns after the
edge at which the core enters reset, past the next edge, where ``coef_ram``
was written with moving inputs (run record of the timed gate-level runs of
release 1.2, section 6.3). The sampled reset therefore does not meet the
memory-input rule at the slow corner, and release 1.2 is not released.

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
5      4 without reuse by random words      485 cells  0.457   0.114   all checks pass
=====  ===================================  =========  ======  ======  ============================

Setup and hold are the flow's figures in ns. Without the flow's capacity
adjustments the change's incremental global route left five gcell edges
over capacity beside the keyer, on the bridge's configuration and window
nets that pass there. The edges had free tracks, and the detailed router
routed them, but the own check counts them. With the adjustments one edge
stayed, and rerouting its two nets cleared it.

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
* The path from a register's clear to a memory pin is not timed by sign-off
  (section 5), and at the slow corner it is longer than a core period.
* Run 18 rebuilt this layout from a clean clone with the same DEF and GDS
  content (run record of release 1.2).
* The kit's extra DRC rules and the stricter antenna deck were not run on
  the 1.2 GDS.

8 Runs
======

Trial build: the layout groups, logic and timing of sign-off on the trial
5 DEF (``signoff run signoff/racon_eco2.toml --only logic,timing,layout``,
21 checks pass, 14 minutes), the own checks of ``make eco12-checks`` (the
four-state bring-up after the RTL assertions were disabled until the
sampled reset is known, scan shift, skew, TopMetal2 spacing, density, the
checks' planted faults and the ECO floorplan check) and ``make
eco12-equivalence`` (equivalent, exit 0).

The whole sign-off of the trial build, with ``--record``, ended ``SIGNOFF
PASS racon_eco2: 30 passed`` (run 17, 48 minutes beside other work) and
wrote the figures of ``racon_eco2`` into ``runs/signoff.csv``. Its mutation
check caught 27 of 30 mutants and 18 of 20 in control logic, and coverage
reached 98.1% of lines and 98.0% of branches. ``make eco12-views`` then
built the hand-off views from sign-off's extraction and held them against
their references: the timing models are at most 0.40 ns pessimistic and
6 fs optimistic against flat timing, at every corner.
