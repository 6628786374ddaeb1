.. ============================================================================
.. gate_delay.rst
.. Timed gate-level runs of the final netlist
.. ============================================================================

================================================
Run record: timed gate-level runs of release 1.0
================================================

1 Runs
======

The final netlist of release 1.0 (``racon_top.v``, SHA-256
``89fb2b8b...``, the router's write of the final DEF ``c57c1474...``) was
simulated with the delays of its own layout at the slow and fast corners.
Every earlier gate-level run of the chip was zero-delay. The runs below take
the cell and interconnect delays from SDF written from the sign-off's
extraction, and the timing checks from the kit's cell and memory models.

=============  ============================================  ==========================================
Run            Bench and plusargs                            What it exercises
=============  ============================================  ==========================================
``latency``    chip bench, ``+test=latency``                 Power-up, a case to a retune and a reply
``resets``     chip bench, ``+test=resets``                  Power-up, core reset alone, ring reset
                                                             alone and both together, each 250 ns
                                                             low, then 72 reset pulses against memory
                                                             requests
``bist``       chip bench, ``+test=bist``                    BIST of all ten memories at the 140 MHz
                                                             core clock, launched and read back over
                                                             the ring, and 16 more launches for the
                                                             busy-to-done handover
``scan``       scan shift bench, ``+captures=1 +unload``     Shift of all four chains at 50 ns, one
                                                             capture, and the capture shifted out
=============  ============================================  ==========================================

The chip bench runs take ``+timed +ring_specified +reset_min
+period_ns=7.1428`` as well (section 6). Each run was made at both corners,
one thread each, with seed 1. The commands are ``make sdf`` and ``make
gate-delay`` (or ``make gate-delay-latency`` and the like for one run at
both corners), with the release's files named as follows:

.. code-block:: text

   make sdf gate-delay GATE_DELAY_FINAL=/var/cache/racon-release2/flow/final \
     GATE_DELAY_PARASITICS=/var/cache/racon-release2/signoff/racon/parasitics

The recorded runs were made by the per-run targets, two make calls at a
time, each with ``TIMED_SIM_THREADS=1``. The simulator and its command line
are given in the page on the team tools (section 8). Neither target is part
of CI or of ``make signoff``.

2 SDF
=====

``scripts/write_sdf.tcl`` runs in OpenROAD once for each corner. It reads
the LEFs of the layout, the corner's Liberty of the cells, pads and memories
(``SLOW_LIBS`` or ``FAST_LIBS``) and of the bond pad, the final DEF, the
board environment of ``constraints/racon_common.sdc`` (10 pF on every
output, 0.5 ns input transition) and the sign-off's SPEF of the corner, and
writes the SDF with ``write_sdf``. No mode is read, because case analysis
would leave the arcs that it holds out of the file. The SPEF files are the
sign-off's ``slow_1p08V_125C.spef`` (``eed23105...``, capacitance unit
1.12 pF) and ``fast_1p32V_m40C.spef`` (``5dac0e3a...``, 0.88 pF).

Every net with a load was annotated from the SPEF (``Found 0 partially
unannotated drivers``). The 242 drivers without parasitics are listed
below. None of them drives a routed wire: the port nets end at the pads,
and the other drivers have no load.

=====  ==============================================================
Count  Driver
=====  ==============================================================
27     Input ports, joined to their pads by the bond wire
22     Pad pins of the output pads, joined to the output ports
192    ``A_DOUT`` of the six two-port memories, whose port A only writes
1      ``rebuffer12148``, a buffer whose output has no load
=====  ==============================================================

``scripts/sdf_memories.py`` then matches the memories' entries to the kit's
models, as section 3 explains. The two files hold 48,173 cells, 172,597
paths, 127,002 interconnect entries and 165,800 (slow) or 165,808 (fast)
timing checks. ``make sdf`` took 36 s for both corners.

3 Annotation and models
=======================

3.1 Models
----------

The timed runs use the kit's models with their specify blocks, listed in
``tb/gate_delay.f``:

===========================  ======================================================
Model                        Timing
===========================  ======================================================
``sg13g2_stdcell.v``         Paths and checks in each of its 84 cells;
                             the flip-flops' checks drive a notifier and delayed
                             copies of their inputs, for negative limits
