.. ============================================================================
.. bist_netlist.rst
.. Memory BIST on the final netlist and a memory fault
.. ============================================================================

==================================================
Run record: memory BIST on the final netlist
==================================================

1 BIST run of the sign-off
==========================

The chip bench's ``test=bist`` run launches memory BIST over the ring while a
reply is keyed and frames arrive, polls ``STATUS`` until ``bist_done``, reads
``BIST_RESULT`` and ``STATUS``, reads zeros back from the ring memories and
then detects a case after the clear. March C- runs on all ten memories in
parallel, and ``BIST_RESULT`` carries one fail bit per memory in bits 10:0
(index 4 is unused with four taps), so a value of 0 is a pass of every
memory.

The gate-level check of the sign-off (run 10, recorded in the sign-off run
record of the closing layout) ran it on the final routed netlist, which the
sign-off wrote from the routed DEF without physical cells. That DEF is the
frozen hand-off copy (SHA-256 ``c57c1474...`` in the sign-off report and on
the copy). The hand-off netlist ``racon_top.v`` is the router's own write of
the same layout and holds the same logic cells. It differs only in keeping
the supply pads and dropping the nine antenna diodes. The run passed from the
three random starts and from all ones (``final/test=bist: passes from seed1,
seed2, seed3, ones``), and the four logs are identical apart from the wall
time. The excerpt below is from the start of seed 1.

.. code-block:: text

   BENCH test=bist core_clk 7.1428 ns adc_clk 10.0 ns ring_clk 50.0 ns
   CHECK bist.busy                          ok   seen 420.0 ns after the launch
   CHECK bist.reply_ended                   ok   T/R fell 9.8 cycles after the launch
   CHECK bist.key_off                       ok   key, PA and T/R low
   CHECK bist.request_waits                 ok   14
   CHECK bist.end                           ok   hold-off shown in 3 reads early in the clear
   CHECK bist.done_clear                    ok   a
   CHECK bist.duration                      ok   bist_done 2646 core cycles after the launch
   CHECK bist.result                        ok   0
   CHECK bist.status                        ok   a
   CHECK bist.request_after                 ok   0
   CHECK bist.zero[0][00]                   ok   0
   ...
   CHECK bist.after.descriptor[0]           ok   0100001bce9ac55f (seq 1 onset 27 ...)
   CHECK bist.sticky                        ok   0
   BENCH test=bist 31 checks at 679128.7 ns
   BENCH PASS

The starts are listed in the next table. Each start fills every flip-flop,
memory word and uninitialised bench variable.

=========  ===============================================  ============  ======
Start      Simulator arguments                              BIST_RESULT   Result
=========  ===============================================  ============  ======
seed 1     ``+verilator+rand+reset+2 +verilator+seed+1``    0x00000000    PASS
seed 2     ``+verilator+rand+reset+2 +verilator+seed+2``    0x00000000    PASS
seed 3     ``+verilator+rand+reset+2 +verilator+seed+3``    0x00000000    PASS
all ones   ``+verilator+rand+reset+1``                      0x00000000    PASS
=========  ===============================================  ============  ======

``STATUS`` read 0x0A after the test (``holdoff`` and ``bist_done``), and
``bist_done`` rose 2,646 core cycles after the launch, as in the RTL.

The run carried no delays. The sign-off's gate-level check builds the bench
with Verilator, which has no SDF annotation and ignores specify blocks, and
its documentation states that the cells come from Liberty with no delay. Its
build took the standard cells as logic from their Liberty functions, and the
memory models with ``FUNCTIONAL`` defined, which drops their specify blocks
(``-DFUNCTIONAL -DUNIT_DELAY=``). The run is therefore zero-delay. It shows
the logic function of the routed netlist, not its timing. The slow corner's delays are covered by the
sign-off's static timing of the ``bist`` mode, not by this run.

2 Memory fault run
==================

No earlier chip bench run made BIST report a failure. ``tb/bist_memory_fault.sv``
adds one. It forces bit 5 of one memory's read data pins to 1 while the word
at the address given by ``+memory_fault=ADDRESS`` (hex) is on them, and
``+fault_memory`` chooses the memory:

============  ========================================  =====  ============
Memory        Macro model and port                      Index  Plusarg
============  ========================================  =====  ============
``code_ram``  256 x 16, port A (holds ``code_ram``      10     default
              alone)
``dl_ram_0``  two-port 256 x 32, port B (read port),    0      ``dl_ram_0``
              armed only in the ``dl_ram[0]`` instance
============  ========================================  =====  ============

The force is applied and released at the falling edge of the port clock
after each read, away from the rising edge at which the collar samples.
Because it acts on the model's pins, the same bind runs on the RTL and on any
netlist, where the macro instances keep their names. It is listed in
``tb/bench.f`` only, like the enable check, because the sign-off's bench
rules refuse a bind. It is inert without ``+memory_fault``.

