.. ============================================================================
.. gate_delay_1_2.rst
.. Timed gate-level runs of release 1.2
.. ============================================================================

================================================
Run record: timed gate-level runs of release 1.2
================================================

1 Runs
======

The runs simulate the 1.2 layout with the early memory enables (DEF SHA-256
``c5654aad...``, its netlist ``racon_top.v`` ``ba529113...``) with the
delays of sign-off's extraction of that DEF, at the slow and fast corners,
as the runs of release 1.0 were made (run record of the timed gate-level
runs of release 1.0). The bench is the patched copy of release 1.2 at
commit ``bdf7348``: the released bench with the 1.1 and 1.2 bench patches
(``eco/bench_1_2.patch`` ``e626b22e...``). The runs of the first 1.2
layout, whose enables came from the core reset alone, are kept in the run
record of the timed gate-level runs of the first release 1.2 layout.

The runs are listed below. The chip bench runs take ``+timed
+ring_specified +reset_min +period_ns=7.1428`` as in release 1.0.

================  ============================================  ==========================================
Run               Bench and plusargs                            What it exercises
================  ============================================  ==========================================
``latency``       chip bench, ``+test=latency``                 Power-up, a case to a retune and a reply
``resets``        chip bench, ``+test=resets``                  Core, ring and both resets in traffic,
                                                                then 72 core reset pulses against memory
                                                                requests
``reset_access``  chip bench, ``+test=reset_access``, with the  Core resets 0.3 and 0.6 of a period after
                  memory input check of ``tb/bench.f``          an edge with a ``coef_ram`` read, a
                                                                ``cal_ram`` lookup, a ``code_ram`` reply
                                                                read, a ``log_ram`` write or a ring window
                                                                write pending, the case afterwards, and
                                                                two resets during BIST
``bist``          chip bench, ``+test=bist``                    BIST of all ten memories at 140 MHz over
                                                                the ring, and 16 more launches
``scan``          scan shift bench, ``+captures=1 +unload``     Shift of all four chains at 50 ns, one
                                                                capture, and the capture shifted out
================  ============================================  ==========================================

The chip runs of this record were made by make, one run and corner a call,
two simulator threads each, with the layout of a working build whose 1.2 DEF
has the released content (``c5654aad...``, netlist ``ba529113...``) and the
bench of ``build/eco_1_2/src``:

.. code-block:: text

   signoff run signoff/racon_eco2.toml --only parasitics --out build/signoff/eco2_trial
   make eco12-sdf
   make eco12-gate-delay-RUN GATE_DELAY_CORNERS=CORNER

They ran with the class table of release 1.2 as released, and were then
judged again with the table of section 4 (``scripts/gate_delay.py RUN
--judge``), which limits each class to what its cause covers. The scan run
was not made again; its figures below are those of the run of commit
``bdf7348`` on the same DEF, which made no timing-check message.

2 SDF and annotation
====================

``make sdf`` wrote both corners in under a minute from the DEF and the SPEF files
``slow_1p08V_125C.spef`` (``dbd14dfe...``; ``3a54efbe...`` in the run at
``bdf7348``) and ``fast_1p32V_m40C.spef`` (``08f135c0...``;
``f3e572e6...``). Every net with a load was annotated (``Found 0
partially unannotated drivers``). The 251 drivers without parasitics are
the same kinds as in the first layout: 27 input ports, 22 pad pins of the
output pads, 192 ``A_DOUT`` pins of the six two-port memories and 10
buffers without a load. ``scripts/sdf_memories.py`` dropped the conditions
of 10,215 (slow) and 10,224 (fast) of the memories' checks and added 560
BIST clock paths.

Every run checked the annotation, as in release 1.0. The figures were the
same in every run of a corner.

==========================  ====================  ====================  ==============================
Entry                       Slow                  Fast                  Not applied
==========================  ====================  ====================  ==============================
Cells (instances)           48,935 of 48,935      48,935 of 48,935      none
Paths (IOPATH)              174,437 of 174,437    174,437 of 174,437    none
Timing checks               166,599 of 166,599    166,608 of 166,608    none
Interconnect                128,364 of 128,445    128,364 of 128,445    49 to bond pads, 10 to antenna
                                                                        diodes, 22 into output ports