``RM_IHPSG13_*`` (kit)       Without ``FUNCTIONAL``: clock-to-output paths of each
                             port and setup, hold and width checks conditioned on
                             the port's enable
``sg13g2_io.v`` (kit)        One path in each signal pad (``pad`` to ``p2c``,
                             ``c2p`` to ``pad``) with zero delay and no check
===========================  ======================================================

The bench's own pad models (``tb/unit/sg13g2_io_pads.sv``) have no specify
block, so an SDF could give them no delay, and the pads would have been
zero-delay in a timed run. The timed runs use the kit's pad models instead,
whose path takes the Liberty delay of the pad, for example 8.6 ns from
``c2p`` to ``pad`` of ``ring_dout`` (4 mA into 10 pF) and 4.3 ns of
``synth_clk`` (16 mA) at the slow corner, 3.7 ns and 1.8 ns at the fast one.
The pads have no timing check. The memories' ``FUNCTIONAL`` models, which
the zero-delay runs use, have no specify block at all.

Two mismatches between the SDF and the kit's memory models were found in
the first annotation and are mended in the SDF:

* The writer puts the Liberty condition on both events of a memory check,
  and names the byte mask's condition ``A_RW_ACCESS`` where the model has
  ``A_W_ACCESS``. The model conditions the clock alone, so no SDF condition
  matched, and 10,215 of the memories' 10,375 checks stayed at the model's
  1 ns. The conditions are dropped from the SDF. A check without a condition
  annotates every check of its two pins, and the model's own condition then
  still decides when the check is made.
* The Liberty has no arc from a memory's BIST clock to its read data, so
  the model's 1 ns default stood for every BIST read (16 paths in the ten
  memories). The BIST port reads through the same output, and its clock
  comes from the same tree, so the BIST clock takes the read clock's
  clock-to-output values (560 paths added). At-speed BIST reads would
  otherwise have been 4 ns early.

3.2 Annotation
--------------

Every run checks the simulator's annotation summary and fails on any entry
left unapplied for another reason than those in the next table. The
figures are the same in every run of a corner.

==========================  ====================  ====================  ==============================
Entry                       Slow                  Fast                  Not applied
==========================  ====================  ====================  ==============================
Cells (instances)           48,173 of 48,173      48,173 of 48,173      none
Standard cells              48,113                48,113                none
Memories                    10                    10                    none
Signal pads                 49                    49                    none
Top level (interconnect)    1                     1                     none
Paths (IOPATH)              172,597 of 172,597    172,597 of 172,597    none
Timing checks               165,800 of 165,800    165,808 of 165,808    none
Interconnect                126,922 of 127,002    126,922 of 127,002    49 to bond pads, 9 to antenna
                                                                        diodes, 22 into output ports
Paths left at the default   0                     0
==========================  ====================  ====================  ==============================

The bond pads and antenna diodes are in the DEF and not in the netlist,
which keeps neither. The 22 wires from the output pads' ``pad`` pins into
the output ports are all 0.0000 ns. The supply pads, tie cells and the
physical cells have no arc and no entry. The simulator's negative-limit
solver reported 10 infeasible pairs at the slow corner, one in each memory
when the memories were annotated one file at a time, and none at the fast
one. They were not traced further.

4 Results
=========

The latency, BIST and scan runs pass at both corners. The reset run passes
the bench at both corners and fails on a listed miss of the design, a
memory access at a core reset (section 5.1). The table below lists every
run. Wall times are for one thread, with the other thread of the session
busy with another run. The scan run's time is
that of the timed run alone; its zero-delay reference took about 3 min more.

=========  ======  ==============  ======  ========  ========  ======
Run        Corner  Simulated (us)  Checks  Wall (s)  Messages  Result
=========  ======  ==============  ======  ========  ========  ======
latency    slow    242.0           12      39        712       PASS
latency    fast    242.0           12      37        18        PASS
resets     slow    3,556.6         108     3,401     5,863     FAIL
resets     fast    3,556.6         108     3,277     1,828     FAIL
bist       slow    858.9           28      109       783       PASS
bist       fast    858.9           28      93        47        PASS
scan       slow    4,281 cycles    4       135       0         PASS
scan       fast    4,281 cycles    4       117       0         PASS
=========  ======  ==============  ======  ========  ========  ======