The bench's ``test=bistfault`` run brings the chip up, launches BIST, waits for
``bist_done`` and reads ``BIST_RESULT`` and ``STATUS``. It expects the value
below for the chosen memory and the address of ``+memory_fault`` (0x5A if
none is given), and an unknown memory name fails the run. The run is not in
the sign-off's list of runs.

=============  =======  ============  ============
Field          Bits     ``code_ram``  ``dl_ram_0``
=============  =======  ============  ============
Fail bits      10:0     0x400         0x001
First memory   15:12    10            0
Address        23:16    address       address
Any fail       24       1             1
=============  =======  ============  ============

``make bist-fault`` runs ``scripts/bist_fault.sh`` on the RTL with the bench
runner and on a netlist (``BIST_FAULT_NETLIST``, by default the flow's final
netlist). For the netlist the script turns the standard cells into logic from
the typical Liberty with Yosys, keeps the clock gate and clock mux cells on
the bench's models, and builds the bench with Verilator as the sign-off does.
Each build runs each memory's fault at 0x5A, which must pass, and once
without it, which must fail. The netlist also runs both faults from every
start, the ``code_ram`` fault at a second word, and the plain ``test=bist``
run.

3 Results
=========

``make bist-fault``, with ``BIST_FAULT_NETLIST`` set to the hand-off copy of
the final netlist, ended ``bist-fault: PASS``. Every run is zero-delay, for the reasons
given in section 1. The table lists the runs, with ``BIST_RESULT`` as read
over the ring. The ``dl_ram_0`` rows were added later, when the whole script
was run again on the flow's final ``racon_top.v`` and the ``code_ram`` rows
gave the same values.

================================  =========  ==========================  ============  ======
Run                               Design     Start                       BIST_RESULT   Result
================================  =========  ==========================  ============  ======
fault at 0x5A                     RTL        bench runner                0x015AA400    PASS
no fault                          RTL        bench runner                0x00000000    FAIL
``dl_ram_0`` fault at 0x5A        RTL        bench runner                0x015A0001    PASS
``dl_ram_0``, no fault            RTL        bench runner                0x00000000    FAIL
``test=bist``, no fault           RTL        bench runner                0x00000000    PASS
fault at 0x5A                     netlist    seed 1, 2, 3 and all ones   0x015AA400    PASS
``dl_ram_0`` fault at 0x5A        netlist    seed 1, 2, 3 and all ones   0x015A0001    PASS
fault at 0xC3                     netlist    seed 2                      0x01C3A400    PASS
``test=bist``, no fault           netlist    seed 1                      0x00000000    PASS
no fault                          netlist    seed 1                      0x00000000    FAIL
``dl_ram_0``, no fault            netlist    seed 1                      0x00000000    FAIL
================================  =========  ==========================  ============  ======

Every run without the fault failed as it must, which shows that the
``bistfault`` run checks the reported failure and not only the end of the
test. The ``code_ram`` netlist log with the fault reads:

.. code-block:: text

   MEMORY-FAULT racon_tb.dut.u_core.code_ram.g_macro.u_macro.u_bist_memory_fault:
     read data bit 5 stuck at 1 at address 5a
   CHECK bistfault.busy                     ok   seen 420.0 ns after the launch
   CHECK bistfault.end                      ok   hold-off shown in 3 reads early in the clear
   CHECK bistfault.duration                 ok   bist_done 2646 core cycles after the launch
   BISTFAULT BIST_RESULT 015aa400: fail bits 400, first memory 10, address 5a, any fail 1
   CHECK bistfault.result                   ok   15aa400
   CHECK bistfault.status                   ok   a
   BENCH test=bistfault 8 checks at 29788.7 ns
   BENCH PASS

and without it:

.. code-block:: text

   BISTFAULT BIST_RESULT 00000000: fail bits 000, first memory 0, address 00, any fail 0
   BENCH FAIL bistfault.result: expected 15aa400 actual 0 at 28948.7 ns

The ``dl_ram_0`` fault is armed in one instance of the two-port macro only:

.. code-block:: text

   MEMORY-FAULT racon_tb.dut.u_core.dl_ram[0].u_sram.u_macro.u_bist_memory_fault_b:
     port B read data bit 5 stuck at 1 at address 5a
   BISTFAULT BIST_RESULT 015a0001: fail bits 001, first memory 0, address 5a, any fail 1
   CHECK bistfault.result                   ok   15a0001
   BENCH PASS

The ``test=bist`` run on the own netlist build passed with the present bench,
which has 35 checks against the 31 of the bench that the sign-off ran. It is
the first gate-level run of the chip bench to carry the memory BIST enable
check through BIST: the check counted 16 ports bound and armed, 544 enable
changes and none beside an access. Each ``bistfault`` run counted 32 changes
and none beside an access. The netlist build took about five minutes and each
fault run under a second. In the later run the netlist counts depended on
the start. ``test=bist`` from seed 1 counted 548 changes, and each
``bistfault`` run 32 from all ones, 36 from seed 1 and 64 from seeds 2 and
3, the same for both memories and none beside an access. The RTL runs
counted 32. A random start gives every variable a value in turn, so a bind
added to the bench moves the start values. On the sign-off's mutated design
the bench from before and after the ``dl_ram_0`` fault gave 32 and 36
changes from seed 1 with the same ``BIST_RESULT``, and the netlist counts
are taken to differ for the same reason.

