.. ============================================================================
.. gate_delay_1_2_first.rst
.. Timed gate-level runs of the first release 1.2 layout
.. ============================================================================

================================================================
Run record: timed gate-level runs of the first release 1.2 layout
================================================================

This record keeps the runs of the first 1.2 layout, whose memory enables
came from the core reset alone (run record of the release 1.2 layout ECO,
trial 5). Section 6.3 is the defect that the early memory enables correct.
The runs of the released 1.2 layout, and the class table that the runner
reads, are in the run record of the timed gate-level runs of release 1.2.

1 Runs
======

The runs simulate the trial build of the 1.2 layout (DEF SHA-256
``023d1e44...``, its netlist ``racon_top.v`` ``a747b424...``) with the
delays of sign-off's extraction of that DEF, at the slow and fast corners,
as the runs of release 1.0 were made (run record of the timed gate-level
runs of release 1.0). The bench is the patched copy of release 1.2, that is
the released bench with the 1.1 and 1.2 bench patches (``eco/bench_1_2.patch``
``affdc69a...``), built by ``make eco12-sources``. Every figure in this
record comes from that layout and that bench unless a section says
otherwise.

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

The runs are made by make, with the ECO's files named by the ``eco12-``
targets of ``gate_delay.mk``:

.. code-block:: text

   make eco12-sdf eco12-gate-delay TIMED_SIM_THREADS=2
   make eco12-gate-delay-resets GATE_DELAY_CORNERS=fast TIMED_SIM_THREADS=2
   make eco12-gate-delay-fault GATE_DELAY_FAULT_CORNER=fast TIMED_SIM_THREADS=2

The ``eco12-`` targets call the release 1.0 targets with the layout
(``build/eco_1_2/final``), the parasitics
(``build/signoff/eco2_trial/parasitics``), the bench folder
(``GATE_DELAY_SOURCES=build/eco_1_2/src``), this record as the class table
(``GATE_DELAY_RECORD``) and the output folder ``build/gate_delay_1_2``.
Without them the targets run release 1.0 as before. The recorded runs were
made one corner a call, two simulator threads each and at most three
side by side.

2 SDF
=====

``make eco12-sdf`` wrote both corners in 44 s from the DEF and the SPEF
files ``slow_1p08V_125C.spef`` (``92af05b3...``) and
``fast_1p32V_m40C.spef`` (``21178a63...``). Every net with a load was
annotated (``Found 0 partially unannotated drivers``). The 251 drivers
without parasitics drive no routed wire, as listed below.

=====  =========================================================================
Count  Driver
=====  =========================================================================
27     Input ports, joined to their pads by the bond wire
22     Pad pins of the output pads, joined to the output ports
192    ``A_DOUT`` of the six two-port memories, whose port A only writes
10     Buffers whose output has no load: ``rebuffer12148`` as in release 1.0,
       ``rebuffer14628`` and the hold buffers ``hold20094``, ``hold20100``,
       ``hold20104``, ``hold20119``, ``hold20120``, ``hold20123``,
       ``hold20125`` and ``hold20127`` of the 1.2 repair
=====  =========================================================================

``scripts/sdf_memories.py`` dropped the conditions of 10,215 (slow) and
10,224 (fast) of the memories' checks and added 560 BIST clock paths, as in
release 1.0. Each SDF holds 48,793 cells, 174,263 paths, 128,276
interconnect entries and 166,582 (slow) or 166,590 (fast) timing checks.

3 Annotation
============

Every run checks the annotation and fails on an entry left unapplied for
another reason than those in the next table. The figures are the same in
every run of a corner.

==========================  ====================  ====================  ==============================
Entry                       Slow                  Fast                  Not applied
==========================  ====================  ====================  ==============================
Cells (instances)           48,793 of 48,793      48,793 of 48,793      none
Standard cells              48,733                48,733                none
Memories                    10                    10                    none
Signal pads                 49                    49                    none
Paths (IOPATH)              174,263 of 174,263    174,263 of 174,263    none
Timing checks               166,582 of 166,582    166,590 of 166,590    none
Interconnect                128,195 of 128,276    128,195 of 128,276    49 to bond pads, 10 to antenna
                                                                        diodes, 22 into output ports
Paths left at the default   0                     0
Infeasible limit pairs      10                    0
==========================  ====================  ====================  ==============================