The figures of the runs are compared below with the zero-delay runs of the
same bench. The four-state RTL run used the same plusargs; the sign-off's
figure comes from its Verilator bench at the fast ring period.

=======================================  ==========  ==========  ===============  ===============
Figure                                   Slow        Fast        RTL, same bench  Sign-off (RTL)
=======================================  ==========  ==========  ===============  ===============
Retune latency (core cycles, max 160)    99.6        98.9        98.4             99.4
``BIST_RESULT``, 17 launches             0           0           0                0
``bist_done`` after the launch (cycles)  2,646       2,646       2,646            2,646
BIST enable changes, beside an access    544, 0      544, 0      --               --
Scan chains, bits compared, mismatches   8,689, 0    8,689, 0    --               --
=======================================  ==========  ==========  ===============  ===============

Against the RTL run of the same bench, the retune latency grows by 1.2 core
cycles (8.6 ns) at the slow corner and by 0.5 (3.6 ns) at the fast one. It
ends at the ``synth_clk`` pin, behind the half-rate clock tree and the
``synth_clk`` pad (4.3 and 1.8 ns), which account for most of that growth. Every BIST launch reported all
ten memories good, BIST took the same number of core cycles as in the RTL,
and the enable check saw no access beside an enable change.

The latency run at the slow corner, from its log:

.. code-block:: text

   gate-delay latency/slow: SDF build/gate_delay/sdf/racon_top_slow.sdf
     cells in the SDF: 10 memories, 49 pads, 48113 standard cells, 1 top
     annotated: cells 48173/48173 paths 172597/172597 interconnect 127002/126922 unresolved 58
       checks 165800/165800 parse_errors 0 skipped 0 clamped 0 partial 0 default_paths 0 infeasible 10
     interconnect not applied: 9 to antenna diodes, 49 to bond pads, 22 to output ports
   CHECK latency.retune[0]                  ok   tune frame 32 bin 21 frac 4 word 55f after 99.6 cycles
   CHECK latency.retune[1]                  ok   reload frame 41 bin 20 frac 4 word 5dc after 136.3 cycles
   CHECK latency.descriptor[0]              ok   00000021e08a45dc (seq 0 onset 33 tuned 1 pk 48 width 8 bin 20 frac 4 word 5dc)
   FIGURE retune_latency_cycles 99.6
   CHECK latency.reply                      ok   3 code elements keyed, then key, PA and T/R fell in order
   BENCH test=latency 12 checks at 242028.7 ns
   BENCH PASS
   timing-check messages: 712 (power-up 551, reset-assertion 115, scan-data 1, synchronizer 45)
   gate-delay latency/slow: PASS

The BIST run at the fast corner:

.. code-block:: text

   CHECK bist.busy                          ok   seen 2100.0 ns after the launch
   CHECK bist.request_waits                 ok   14
   CHECK bist.duration                      ok   bist_done 2646 core cycles after the launch
   CHECK bist.result                        ok   0
   CHECK bist.status                        ok   a
   CHECK bist.handover.result               ok   0
   CHECK bist.handover                      ok   16 launches, 142 STATUS reads, busy or done in each
   BIST-ENABLE 16 ports bound, 16 armed, 544 enable changes, 0 beside an access
   BENCH test=bist 28 checks at 858928.7 ns
   BENCH PASS
   timing-check messages: 47 (synchronizer 34, synchronizer/scan-data 13)

The reset run at the slow corner, with the power-up's pulse of both pins,
the core, ring and both pulses of 250 ns in mid-traffic, and the end of the
72 pulses against memory requests:

.. code-block:: text

   RESET-PIN core_rst_n 0 at 201.000 ns
   RESET-PIN ring_rst_n 0 at 201.000 ns
   RESET-PIN ring_rst_n 1 at 451.000 ns
   RESET-PIN core_rst_n 1 at 451.000 ns
   CHECK resets.core.status_in_reset        ok   1
   CHECK resets.core.frame_count            ok   46
   CHECK resets.ring.first_cycle_status     ok   0
   CHECK resets.ring.detection_stopped      ok   0
   CHECK resets.ring.detecting_again        ok   28 descriptors in 5 us
   CHECK resets.both.first_cycle_sticky     ok   0
   CHECK resets.both.cal_kept               ok   5ca41
   CHECK resets.both.coef_kept              ok   f92706177ff1
   CHECK resets.both.detecting              ok   29 descriptors in 5 us
   CHECK resets.sweep_end                   ok   0
   BENCH test=resets 108 checks at 3556628.7 ns
   BENCH PASS
   timing-check messages: 5863 (cleared-memory-reset 6, kept-memory-reset 11, power-up 551,
     reset-assertion 674, scan-data 79, synchronizer 4541, synchronizer/scan-data 1)
   gate-delay resets/slow: FAIL, listed misses: kept-memory-reset 11