The bench with the new run added still passes the sign-off's own bench
(``signoff run --only design,bench``: 14 and 17 items passed), with the
figures unchanged (retune latency 99.4 core cycles, 50 MS/s). With the
``dl_ram_0`` choice added to ``test_bistfault`` the bench group passed again
on 3 jobs:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 252 s
   figures: bench_retune_latency_cycles=99.4 bench_virus_start_ns=5.9484e+05 bench_throughput_msps=50

4 Open
======

No run with cell delays was made. A timed gate-level run would need a
simulator that takes SDF and the kit's cell models with specify blocks, and
an SDF written from the slow corner's extraction. Only two faults were run,
each one bit of one word stuck at 1, in ``code_ram`` or in ``dl_ram_0``,
never both at once. The team simulator was tried on the
RTL fault run and failed both ways on the RTL assertions that already fail
the chip bench under it from 4.6 ns to 0.2 us, before the first reset
(``bin_detector``, ``sram_2p``, ``descriptor_log``, ``reply_keyer``,
``synth_port``). The run record of the chip bench in four-state simulation
gives their cause and the fix in the bench. With the fault it still
read ``BIST_RESULT`` 0x015AA400, but as those runs fail whatever happens,
every judged run here is Verilator's. The existing ``test=bist`` run was repeated
on the own netlist build from seed 1 only.

5 Release 1.2
=============

The memory fault runs were made again on release 1.2: the patched RTL and
bench of ``make eco12-sources`` (the released sources with the 1.1 and 1.2
patches) and the netlist of the trial build of the 1.2 layout (DEF SHA-256
``023d1e44...``, ``racon_top.v`` ``a747b424...``). The bench now binds the
memory input check of release 1.2 as well. The command was:

.. code-block:: text

   make bist-fault BIST_FAULT_NETLIST=build/eco_1_2/final/racon_top.v \
     BIST_FAULT_SOURCES=build/eco_1_2/src BIST_FAULT_OUT=build/checks/bist_fault_1_2 JOBS=2

``BIST_FAULT_SOURCES`` names the folder that holds the patched ``rtl/`` and
``tb/``, and ``scripts/bist_fault.sh`` writes its bench lists from it with
whole paths, so that the case files are still read from the project root.
Without it the script runs the released sources as before. The target ended
``bist-fault: PASS``, with the results below. Every run is zero-delay, as in
section 1.

================================  =========  ==========================  ============  ======
Run                               Design     Start                       BIST_RESULT   Result
================================  =========  ==========================  ============  ======
fault at 0x5A                     RTL        bench runner                0x015AA400    PASS
no fault                          RTL        bench runner                0x00000000    FAIL
``dl_ram_0`` fault at 0x5A        RTL        bench runner                0x015A0001    PASS
``dl_ram_0``, no fault            RTL        bench runner                0x00000000    FAIL
fault at 0x5A                     netlist    seed 1, 2, 3 and all ones   0x015AA400    PASS
``dl_ram_0`` fault at 0x5A        netlist    seed 1, 2, 3 and all ones   0x015A0001    PASS
fault at 0xC3                     netlist    seed 2                      0x01C3A400    PASS
``test=bist``, no fault           netlist    seed 1                      0x00000000    PASS
no fault                          netlist    seed 1                      0x00000000    FAIL
``dl_ram_0``, no fault            netlist    seed 1                      0x00000000    FAIL
================================  =========  ==========================  ============  ======

The values are those of release 1.0, and each run without its fault failed
as it must. The fault runs pass 10 checks, two more than in release 1.0, as
the bench now also asks that the input check is bound to all 16 ports and
saw no input move between clock edges before an access. The counts of the
netlist runs were:

===========================  ==============  ===============  ==============
Run                          Enable changes  Memory accesses  Inputs between
                             (beside one)                     edges
===========================  ==============  ===============  ==============
``test=bist``, seed 1        544 (0)         463,971          0
Fault at 0x5A, seed 1        32 (0)          26,917           0
Fault at 0x5A, seed 2        32 (0)          26,945           0
Fault at 0x5A, seed 3        32 (0)          26,941           0
Fault at 0x5A, all ones      32 (0)          26,892           0
===========================  ==============  ===============  ==============

The ``test=bist`` run passed 37 checks at 1,041.3 us with ``bist_done``
2,646 core cycles after the launch and ``BIST_RESULT`` 0. The RTL build took
17 minutes and the netlist build 23 minutes with two jobs, beside other
builds on the machine.

Two points were not covered. The runs carry no delays (the timed BIST runs
are in the run record of the timed gate-level runs of release 1.2), and the
core reset during BIST is covered by the ``reset_access`` run there, not
here.