Paths left at the default   0                     0
Infeasible limit pairs      10                    0
==========================  ====================  ====================  ==============================

3 Results
=========

Every chip run passes at both corners with the table of section 4, and no
run made a timing-check message on a memory. The scan shift passes at both
corners, and the capture differs between the corners in memory read data
only (section 5). The table lists every run.

================  ======  ==============  ======  ========  ========  ======
Run               Corner  Simulated (us)  Checks  Wall (s)  Messages  Result
================  ======  ==============  ======  ========  ========  ======
latency           slow    242.0           12      50        553       PASS
latency           fast    242.0           12      45        19        PASS
resets            slow    3,556.6         108     3,693     5,151     PASS
resets            fast    3,556.6         108     3,408     1,611     PASS
reset_access      slow    2,055.7         41      240       844       PASS
reset_access      fast    2,055.7         41      217       106       PASS
bist              slow    858.9           28      176       628       PASS
bist              fast    858.9           28      137       47        PASS
scan              slow    4,303 cycles    4       233       0         FAIL
scan              fast    4,303 cycles    4       199       0         PASS
================  ======  ==============  ======  ========  ========  ======

The messages are the same in number and class as in the runs of the clean
run's layout at ``bdf7348``. With the released table every chip run passed
too, and one message was classed differently: at 1,500,069.4 ns in the slow
``resets`` run, 0.67 ns after ``core_rst_n`` rose, ``D`` of
``u_core.u_clocks.u_core_rst_sync.stage1``, the first stage of the sampled
core reset synchronizer, took the pin inside its setup window. The released
``synchronizer`` row matched every ``stage1`` under a name with ``sync``,
and its cause did not name this one. With the row limited to the capture
and bridge synchronizers the run failed on that message as unexplained; the
row and its cause now name the core reset synchronizer's first stage, whose
data is the asynchronous pin. The scan run of the fast corner passes
because it ran first and had no other corner's capture to compare.

In ``reset_access`` every reset with an access of ``coef_ram``, ``cal_ram``,
``code_ram`` or ``log_ram`` pending, every ring window write and both
resets in BIST passed at both corners, with every kept word read back:

.. code-block:: text

   CHECK reset_access.coef_read_0.3.kept    ok   12 words of coef_ram, cal_ram, code_ram and log_ram read back, 0 written as allowed
   CHECK reset_access.code_read_0.3.kept    ok   12 words of coef_ram, cal_ram, code_ram and log_ram read back, 1 written as allowed
   BENCH test=reset_access 41 checks at 2055678.7 ns
   BENCH PASS

The ``resets`` run at the slow corner, whose core reset met the ring
window's held write that overwrote a ``coef_ram`` word in the first 1.2
layout (run record of the timed gate-level runs of the first release 1.2
layout, section 6.3), passed its 108 checks with no memory message. The
other figures are given below, against the zero-delay RTL runs of the same
bench and plusargs.

=======================================  ==========  ==========  ===============
Figure                                   Slow        Fast        RTL, same bench
=======================================  ==========  ==========  ===============
Retune latency (core cycles, max 160)    100.6       99.9        100.4
``bist_done`` after the launch (cycles)  2,646       2,646       2,646
BIST enable changes, beside an access    544, 0      544, 0      --
Memory accesses in ``reset_access``      134,145     134,123     --
Scan chains, bits compared, mismatches   8,736, 0    8,736, 0    --
=======================================  ==========  ==========  ===============

Under ``+timed`` the memory input check keeps its pending flags and judges
no pins (``0 changes between edges``); the macros' own timing checks judge
the pins.

4 Timing-check messages
=======================