The bench passed, and the run fails on the listed miss of section 5.1. At
the fast corner the same 108 checks passed, with 1,828 messages, and the
run fails on the same miss (``kept-memory-reset 2``). The reset run took 57
and 55 min, the longest of the runs.

The scan run holds ``test_mode`` and ``scan_en`` high and ``core_rst_n``
high, shifts a pattern with 64 extra bits through every chain at 50 ns,
takes one capture and shifts the captured state out. The timed capture is
held against a zero-delay run of the same patterns and against the other
corner:

.. code-block:: text

   SCAN-SHIFT chain 0: 2109 flops, not inverting, 2173 bits compared, 0 mismatches
   SCAN-SHIFT chain 1: 2108 flops, not inverting, 2172 bits compared, 0 mismatches
   SCAN-SHIFT chain 2: 2108 flops, not inverting, 2172 bits compared, 0 mismatches
   SCAN-SHIFT chain 3: 2108 flops, not inverting, 2172 bits compared, 0 mismatches
   SCAN-SHIFT PASS 4 chains, 4281 shift cycles at 50 ns
   SCAN-SHIFT capture: 8433 bits unloaded, 0 unknown, 140 differ from the zero-delay run, 140 of them on registers of memory read data
   SCAN-SHIFT capture equals the slow corner's
   timing-check messages: 0 (none)
   gate-delay scan/fast: PASS

The 140 bits that differ from the zero-delay run are all in the 368
registers that take a memory's read data (``rd_data`` and ``rdata``,
directly or through buffers). During the shift the chain flops drive the
memories' enables and addresses at random, so the memories read and write.
In the zero-delay run their inputs change in the same time step as their
clock, and what they read is a race in the model: the zero-delay reference
reported 434,130 timing-check messages on the ten memories, against their
models' own 1 ns limits. Those registers are therefore held against the
other corner, where the capture is equal bit for bit, and every other
register against the zero-delay run. No capture bit was unknown.

5 Timing-check messages
=======================

The runs print every timing check that fails, and every message is read:
``scripts/gate_delay.py`` names the pin that each one belongs to from its
limit in the SDF, and takes it against the class table below. A message
that no row explains fails the run. Where two pins of a flip-flop have the
same limit to the picosecond (``D`` and ``SCD`` at the fast corner), each
of them must be explained. ``scan_en`` and ``test_mode`` are held by the
chip bench from time zero, so after the power-up ``SCE`` is not taken as a
candidate beside another pin. Violations are reported and do not turn a
flip-flop's output unknown, so that one run shows every check that fails.

The windows are: before the first fall of ``core_rst_n``
(``before-reset``), within 10 ns after a fall of either reset pin
(``reset-fall``), after the first fall of ``core_rst_n``
(``after-reset``), and the whole run (``any``). The table is read by the
runner as it stands here. The counts below come from the runs' logs judged
again against the final table (``scripts/gate_delay.py --judge``), since the
table gained its memory classes after the reset runs had started.

.. timing-check classes

====================  ====  =======  =======================================================================  =======  ================  ============  =========
Class                 Runs  Corners  Instances                                                                Pins     Checks            Window        Verdict
====================  ====  =======  =======================================================================  =======  ================  ============  =========
power-up              chip  all      *                                                                        *        *                 before-reset  explained
cleared-memory-reset  chip  all      u_core.dl_ram*.u_macro,u_core.hist_ram.u_macro,u_core.state_ram.u_macro  *        setup,hold        reset-fall    explained
kept-memory-reset     chip  all      u_core.*_ram.g_macro.u_macro                                             *        setup,hold        reset-fall    miss
synchronizer          all   all      u_core.*sync*.stage1$*                                                   D        setup,hold        any           explained
reset-release         chip  all      u_core.u_clocks.u_*_rst_sync.stage*                                      RESET_B  recovery,removal  any           explained
reset-assertion       chip  all      *                                                                        *        setup,hold        reset-fall    explained
scan-data             chip  all      *                                                                        SCD      setup,hold        after-reset   explained
====================  ====  =======  =======================================================================  =======  ================  ============  =========