The bond pads and antenna diodes are in the DEF and not in the netlist. The
22 wires into the output ports are all 0.0000 ns. The simulator's
negative-limit solver again reported 10 infeasible pairs at the slow
corner, one in each memory. Section 6.3 shows what they hide.

4 Results
=========

Three runs pass, all at the fast corner: ``latency``, ``resets`` and
``bist``. Every chip run at the slow corner fails on the bench's reset watch
at the power-up (section 6.1), ``reset_access`` fails at the fast corner on
the bench (section 6.2), and the scan captures of the two corners differ
(section 6.4). The table lists every run.

================  ======  ==============  ======  ========  ========  ======
Run               Corner  Simulated (us)  Checks  Wall (s)  Messages  Result
================  ======  ==============  ======  ========  ========  ======
latency           slow    0.2             0       3         510       FAIL
latency           fast    242.0           12      44        19        PASS
resets            slow    0.2             0       3         510       FAIL
resets            fast    3,556.6         108     4,907     1,618     PASS
reset_access      slow    0.2             0       3         510       FAIL
reset_access      fast    554.0           4       92        35        FAIL
bist              slow    0.2             0       2         510       FAIL
bist              fast    858.9           28      139       47        PASS
scan              slow    4,303 cycles    4       213       0         FAIL
scan              fast    4,303 cycles    4       191       0         FAIL
================  ======  ==============  ======  ========  ========  ======

The slow runs end at 218.8 ns, so their messages are those of the first
core edges (section 5). Their figures are therefore taken from the runs of
section 7, which move the bench's reset watch and nothing else of the
chip's judging. The figures below compare them with the zero-delay RTL
runs of the same bench and plusargs.

=======================================  ==========  ==========  ===============
Figure                                   Slow (7)    Fast        RTL, same bench
=======================================  ==========  ==========  ===============
Retune latency (core cycles, max 160)    99.6        98.9        98.4
``BIST_RESULT``, 17 launches             0           0           0
``bist_done`` after the launch (cycles)  2,646       2,646       2,646
BIST enable changes, beside an access    544, 0      544, 0      --
Scan chains, bits compared, mismatches   8,735, 0    8,735, 0    --
=======================================  ==========  ==========  ===============

The chains hold 2,119, 2,120, 2,120 and 2,120 flip-flops, 46 more in all
than in release 1.0 (``SCAN-SHIFT PASS 4 chains, 4303 shift cycles at 50 ns`` at
both corners).

5 Timing-check messages
=======================

The runner names the pin of every message from its limit in the SDF and
takes it against the class table below, as in release 1.0. The table is read
from this record (``--record runs/gate_delay_1_2.rst``). Rows are tried in
order and the first that fits gives the class. The first row lists every
memory as a miss in every run and window, so no message on a memory macro
can be explained, before the power-up's first reset included. Release 1.0's
memory classes (``cleared-memory-reset`` and ``kept-memory-reset``) are not
carried over, and its reset-assertion class is narrowed to the capture
domain, the only core domain that still clears asynchronously.


===============  ====  =======  ===================================  =======  ================  ============  =========
Class            Runs  Corners  Instances                            Pins     Checks            Window        Verdict
===============  ====  =======  ===================================  =======  ================  ============  =========
memory           all   all      u_core.*.u_macro                     *        *                 any           miss
power-up         chip  all      *                                    *        *                 before-reset  explained
synchronizer     all   all      u_core.*sync*.stage1$*               D        setup,hold        any           explained
reset-release    chip  all      u_core.u_clocks.u_*_rst_sync.stage*  RESET_B  recovery,removal  any           explained
reset-assertion  chip  all      u_core.u_capture.*                   *        setup,hold        reset-fall    explained
reset-entry      chip  all      u_core.*$_DFF_P_                     D        setup,hold        reset-entry   explained
scan-data        chip  all      *                                    SCD      setup,hold        after-reset   explained
===============  ====  =======  ===================================  =======  ================  ============  =========

The causes are given below.

===============  ==========================================================================
Class            Cause
===============  ==========================================================================
memory           Any check of a memory macro. Release 1.2 must make none in any run
                 (review item F4).
power-up         The bench drives ``scan_en`` from unknown to 0 at time zero. At the slow
                 corner it reaches ``SCE`` of the flip-flops and clock gates inside the
                 setup window of the first core edge (6.2 to 6.7 ns). Nothing is judged
                 before the first reset.