The runner names the pin of every message from its limit in the SDF and
takes it against the class table below, as in release 1.0. The table is read
from this record (``--record runs/gate_delay_1_2.rst``). Rows are tried in
order and the first that fits gives the class. The first row lists every
memory as a miss in every run and window, so no message on a memory macro
can be explained, before the power-up's first reset included. Each other
row names only the instances, pins, checks and window that its cause below
covers; in the instance patterns ``[[]`` stands for a literal ``[``. The
windows are counted from time zero (``first-edge``, the first 10 ns, in
which the first core edge reaches every register at both corners), from
each fall of ``core_rst_n`` (``core-reset-fall``, 10 ns; ``reset-entry``,
five core periods or 35.7 ns) and from its first fall (``after-reset``).

.. timing-check classes

===============  ====  =======  =============================================================================================================================================================================================================================  ============  ================  ===============  =========
Class            Runs  Corners  Instances                                                                                                                                                                                                                      Pins          Checks            Window           Verdict
===============  ====  =======  =============================================================================================================================================================================================================================  ============  ================  ===============  =========
memory           all   all      u_core.*.u_macro                                                                                                                                                                                                               *             *                 any              miss
power-up         chip  all      *                                                                                                                                                                                                                              SCE,GATE,SCD  setup             first-edge       explained
synchronizer     all   all      u_core.u_capture.g_write_sync[[]*].u_sync.stage1$*,u_core.u_capture.g_read_sync[[]*].u_sync.stage1$*,u_core.u_bridge.u_*.u_req_sync.stage1$*,u_core.u_bridge.u_*.u_ack_sync.stage1$*,u_core.u_clocks.u_core_rst_sync.stage1$*  D             setup,hold        any              explained
reset-release    chip  all      u_core.u_clocks.u_*_rst_sync.stage*                                                                                                                                                                                            RESET_B       recovery,removal  any              explained
reset-assertion  chip  all      u_core.u_capture.*$_DFF*_PN0_*,u_core.u_capture.held_i[[]*                                                                                                                                                                     D,SCD         setup,hold        core-reset-fall  explained
reset-entry      chip  all      u_core.u_log.issued[[]*                                                                                                                                                                                                        D             setup,hold        reset-entry      explained
scan-data        chip  all      *                                                                                                                                                                                                                              SCD           setup,hold        after-reset      explained
===============  ====  =======  =============================================================================================================================================================================================================================  ============  ================  ===============  =========

The causes are given below.

===============  ==========================================================================
Class            Cause
===============  ==========================================================================
memory           Any check of a memory macro. Release 1.2 must make none in any run
                 (review item F4).
power-up         The bench drives ``scan_en`` from unknown to 0 at time zero. At the slow
                 corner it reaches ``SCE`` of the flip-flops and clock gates inside the
                 setup window of the first core edge (6.2 to 6.7 ns). Where the SDF gives
                 a clock gate's ``GATE`` or a flop's ``SCD`` the same limit as its
                 ``SCE``, the runner cannot tell the pins apart, and the message of that
                 first edge is taken with the rest.
synchronizer     First stage of a two-stage synchronizer, whose data come from another
                 clock domain or a pin: the Gray pointers of the capture FIFO
                 (``u_core.u_capture.g_write_sync``, ``g_read_sync``), the request and
                 acknowledge of the ring bridge's handshakes (``u_core.u_bridge``), and
                 ``core_rst_n``, which the core's reset synchronizer samples at both of
                 its edges in release 1.2 (``u_core.u_clocks.u_core_rst_sync.stage1``).
reset-release    The raw reset pin released at a clock edge of a reset synchronizer.
                 No such message was seen.
reset-assertion  The capture domain keeps its asynchronous reset. In the first capture
                 edge after ``core_rst_n`` falls, its registers see ``D`` or ``SCD``
                 (the previous flop of the chain) move inside their setup window. The
                 registers with a reset are cleared whatever they took. ``held_i``,
                 which has none, is read only with ``have_i``, which the reset clears,
                 so it is written again before it is read.
reset-entry      ``u_core.u_log.issued``, a data register of the descriptor log without
                 a reset, in the first five core cycles after ``core_rst_n`` falls. Its
                 input is a function of registers that the clears of the entry edge
                 reach late at the slow corner. It is loaded at every edge and read only
                 through ``returning``, which ``returning_valid`` qualifies, and the
                 reset clears that flag, so no value that it takes then is used.
scan-data        ``SCD`` of a scan flop in a chip run after the first reset. ``scan_en``
                 is 0 from time zero in these runs, so every flop takes ``D``; the kit's
                 model checks ``SCD`` whatever ``SCE`` is, and ``SCD``, the previous
                 flop of the chain, changes near the edge where that flop is in another
                 domain or beside a synchronizer's first stage, whose ``D`` then ties
                 with it (class ``synchronizer/scan-data``).
===============  ==========================================================================

The counts are below. No hold, recovery, removal or width message was
reported.

================  ======  ========  =========  ===========  ============  =========  =============  ======
Run               Corner  Power-up  Reset-     Reset-entry  Synchronizer  Scan-data  Synchronizer   Memory
                                    assertion                                        or scan-data
================  ======  ========  =========  ===========  ============  =========  =============  ======
latency           slow    506       0          0            46            1          0              0
latency           fast    0         0          0            14            0          5              0
resets            slow    506       0          1            4,581         62         1              0
resets            fast    0         0          0            1,389         16         206            0
reset_access      slow    506       8          5            325           0          0              0
reset_access      fast    0         0          0            71            0          35             0
bist              slow    506       0          0            121           1          0              0
bist              fast    0         0          0            34            0          13             0
scan              both    0         0          0            0             0          0              0
================  ======  ========  =========  ===========  ============  =========  =============  ======

5 Misses
========

The capture of the scan run differs between the corners in 229 bits, all
of them registers of memory read data, as in the first layout. During the
shift the chain flip-flops drive the BIST enables of the memories at
random, and the kit's model selects its clock between ``A_CLK`` and
``A_BIST_CLK`` with ``A_BIST_EN``, so what the memories hold after the
shift is not defined and the capture of their read data cannot be held
against the other corner:

.. code-block:: text

   SCAN-SHIFT capture: 8480 bits unloaded, 0 unknown, 229 differ from the zero-delay run, 229 of them on registers of memory read data
   SCAN-SHIFT capture DIFFERS from the fast corner's
   gate-delay scan/slow: FAIL, the bench failed (exit 0)

The run stays a listed miss until the runner masks those registers, as an
ATPG flow does.

6 Planted fault
===============

``make gate-delay-fault`` with the variables of section 1 and
``GATE_DELAY_FAULT_CORNER=fast`` plants the 7 ns setup limit on
``u_core.u_synth.synth_word[0]`` and runs ``latency``. The run failed on the
planted limit, as it must:

.. code-block:: text

   UNEXPLAINED 213288.245 ns u_core.u_synth.synth_word[0]$_DFF_PN0_ sg13g2_sdfrbpq_2 setup on D, limit 7000 ps, short by 226 ps
   UNEXPLAINED 216416.429 ns u_core.u_synth.synth_word[0]$_DFF_PN0_ sg13g2_sdfrbpq_2 setup on D, limit 7000 ps, short by 214 ps
   gate-delay-fault: the latency run failed on the planted setup limit

``make eco12-gate-delay-entry-fault`` adds a setup message on ``D`` of
``u_core.u_clocks.u_core_rst_sync.g_sampled.stage3``, a core register
without reset that no class names, 20 ns after the first fall of
``core_rst_n`` in the finished slow ``reset_access`` run, with that
instance's own setup limit from the SDF, and judges the run again. With
the released ``reset-entry`` row (every ``u_core.*$_DFF_P_``) the run
passed with the planted message classed ``reset-entry``, so the target
failed. With the table of section 4 the run fails on it:

.. code-block:: text

   UNEXPLAINED 221.000 ns u_core.u_clocks.u_core_rst_sync.g_sampled.stage3$_DFF_P_ planted setup on D, limit 442 ps, short by 50 ps
   gate-delay reset_access/slow: FAIL, 1 timing-check messages that the record does not explain
   gate-delay-entry-fault: the judged run failed on the message planted on u_core.u_clocks.u_core_rst_sync.g_sampled.stage3$_DFF_P_

7 Open and not run
==================

* The scan capture of section 5.
* The ``reset-entry`` class explains ``u_core.u_log.issued``, which samples
  the clears of the entry edge one cycle late at the slow corner. Sign-off
  does not time the path from a clear pin through the register to another
  register's input, and these runs show it only for the registers and
  resets that they reach.
* The runs used the layout and parasitics of a working build with the
  released DEF content, not those of a clean run's own folder.
* The scan run was not made again with the table of section 4.