The cause of each class is given below.

====================  ==========================================================================
Class                 Cause
====================  ==========================================================================
power-up              At time zero the bench drives ``scan_en``, ``test_mode`` and the other
                      inputs from unknown to their values. At the slow corner the 0 on
                      ``scan_en`` passes the pad and the scan enable tree of 8,433 flip-flops
                      in about 6 ns and reaches ``SCE`` within the setup window of the first
                      core edge (6.2 to 6.6 ns). The design has no defined state before its
                      first reset, and nothing is judged there.
cleared-memory-reset  At the first core edge after a core reset falls, an address, data or
                      mask pin of a delay-line, history or state memory changes inside its
                      setup window while the port is enabled (section 5.1). The word written
                      at that edge is undefined. The core clears these memories after the
                      release (section 6.4 of the interface specification), so nothing reads
                      it.
kept-memory-reset     The same at ``coef_ram``, which keeps its contents through a reset
                      (section 3.2 of the interface specification). Listed as a miss of the
                      design (section 5.1). The run fails on it.
reset-assertion       A reset pin is asserted asynchronously. In the first core edge after it,
                      registers and clock gates whose inputs follow the reset (``D``, ``SCD``
                      of the next flop in a chain, ``GATE``) see them change inside their setup
                      window (for example 206.2 to 208.7 ns after the power-up's fall at
                      201.0 ns). The domain stays in reset for at least 250 ns, the registers
                      with a reset are cleared whatever they took, and every check of the
                      bench after the release passed.
synchronizer          First stage of a two-stage synchronizer, whose data come from another
                      clock domain (the ring and capture handshakes, the Gray pointers of the
                      capture FIFO, the lock input). Its setup and hold are not met by design;
                      the second stage takes the resolved value a cycle later.
reset-release         The raw reset pin released at a clock edge of a reset synchronizer. No
                      such message was seen in any run.
scan-data             ``SCD`` of a scan flop changes near its clock edge in functional mode.
                      The scan data come from the previous flop of the chain, here through a
                      lockup latch from another clock domain, so they are asynchronous to the
                      flop's clock. The kit's model checks ``SCD`` whatever ``SCE`` is.
                      ``SCE`` is 0 in these runs, and the flop takes ``D``.
====================  ==========================================================================

Every message of every run falls in one of these classes, as counted
below. No hold, recovery, removal or width check failed in any run, and
every memory message came at the first core edge after a core reset fell.

=========  ======  ========  =========  =======  ======  =============  =========  =============  ===========
Run        Corner  Power-up  Reset-     Cleared  Kept    Synchronizer   Scan-data  Synchronizer   Unexplained
                             assertion  memory   memory                            or scan-data
=========  ======  ========  =========  =======  ======  =============  =========  =============  ===========
latency    slow    551       115        0        0       45             1          0              0
latency    fast    0         0          0        0       13             0          5              0
resets     slow    551       671        6        11      4,544          79         1              0
resets     fast    0         221        0        2       1,377          19         209            0
bist       slow    551       115        0        0       116            1          0              0
bist       fast    0         0          0        0       34             0          13             0
scan       slow    0         0          0        0       0              0          0              0
scan       fast    0         0          0        0       0              0          0              0
=========  ======  ========  =========  =======  ======  =============  =========  =============  ===========

The messages by class:

* Power-up (slow corner only): 543 on ``SCE`` of flip-flops and clock
  gates, 7 where ``D`` or ``SCD`` ties with ``SCE`` and 1 on ``GATE`` or
  ``SCE`` of a clock gate, all at the first core edge (6.2 to 6.6 ns),
  short by at most 110 ps. At the fast corner ``scan_en`` settles before
  that edge.
* Reset-assertion: at the power-up's fall of both pins
  at 201.0 ns, 115 setup messages at the first core edge after it (206.2 to
  208.7 ns), on ``D`` of 46 and ``SCD`` of 22 registers, ``GATE`` of 35
  clock gates and 12 where two pins tie, short by at most 108 ps. In the
  reset run the class holds 671 messages at 27 of the 39 falls of
  ``core_rst_n`` at the slow corner, 3.1 to 7.5 ns after the fall, and 221
  at 9 falls at the fast corner, 1.6 to 2.9 ns after it (short by at most
  36 ps). None came at a fall of ``ring_rst_n`` alone.