synchronizer     First stage of a two-stage synchronizer, whose data come from another
                 clock domain (the Gray pointers of the capture FIFO and the ring
                 bridge's request and acknowledge handshakes).
reset-release    The raw reset pin released at a clock edge of a reset synchronizer.
                 No such message was seen.
reset-assertion  The capture domain keeps its asynchronous reset. In the first capture
                 edge after ``core_rst_n`` falls, its registers see their inputs move
                 inside their setup window. They are cleared whatever they took.
reset-entry      A data register of the core domain without a reset, in the first five
                 core cycles after ``core_rst_n`` falls. Its input is a function of
                 registers that the clears of the entry edge reach late at the slow
                 corner, and the register holds data that a cleared valid flag
                 qualifies (``u_core.u_log.issued``), so its value is not read again
                 before it is next written.
scan-data        ``SCD`` of ``u_core.u_synth.synth_word[0]``, fed through a lockup latch
                 from the capture domain. ``SCE`` is 0 and the flop takes ``D``.
===============  ==========================================================================

The counts are below, for the runs of section 4 and, marked (7), for the
runs of section 7 on the full SDF, judged again against the final table with
``scripts/gate_delay.py --judge``. No run in it made a memory message, and no
hold, recovery, removal or width message was reported. Section 6.3 shows a
memory's hold window broken without a message all the same.

===================  ======  ========  =========  =============  =========  =============  ======
Run                  Corner  Power-up  Reset-     Synchronizer   Scan-data  Synchronizer   Memory
                                       assertion                            or scan-data
===================  ======  ========  =========  =============  =========  =============  ======
latency              fast    0         0          14             0          5              0
resets               fast    0         0          1,388          24         206            0
reset_access         fast    0         0          24             0          11             0
bist                 fast    0         0          34             0          13             0
scan                 both    0         0          0              0          0              0
latency (7)          slow    509       0          46             1          0              0
resets (7)           slow    509       0          64             2          0              0
reset_access (7)     slow    509       7          322            2          0              0
reset_access (7)     fast    0         0          24             0          11             0
bist (7)             slow    509       0          120            1          0              0
===================  ======  ========  =========  =============  =========  =============  ======

The slow runs of section 4 stop at 218.8 ns with 509 power-up messages and
one synchronizer message each. Unlike release 1.0, no register of the core
domain made a message just after a fall of ``core_rst_n``, as its registers
now clear after a clock edge. The seven reset-assertion messages are on
``u_core.u_capture`` registers, 3.5 to 4.6 ns after the pin fell. Section 7
gives one core register that met the reset entry at the third edge.

6 Misses
========

6.1 Reset watch of the bench at the slow corner
-----------------------------------------------

The chip bench checks the synthesizer outputs at every core edge more than
two core periods after ``core_rst_n`` falls. In release 1.2 the core enters
reset at the second rising edge of ``core_clk`` after the pin, and the
outputs fall after that edge by the delay of the reset tree, the port
registers and the output pads. At the slow corner that is longer than one
core period. A copy of the bench that printed the nets of the power-up's
reset gave the following times.

=========================================  ===========  ============
Event                                      Time (ns)    After the pin
=========================================  ===========  ============
``core_rst_n`` falls                       201.000      0
First ``core_clk`` edge at the pin         204.547      3.5
Second edge at the pin                     211.689      10.7
``stage2`` of the core synchronizer falls  214.363      13.4
Third edge, where the watch looks          218.831      17.8
Last synthesizer output at 0 (the pad)     224.750      23.8
=========================================  ===========  ============

Every chip run at the slow corner therefore fails at the power-up:

.. code-block:: text

   BENCH FAIL reset.synth_port: synth_clk x outputs xxxx while core_rst_n is low at 218.8 ns
   gate-delay latency/slow: FAIL, the bench failed (exit 0)

The outputs reach 0 13.1 ns after the second edge, within the interface
specification's "two core cycles of the pin, plus the output register's
delay" (section 3.2), if that delay is read as the path from the clock pin
through the reset tree to the pad. At the fast corner they come before the
third edge. The bench must judge from four core periods after the pin in
``+timed`` runs, or the specification must give the output delay at a
reset as a number. The synthesizer monitor's window of 2.5 core cycles in
``tb/racon_synth_monitor.sv`` is too short for the same reason. The run
stays a listed miss of the bench.

6.2 ``reset_access`` in a timed run
-----------------------------------

The test finds a cycle with an access pending through the memory input
check of ``tb/bench.f`` and fails at once without it, so the runner adds
``+define+MEMORY_INPUT_CHECK`` and ``tb/memory_input_check.sv`` of the bench
folder to this run alone. That check is a zero-delay rule: a macro input
may change only in the time step of a clock edge. In a timed netlist every
input moves after the edge by the clock tree and the register delay, so the
check reports every access:

.. code-block:: text

   MEMORY-INPUT racon_tb.dut.u_core.state_ram.u_macro port A: 6921 pin changes between edges, 6504 before an access

It wrote 50,123 failure lines (19 MB of log) in the 92 s of the fast run,
which then ended on the bench:

.. code-block:: text

   CHECK reset_access.cal_lookup_0.3.kept   ok   12 words of coef_ram, cal_ram, code_ram and log_ram read back, 0 written as allowed
   BENCH FAIL reset_access.code_read_0.3: no access of code_ram pending within 20000 ns at 553975.9 ns

The test samples the pending flags 0.3 of a period after each edge at the
``core_clk`` pin. A reply reads ``code_ram`` with an enable one cycle long,
and at the fast corner that pulse falls between two samples: ``A_MEN`` of
``code_ram`` rose at 536,228.188 ns, 0.12 ns after one sample, and fell at
536,235.100 ns, 0.11 ns before the next. At the slow corner the same read
was caught.

The test's watchdog of 1 ms does not fit ``+ring_specified`` either. The
RTL run with the timed plusargs stops on it (``BENCH FAIL watchdog: test
reset_access still running after 1000000 ns``), while the RTL run without
them passes 42 checks at 537.1 us. In ``+timed`` runs the check should keep
its pending flags and leave the judging to the macros' timing checks, and
the watchdog should allow the specified ring. The run stays a listed miss
of the bench. Section 7 gives the run with these changes.

6.3 ``coef_ram`` written at a core reset (slow corner)
------------------------------------------------------

With the bench's reset watch moved (section 7), the ``resets`` run at the
slow corner fails 30 us after its first core reset, with no timing-check
message on any memory:

.. code-block:: text

   RESET-PIN core_rst_n 0 at 194328.700 ns
   BENCH FAIL synth port: unknown value on an output at 224900.2 ns
   timing-check messages: 575 (power-up 509, scan-data 2, synchronizer 64)

The cause was traced with printing copies of the bench. At the reset, the
pins of ``coef_ram`` moved as follows (macro pins, slow corner):

==================  ==========================================================  =============
Time (ns)           Event                                                       After the
                                                                                macro edge
==================  ==========================================================  =============
194,338.391         Second ``core_clk`` edge at the pin after the fall          --
194,341.065         ``stage2`` of the core synchronizer falls                   --
194,346.4 to 346.9  ``A_DIN`` to 0xC014 and ``A_ADDR`` to 0x02, the ring
                    window's held values, as the functional enable clears       --
194,347.770         ``A_CLK`` rises (third edge), ``A_MEN`` still 1             0
194,347.978         ``A_WEN`` rises                                             0.208
194,348.182         ``A_MEN`` falls                                             0.412
==================  ==========================================================  =============

The memory's model wrote 0x000000000000C014 into word 2 of ``coef_ram``
(before 0x0000FC27E305CFFE), a word the core must keep. 0xC014 is word 2 of
``code_ram``, the last ring write of the case load, whose address, data and
write flag the ring window still held. The wrapper selects them when the
functional enable clears, as in release 1.0 (run record of the timed
gate-level runs of release 1.0, section 5.1). The filter then ran on the
wrong coefficient, the detector accepted a run in bin 15 at 224,856 ns that
the RTL does not have, and the lookup read ``cal_ram`` word 0x7C, which the
pinned load had not written.

In the RTL, ``A_MEN`` is 0 at that edge and the write does not happen. In
the netlist the reset reaches the multiplexer and the enables 5.3 to 7.1 ns
after ``stage2`` falls, which is 7.4 to 9.8 ns after the second edge at the
pin. The third edge reaches the macro 9.4 ns after that pin edge (clock
insertion 2.2 ns), between the two. ``A_WEN`` rose 0.208 ns after that
edge, inside its hold limit of 0.327 ns in the SDF, with ``A_MEN`` high. The
simulator reported no violation, because its negative-limit solver shares
one delayed clock among the macro's checks and reports one infeasible pair
in each memory at this corner. With the timing checks of ``coef_ram`` left
out of the SDF the run passed that point. With those of each other memory
left out it did not. Static timing does not see the path either. It times
the reset tree from ``stage2`` to the clear pins (recovery and removal) and
does not follow a clear pin to the register's output, so a path from
``stage2`` to ``A_WEN`` of ``coef_ram`` is not found in OpenROAD (``No paths
found``), while the recovery path to a register of the tree is 5.3 ns long
with ideal clocks.

The design therefore still moves memory inputs at an access edge when a
core reset is asserted at the slow corner, now at the third edge after the
pin instead of between edges. This is a listed miss of the design. A fix needs the memory enables
(or ``allow``) to fall at the reset entry edge through a data path, so that
they are low at the next edge, and a timing check of the reset entry paths
into the memories. At the fast corner the reset tree settles inside the
cycle and the fast ``resets`` run passed.

6.4 Scan capture between the corners
------------------------------------

The captures of the two corners differ in 32 bits, all of
``u_core.cal_ram.rdata``: the slow corner captured all ones and the fast
one all zeros. Both differ from the zero-delay run only in registers of
memory read data (198 and 166 bits), and no capture bit is unknown. During
the shift the chain flip-flops drive the BIST enables of the memories at
random, and the kit's model selects its clock between ``A_CLK`` and
``A_BIST_CLK`` with ``A_BIST_EN``. A printing copy counted 1,148 to 3,674
clock edges made by that selection in each single-port memory at the slow
corner, 114 of them with the memory enabled, and the accesses of the last
cycles before the capture differ between the corners. What the memories
hold after the shift is therefore not defined, and the capture of their
read data cannot be held against the other corner. The run stays a listed
miss until the runner masks those registers, as an ATPG flow does.

7 Runs on a copy of the bench
=============================

The slow corner and ``reset_access`` were run again on a copy of the 1.2
bench in ``build/gate_delay_1_2/scratch`` with the following changes, so
that the rest of each run could be judged. The copy is not a bench of the
project, and these runs replace none of section 4.

===============================  ===========================================================
File                             Change in the copy
===============================  ===========================================================
``tb/racon_tb.sv``               Reset watch from 4 core periods after the pin instead of 2,
                                 and the watchdog of ``reset_access`` at 4 ms instead of 1 ms
``tb/racon_synth_monitor.sv``    Reset entry window of 4 core cycles instead of 2.5
``tb/memory_input_check.sv``     No failure under ``+timed`` (the pending flags stay)
===============================  ===========================================================

================================  ======  ==============  ======  ========  ========  ======
Run                               Corner  Simulated (us)  Checks  Wall (s)  Messages  Result
================================  ======  ==============  ======  ========  ========  ======
latency                           slow    242.0           12      53        556       PASS
resets                            slow    224.9           2       55        575       FAIL
resets, no ``coef_ram`` checks    slow    3,556.6         108     4,727     5,278     FAIL
reset_access                      slow    2,055.7         41      320       840       PASS
reset_access                      fast    554.0           4       106       35        FAIL
bist                              slow    858.9           28      157       630       PASS
================================  ======  ==============  ======  ========  ========  ======

``reset_access`` at the slow corner passed every reset with an access of
``coef_ram``, ``cal_ram``, ``code_ram`` or ``log_ram`` pending, each ring
window write, the case afterwards and both resets in BIST, with no memory
message and every kept word read back:

.. code-block:: text

   CHECK reset_access.window_coef_ram.kept  ok   12 words of coef_ram, cal_ram, code_ram and log_ram read back, 1 written as allowed
   CHECK reset_access.window_coef_ram       ok   word 02 holds the new value
   CHECK reset_access.after.retune[0]       ok   tune frame 32 bin 21 frac 4 word 55f after 99.7 cycles
   CHECK reset_access.bist_0.6.result       ok   0
   BENCH test=reset_access 41 checks at 2055678.7 ns
   BENCH PASS

Its resets do not meet section 6.3: before each of them the bench reads the
kept words back, so the ring window holds a read. The ``resets`` run does
meet it, after the case load's ring writes. At the fast corner the copy
stopped where the run of section 4 stopped, on the ``code_ram`` read that
the test samples past (section 6.2).

A last ``resets`` run at the slow corner left the timing checks of
``coef_ram`` out of the SDF, so that the model takes the pins at its clock
edge and the write of section 6.3 does not happen, to see the rest of the
run. The bench passed its 108 checks at 3,556.6 us in 4,727 s. With the
model's own limits of 1 ns, ``coef_ram`` made 80 messages (56 hold, 24
setup) 15.6 to 23.3 ns after a fall of ``core_rst_n``, at 28 of the 39
core resets. Those are the third edge after the pin, as in section 6.3, so
the memory's inputs moved within 1 ns of an access edge at most core resets
of the run. Its other 53 messages came away from any reset, against the
1 ns limits that are not the Liberty's, and no other memory made a message.
One message fits no class:

.. code-block:: text

   UNEXPLAINED 1929182.189 ns u_core.u_log.issued[23]$_DFF_P_ sg13g2_sdfrbpq_1 setup on D, limit 338 ps, short by 29 ps

It came 19.2 ns after a fall of ``core_rst_n``, at the same third edge. The
register holds descriptor data without a reset, and its valid flag
(``issued_valid``) is cleared at that edge, so the value it took is not
used. It shows the same late arrival of the reset entry in a register of
the core.

An earlier ``resets`` run at the fast corner, made before the 1.2 bench
patch was merged (the 1.1 bench on the 1.2 RTL), passed with the same 108
checks and the same 1,618 messages as the run of section 4, in 4,496 s.

8 Planted fault
===============

``make eco12-gate-delay-fault`` plants the 7 ns setup limit on
``u_core.u_synth.synth_word[0]`` (``tests/cases/gate_delay/sdf_fault.py``)
and runs ``latency``. The 1.2 netlist keeps the register's name. At the
fast corner (``GATE_DELAY_FAULT_CORNER=fast``) the target ended as below in
53 s:

.. code-block:: text

   sdf_fault: setup limits of u_core.u_synth.synth_word[0]$_DFF_PN0_ on D set to 7 ns
     timing-check messages: 21 (UNEXPLAINED 2, synchronizer 14, synchronizer/scan-data 5)
       UNEXPLAINED 213281.101 ns u_core.u_synth.synth_word[0]$_DFF_PN0_ sg13g2_sdfrbpq_2 setup on D, limit 7000 ps, short by 220 ps
       UNEXPLAINED 216423.568 ns u_core.u_synth.synth_word[0]$_DFF_PN0_ sg13g2_sdfrbpq_2 setup on D, limit 7000 ps, short by 207 ps
   gate-delay latency/fast: FAIL, 2 timing-check messages that the record does not explain
   gate-delay-fault: the latency run failed on the planted setup limit