* Synchronizer: setup on ``D`` of the first stage of the ring bridge's
  synchronizers (status and memory acknowledge, configuration, memory and
  BIST request) and of the Gray pointer synchronizers of the capture FIFO,
  short by at most 108 ps. Their count follows the traffic of the run.
* Scan-data: ``SCD`` of ``u_core.u_synth.synth_word[0]`` alone, short by
  at most 99 ps at the slow corner and 34 ps at the fast one. Its chain enters the half-rate domain from the
  capture domain through ``scan_lockup_3_2092``, a latch clocked by
  ``adc_clk``. Static timing of the ``func`` mode at the slow corner bounds
  that crossing by the set_max_delay of 7.143 ns between the two clocks, met
  by 4.843 ns, and takes no setup relation to ``core_half_clk``, since the
  clocks are asynchronous. ``SCE`` is 0, so the flop takes ``D``.
* Synchronizer or scan-data (all but one at the fast corner): a first
  stage of a synchronizer whose ``D`` and ``SCD`` limits are equal to the
  picosecond (134 ps at the fast corner), so the report cannot tell the two
  apart. Either is explained.

5.1 Memories at a core reset
----------------------------

In the ``resets`` run at the slow corner, 17 messages name a memory, each
at the first core edge after ``core_rst_n`` falls, as listed below. The
limits that broke are negative in the Liberty (the address, data and mask
setups of the kit's memories), and the simulator moved them to zero, so the
report does not tell which of those pins changed. Each message means that
the port's access condition held at that edge, so the memory made an access
while its inputs moved.

=================  ==================================  ============================  ========  ==========
Reset falls (ns)   Bench step                          Memory                        Messages  Short (ps)
=================  ==================================  ============================  ========  ==========
194,328.7          core reset in mid-traffic           ``dl_ram[1]``, ``dl_ram[2]``  3         528 to 646
1,091,499.25       ring write to ``coef_ram``, +7.41   ``coef_ram``                  1         470
1,149,806.1        ring write, +8.55                   ``coef_ram``                  3         32 to 576
1,325,128.7        ring write, +11.00                  ``dl_ram[1]``, ``dl_ram[2]``  3         526 to 644
1,383,635.55       ring write, +12.14                  ``coef_ram``                  2         270, 665
1,442,192.4        ring write, +13.27                  ``coef_ram``                  1         257
1,559,628.7        ring read of ``coef_ram``, -3.00    ``coef_ram``                  1         651
1,681,956.1        ring read, +1.55                    ``coef_ram``                  1         142
1,929,162.95       ring read, +9.69                    ``coef_ram``                  2         284, 416
=================  ==================================  ============================  ========  ==========

The offsets are in ring cycles from the latch edge of the ring's request,
and samples flow throughout, so the filter reads ``coef_ram`` every frame.
The other 30 core reset pulses of the run gave no memory message.

The probable cause lies in the memory wrapper (``sram_1p``). Its enable is
qualified by ``allow``, which is sampled and not reset, so that a reset
removes the enable at a clock edge of the memory. The registers that feed
the functional port, and the ``served`` flag of the ring window, are cleared
asynchronously by the same reset. The address and data multiplexer, whose
select is the functional enable, and the window's issue term
(``win_req & ~served & ~en & allow``) therefore change as the reset spreads
through its tree, about 5.6 ns after the pin falls at the slow corner,
while ``allow`` still passes the enable at the next edge. Where the pin falls
in the last few hundred picoseconds before that edge plus 5.6 ns, the
memory's inputs move inside its setup window. No waveform was taken to
confirm which term moved. Static timing cannot see this: the reset pin is
asynchronous and bounded only by a maximum delay of one core period from the
pin (crossings constraints), with no setup relation to the memory's clock.

The access at that edge is undefined in silicon. For the delay-line
memories this is harmless, since the core clears them after the release.
``coef_ram`` keeps its contents through a reset (section 3.2 of the
interface specification), and a write at that edge can leave a word of
it with wrong data, while a read can return wrong data to the ring. The
bench's trials found the target word old or new and its neighbours and word
0 unchanged in every case, but the simulator reports a violation without
disturbing the model, so those checks cannot show such a corruption. No
``cal_ram``, ``code_ram`` or ``log_ram`` message was seen, as the trials
address ``coef_ram`` alone.

At the fast corner two messages name ``coef_ram``, where the limits tell
the pin: ``A_ADDR`` (tied with ``A_DIN``) 3.3 ns after the fall of
975,035.55 ns (ring write, +5.14), short by 7 ps, and ``A_ADDR`` alone
2.5 ns after the fall of 2,053,942.4 ns (ring read, +13.27), short by
16 ps. The address of ``coef_ram`` therefore moves at an access edge at the
fast corner, and one of its address, data or mask pins at the slow one.

A fix needs the wrapper's address, data and window issue to change only at
a clock edge of the memory after a reset, as its enable does. That is an
RTL change, which the released design does not allow. The case stays a
listed miss: the class ``kept-memory-reset`` explains the messages, and the
run fails on them.

6 Bench changes for timed runs
==============================

The chip bench was written for zero-delay runs, and some of its habits do
not hold with the layout's delays. Each change below is taken only under a
plusarg that the sign-off's runs do not set, so the bench behaves as before
for them.

====================  ============================================================  ===========================
Plusarg               Change                                                        Seen without it
====================  ============================================================  ===========================
``+ring_specified``   The ring runs at its specified 50 ns throughout, in the       ``BENCH FAIL ring frame
                      bench's pinned mode that the ``virus`` run already uses. The  header: expected 010 actual
                      bench loads and reads at 10 ns and samples ``ring_dout`` 5    008 at 1583.7 ns``
                      ns after the rising edge, where the ``ring_dout`` pad alone   (latency, slow)
                      takes 8.6 ns at the slow corner. The constraints give
                      ``ring_dout`` 25 ns at 50 ns.
(pinned ring)         The reset test reads back a ``cal_ram`` word that the pinned  ``resets.both.cal_kept:
                      load wrote, since that load writes only the words that the    expected a55cc actual
                      case uses.                                                    xxxxxxxx`` (both corners)
(pinned ring)         The BIST end check asks for one ``STATUS`` read inside the    ``bist.end: hold-off shown
                      clear, not two. One read (2.1 us) outlasts the clear (1.8     in 1 reads early in the
                      us). The check then rests on the first read that shows        clear`` (both corners)
                      ``bist_done``, which must show the hold-off as well.
(pinned ring)         The detection case after BIST is left out. Its model expects  ``bist.after.log_count:
                      the case's frames where the fast ring places them after the   expected 1 actual 2`` (both
                      clear. The RTL fails it the same way with the pinned ring     corners, and the RTL)
                      (an extra descriptor in bin 4, width 2), so it says nothing
                      about the netlist.
``+reset_min``        The power-up holds both reset pins low for the specified 250  (the power-up held the ring
                      ns and releases them together.                                400 ns and the core 550 ns)
``+timed``            The synthesizer port monitor does not judge the               ``BENCH FAIL synth port:
                      ``synth_clk`` edges of the first two core cycles after a      synth_word changed from 000
                      core reset falls, as the bench's reset watch does not. An     to a41 without a load at
                      edge already under way when both pins fell at 373,938.7 ns    373939.4 ns`` (resets,
                      still carried word 0xA41 0.7 ns later, while the monitor had  slow)
                      taken 0 as the port's value at the pin's fall.
``+unload``           The scan bench shifts the captured state out after the        (the capture was not
                      capture, one line a chain.                                    compared)
====================  ============================================================  ===========================

None of them is a fault of the design. The ring and the reset pulses
were moved to what the interface specification allows (sections 2 and 3.2),
and the monitor to what a synthesizer sees at its pins. ``tb/gate_delay.f``
lists the kit's timed models, the bench and ``tb/gate_delay_events.sv``,
which prints every edge of the reset pins for the windows of section 5.

The RTL passes ``latency``, ``resets`` and ``bist`` with the same plusargs
in the four-state simulator (98.4 core cycles of retune latency, 108 checks
at 3,556.6 us in ``resets``, 28 in ``bist``).
The sign-off's own bench passed with the changed bench (``signoff run
signoff/racon.toml -j 1 --only design,bench``: 14 and 17 items, the bench in
295 s) and gave the same figures (retune latency 99.4 core cycles, virus
start at 594,840 ns, 50 MS/s).
The scan shift check of ``make signoff`` passed with the changed scan bench
on the release's netlist (``make scan-shift``, one thread: ``scan-shift:
PASS, 2109/2108/2108/2108 flops shifted intact with 64 extra bits at 50 ns;
crossed copy fails on chains 1 and 2``).