At the slow corner (the default) the target fails, because the latency run
stops at 218.8 ns on the reset watch (section 6.1) before the planted
check is reached (``gate-delay-fault: the run failed, but not on the
planted setup limit``).

The first row of the class table was seen to fail once as well. A copy of
the fast SDF with the 12 setup limits of ``A_ADDR`` of ``coef_ram`` raised
to 7 ns, run once by hand through ``scripts/gate_delay.py``, gave:

.. code-block:: text

   BENCH PASS
   timing-check messages: 3499 (memory 3480, synchronizer 14, synchronizer/scan-data 5)
   gate-delay latency/fast: FAIL, listed misses: memory 3480

9 Open and not run
==================

* ``make eco12-gate-delay`` fails on the misses of section 6: the slow chip
  runs and ``reset_access`` on the bench (6.1, 6.2), the design at a core
  reset at the slow corner (6.3) and the scan capture (6.4).
* Section 6.3 was found by the bench's checks, not by a timing check. A
  memory input moved inside its hold window without a message, so "no
  memory message" does not show that the memories' inputs are steady at
  their edges at the slow corner. A check of the macros' pins against the
  SDF limits, without the solver's delayed signals, was not written.
* The ``resets`` run at the slow corner ended at 224.9 us on the bench's
  copy. Its other 38 core resets were run at that corner only with the
  checks of ``coef_ram`` left out of the SDF (section 7).
* At the slow corner the reset entry reaches some core registers at the
  third edge after the pin (section 7). No class explains that, and a run
  that meets it fails.
* The fast ``resets`` run of section 4 is the only long run on the merged
  bench. The slow runs of section 7 ran on a copy of the bench, and
  ``reset_access`` did not pass its ``code_ram`` read at the fast corner on
  either, so its later resets were made at the slow corner only.
* Each run used one start, seed 1, from unknown values. The typical corner
  was not run.
* Violations do not turn outputs unknown. The timed runs do not carry the
  zero-delay memory input check, except ``reset_access``.