7 Planted fault
===============

``make gate-delay-fault`` writes a copy of the slow SDF in which the
clock-to-output delay of ``u_core.u_synth.stage_word[0]`` is 7 ns
(``tests/cases/gate_delay/sdf_fault.py``), runs the latency run on it and
passes only when the run fails on a message that names ``synth_word[0]``,
the register that takes that bit on the next edge of the half-rate clock.
The target ended as follows (46 s in all):

.. code-block:: text

   sdf_fault: setup limits of u_core.u_synth.synth_word[0]$_DFF_PN0_ on D set to 7 ns
   gate-delay latency/slow: SDF build/gate_delay/fault/sdf/racon_top_slow.sdf
     BENCH PASS
     timing-check messages: 714 (UNEXPLAINED 2, power-up 551, reset-assertion 115, scan-data 1, synchronizer 45)
       UNEXPLAINED 213283.941 ns u_core.u_synth.synth_word[0]$_DFF_PN0_ sg13g2_sdfrbpq_2 setup on D, limit 7000 ps, short by 807 ps
       UNEXPLAINED 216426.434 ns u_core.u_synth.synth_word[0]$_DFF_PN0_ sg13g2_sdfrbpq_2 setup on D, limit 7000 ps, short by 820 ps
   gate-delay latency/slow: FAIL, 2 timing-check messages that the record does not explain
   gate-delay-fault: the latency run failed on the planted setup limit

The bench itself passed, because violations do not change the simulated
values. The run failed on the two messages alone. The fault was first
planted as a path delay, with the clock-to-output delay of
``u_core.u_synth.stage_word[0]`` raised to 7 ns. The bit then reached
``synth_word[0]`` a whole half-rate cycle late and outside every check
window, and the run failed on the bench's own check with no timing-check
message (``BENCH FAIL latency.retune[0]: tune at frame 32: expected word
55f (bin 21 frac 4) actual 55e``). A path delay moved that far is found by
the bench, and a limit broken by a few picoseconds by the class table; the
target plants the second.

8 Open and not run
==================

* The reset run fails at both corners on the listed miss of section 5.1,
  so ``make gate-delay`` fails as well until the design changes.
* Each run used one start, seed 1, from unknown values. No random
  two-state start was run with delays.
* The typical corner was not run. The slow and fast corners bound it.
* Violations do not turn outputs unknown, so a run shows the function of a
  netlist whose checks all hold. Every message was read and classed
  instead, and none but the listed miss is a miss of the design. Runs in
  which a violation makes the flip-flop's output unknown were not tried.
* The reset-assertion class explains any pin in the 10 ns after a reset pin
  falls, and the power-up class anything before the first reset. A real
  miss inside those windows would be explained with them. Every message in
  them came at the first core edge after a fall, or at the first edges of
  the run.
* The pin of a message is found from its limit. Where limits tie, every
  candidate must be explained, and after the power-up ``SCE`` is not taken
  beside another pin, because the bench holds ``scan_en`` from time zero.
* The ring ran at its specified 50 ns throughout. The bench's 10 ns ring,
  which lies outside the interface, was not run with delays, and the
  detection case after BIST was left out (section 6).
* Of the chip bench's twelve runs only ``latency``, ``resets`` and ``bist``
  ran with delays. The capture interface was driven by the bench's ADC
  model at its own edges, not at a data sheet's timing.
* The scan run held ``core_rst_n`` high and took one capture. The 368
  registers of memory read data in the capture were held against the
  other corner only, not against the zero-delay run.
* The pad models check no timing. The pad delays of the Liberty reach the
  pins through the kit's pad models, which the zero-delay runs do not use.
* The timed targets are not part of CI or of ``make signoff``. They read the
  release's files by their path under ``/var/cache/racon-release2`` when
  named on the command line, as in section 1.
