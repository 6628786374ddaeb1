.. ============================================================================
.. mutant_tests.rst
.. Tests for the mutants that survived the bench
.. ============================================================================

=======================================
Run record: tests for surviving mutants
=======================================

1 Survivors
===========

The whole sign-off of the closing layout caught 27 of 30 mutants of the whole
draw and 16 of 20 of the control draw. The seven survivors are listed below.
Each was answered with a better test where the specification gives a
behaviour at the pins that the mutant changes. Where no input sequence at the
pins can show the mutant, the reason is given in section 3, and the design was
left as it is.

====  =======  ================================  ==========================================  ===================
No.   Draw     Place                             Change                                      Outcome
====  =======  ================================  ==========================================  ===================
4     all      ``racon_core.sv:714``             ``clear_busy`` stuck at 0 in the bridge's   No visible change
                                                 ``holdoff``
8     all      ``fft_stage.sv:73``               ``stored_valid[2]`` inverted in the         No visible change
                                                 feedback shift enable of stage 3
10    all      ``bist_collar.sv:116``            ``expect_valid[1]`` of the ``dl_ram_0``     Caught by the
                                                 collar stuck at 0                           ``bistfault`` run
91    control  ``sram_1p.sv:160``                ``macro_write`` stuck at 0 in ``A_REN`` of  No visible change
                                                 ``cal_ram``
96    control  ``bin_detector.sv:618``           ``pass2_ok`` stuck at 1 in ``live``         No visible change
97    control  ``mbist_ctrl.sv:145``             End-of-exit condition inverted in the       Caught by the
                                                 logic of ``busy``                           ``bist`` run
105   control  ``mbist_ctrl.sv:189``             ``any_fail`` stuck at 0                     Caught by the
                                                                                             ``bistfault`` run
====  =======  ================================  ==========================================  ===================

2 New check: BIST busy and done
===============================

``STATUS.bist_busy`` means that the test is running and ``bist_done`` that it
has finished since the last launch or reset. The controller clears ``busy``
and sets ``done`` at the same edge, so from a launch on every STATUS value
shows exactly one of them. Mutant 97 clears ``busy`` at the first cycle of
the exit wait instead of its last, so for 11 core cycles (79 ns) before
``bist_done`` rises STATUS shows neither bit, while the hold is still on.
The ring's copy of the status is renewed about every 100 ns at the fast ring
period, and a STATUS read returns one value every 42 ring cycles, so a single
test end is seen in this window only at some read phases.

Two checks were added to the testbench:

* The end watch of the ``ring`` and ``bist`` runs fails on any read before
  ``bist_done`` that shows no ``bist_busy``.
* The ``bist`` run ends with 16 more launches (``bist.handover``). After each
  launch the back-to-back STATUS reads start 3 ring cycles later than in the
  round before, which moves the reads over the whole 42-cycle read period.
  Each read after ``bist_busy`` was first seen must show one of the two bits,
  and ``BIST_RESULT`` must read 0 at the end.

The checks were run on the sign-off's mutated netlist of the last whole run,
built with this bench, at the sign-off's core period. Without a mutant the
``bist`` run passed. With mutant 97 it failed at the first test end:

.. code-block:: text

   BENCH FAIL bist.end: STATUS 00000012 at 318978.7 ns shows neither bist_busy nor bist_done

A scratch copy of the bench without the end-watch check, which counted the
hits of the new rounds instead of failing, saw the mutant in rounds 0, 13, 14
and 15 of the 16. The ``ring`` run passed with the mutant, since its single
test end falls between the copies. The new rounds add 360 us to the ``bist``
run (1,041 us in all, 2.8 s of wall time). No other run changed, and the
virus and latency runs are as before.

3 Survivors with no visible change
==================================

A scratch monitor, bound into the RTL bench and not kept, counted in all 12
runs the cycles in which each of these mutants could reach anything beyond
its own net. The runs took 1,110,838 core cycles, 46,404 of them in BIST.

=======  ===========================================  ===========  =========
Mutant   Condition counted                            Cycles       Condition
                                                      checked      met
=======  ===========================================  ===========  =========
4        ``clear_busy`` high, detector hold-off low   18,980       0
8        Stage 3 tail used, mutated tail differs      144,158      0
91       ``cal_ram`` data used after a write          1,361        0
96       Pass 2 token without ``pass2_ok`` or kill    142,253      0
10, 105  Any collar reports a fail                    1,110,838    0
=======  ===========================================  ===========  =========

**Mutant 4.** The filter's clear and the detector's clear both start on
``clear_req`` and run for 256 cycles. The detector's hold-off also lasts
while it is not ready and for the 15 frames after the clear, and a BIST hold
ends the filter's clear early while it only pauses the detector's. The
filter's term is therefore always covered by the detector's, and STATUS
cannot differ. The sign-off's proof did not settle it.

**Mutant 8.** The mutated enable differs from the design's in most idle
cycles (944,272), but the delay of stage 3 is refilled by the first half of
each group of eight before the butterfly reads it. The filter sends every
frame as 32 branches in consecutive cycles and stops only on a clear or a
BIST hold, and each stage keeps its output contiguous, so no group of
stage 3 has a gap. In the drain after the last group, bit 1 or bit 3 of
``stored_valid`` is set whenever bit 2 is. A copy of the delay shifted with
the mutated enable held the same tail value as the design at every use.

**Mutant 91.** The mutant raises ``A_REN`` during window writes to
``cal_ram``. In the kit's macro model a write with ``A_REN`` high is a
write-through, which loads the written word into the output register, and
without it the register keeps the last read word. Every user of the read
data (the lookup's three owners and the window readback) takes it exactly
two cycles after its own read, which reloads that register, so the written
word is never taken. This is the case of a macro pin whose effect no output
uses.

**Mutant 96.** ``pass2_ok`` is low during pass 2 only when the frame was
killed at or after its last bin. Every kill source (clear request, clear and
BIST hold) lasts at least 256 cycles once raised, longer than the 32-bin
sequence, so the ``~kill`` term of ``live`` already blocks those tokens. The
27 tokens without ``pass2_ok`` all fell inside a kill.

**Mutants 10 and 105.** Both change only the result of a failing test: the
first removes the read compare of ``dl_ram_0``'s collar, the second clears
bit 24 of ``BIST_RESULT`` and lets the index and address follow the lowest
failing memory to the end instead of keeping the first in time. During the test every macro takes its BIST pins alone and
the functional enables are removed, and the test writes every word before it
reads, so no pin sequence can make a memory fail. The kit's models never
fail, and no collar reported a fail in any run. The sign-off's bench builds
with the kit's models and takes no bind, so its mutation check cannot catch
either. The own bench adds a stuck read data bit on ``code_ram`` or on port
B of ``dl_ram_0``, and its ``bistfault`` run catches mutant 105 with either
fault and mutant 10 with the ``dl_ram_0`` fault on the mutated design
(section 5).

4 Results
=========

The sign-off's groups design, bench, coverage and mutants were run on commit
``e466047`` with four jobs.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 805 s
   PASS  coverage     3 of 3 items passed, 810 s
   PASS  mutants      2 of 2 items passed, 1153 s
   mutants all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 2 set aside)
   figures: bench_retune_latency_cycles=99.4 bench_virus_start_ns=5.9484e+05 bench_throughput_msps=50

The counts before and after the new check are given below.

=========  ======  ========  ========  ========================================
Draw       Bar     Before    After     Survivors after
=========  ======  ========  ========  ========================================
all        26      27 of 30  27 of 30  4, 8, 10
control    14      16 of 20  17 of 20  91, 96, 105
=========  ======  ========  ========  ========================================

Mutant 97 is caught by ``test=bist``. The draw holds the same 54 mutants as
that of the last whole run, and only mutant 97 changed its verdict. The bench figures are unchanged,
coverage is 98.0% of lines and 97.9% of branches, and the RTL runs took
17.0 s in all. ``make bench`` passed all 12 runs in 17.0 s of wall time,
with ``test=bist`` at 1,041.3 us and 2.8 s. The BIST enable check now counts
544 enable changes in that run (17 tests of 32 changes), none beside an
access.

5 Memory fault runs on the mutated design
=========================================

The own bench (``tb/bench.f``, with the memory fault bind and the BIST
enable check) was built with Verilator against the sign-off's mutated design
of the last whole run, read from the mutation check's record: the flat
mutated netlist, the unmutated top and the net list. Standard cells and
macros take the same models as the RTL bench. A mutant is chosen at run time
with ``+signoff_mutant=N``, and N = 150, one past the last mutant, selects
none. ``make bist-fault-mutants`` (``scripts/bist_fault.sh --mutants``,
with ``BIST_FAULT_MUTATED`` naming the mutated netlist) repeats the build and
the runs below, from the random start of seed 1. Each is a single
``bistfault`` run of at most 29.8 us, and the build took 4.7 minutes on
3 threads.

Each fault holds bit 5 of a memory's read data at 1 while the word at 0x5A
is on the macro's outputs. ``+fault_memory`` chooses the memory: ``code_ram``
(port A of its macro, the default) or ``dl_ram_0`` (port B, the read port
of the two-port macro). The ``bistfault`` run then expects the
``BIST_RESULT`` of that memory, 0x015AA400 for ``code_ram`` and 0x015A0001
for ``dl_ram_0``. The results are listed in the next table, and the script
ended ``bist-fault: PASS``.

=======  ============  =====  ============  ================================  =========
Mutant   Memory        Fault  BIST_RESULT   Bench verdict                     Outcome
=======  ============  =====  ============  ================================  =========
none     ``code_ram``  on     0x015AA400    ``BENCH PASS``                    must pass
none     ``code_ram``  off    0x00000000    ``BENCH FAIL bistfault.result``   must fail
none     ``dl_ram_0``  on     0x015A0001    ``BENCH PASS``                    must pass
none     ``dl_ram_0``  off    0x00000000    ``BENCH FAIL bistfault.result``   must fail
105      ``code_ram``  on     0x005AA400    ``BENCH FAIL bistfault.result``   caught
105      ``dl_ram_0``  on     0x005A0001    ``BENCH FAIL bistfault.result``   caught
10       ``dl_ram_0``  on     0x00000000    ``BENCH FAIL bistfault.result``   caught
=======  ============  =====  ============  ================================  =========

A run with the fault off names the memory but leaves out ``+memory_fault``,
so it expects that memory's value and reads 0. Mutant 10 removes the
read compare of the ``dl_ram_0`` collar, so the fault is never reported:

.. code-block:: text

   MEMORY-FAULT racon_tb.dut.u_core.dl_ram[0].u_sram.u_macro.u_bist_memory_fault_b:
     port B read data bit 5 stuck at 1 at address 5a
   BISTFAULT BIST_RESULT 00000000: fail bits 000, first memory 0, address 00, any fail 0
   BENCH FAIL bistfault.result: expected 15a0001 actual 0 at 28948.7 ns

Mutant 105 clears bit 24 with either fault:

.. code-block:: text

   BISTFAULT BIST_RESULT 005aa400: fail bits 400, first memory 10, address 5a, any fail 0
   BENCH FAIL bistfault.result: expected 15aa400 actual 5aa400 at 28948.7 ns

Without a mutant the same build passes all 8 checks with either fault, with
16 enable check ports bound and armed and 36 enable changes, none beside an
access (32 with the bench before the ``dl_ram_0`` fault, see section 6):

.. code-block:: text

   BISTFAULT BIST_RESULT 015a0001: fail bits 001, first memory 0, address 5a, any fail 1
   CHECK bistfault.result                   ok   15a0001
   BENCH test=bistfault 8 checks at 29788.7 ns
   BENCH PASS

The script's verdict was seen to fail once on a planted bad input. A copy
of the script, not kept, expected the mutant 10 run to pass. It reused the
build, gave the same seven results and ended on that run, with exit code 1:

.. code-block:: text

   mutants/10/dl_ram_0/fault          fail  (expected pass)  BIST_RESULT 00000000: ...
       BENCH FAIL bistfault.result: expected 15a0001 actual 0 at 28948.7 ns
   bist-fault: FAIL, mutants/10/dl_ram_0/fault

An earlier scratch bind, not kept, faulted ``dl_ram_0`` and ``code_ram``
together, from all ones. The committed bind takes one memory at a time, so
these runs are not repeated by the script. They show the "first in time"
part of mutant 105.

===================================  ============  ============  ============
Faults                               No mutant     Mutant 10     Mutant 105
===================================  ============  ============  ============
``dl_ram_0`` at 0x5A, code at 0xC3   0x015A0401    0x01C3A400    0x005A0401
``dl_ram_0`` at 0xF0, code at 0x10   0x0110A401    not run       0x00F00401
===================================  ============  ============  ============

In the last row ``code_ram`` fails first in time and ``dl_ram_0`` has the
lower index. The design keeps ``code_ram`` and address 0x10, while mutant
105 reports memory 0 at 0xF0 as well as clearing bit 24.

The sign-off's own mutation check does not run this bench, so its score is
unchanged (section 4): 27 of 30 and 17 of 20, with 10 and 105 still counted
as survivors there. The memory choice changed only ``test_bistfault`` in the
chip bench, and the sign-off's bench group passed 17 of 17 items afterwards,
with the figures of section 4.

6 Left open
===========

Mutants 4, 8, 91 and 96 cannot be shown at the pins. Mutants 10 and 105
are caught only by the own bench, which the sign-off's mutation check does
not run, so both still count as survivors in its score. Only one bit of one
word is faulted, in ``code_ram`` or in ``dl_ram_0``. The other eight
memories and two faults at once have no committed run. The script runs the
mutated design from the start of seed 1 only. From seed 2 the build without a
mutant stops at 19.0 ns, before the first reset, in ``test=bistfault`` and in
``test=bist`` alike, on the BIST enable check of ``dl_ram_0`` port B
(``B_BIST_EN 0 to 1 with an access at the edge after (B_MEN 0, B_BIST_MEN
1)``). The bench from before the ``dl_ram_0`` fault stops there too, so the
fault bind is not the cause, and the final netlist passes from seed 2. The run
record of the memory BIST enable relation (section 7) traces the stop to the
random start values, and the check now arms at the first reset; the mutated
design was not run again from seed 2. Seeds 1 and 3 to
6 passed with 32 to 42 enable changes, and the count moves with the start
and with any change to the bench's variables, which shifts the random
start values. The 11-cycle window of mutant 97 is seen by the ``bist`` run
at the sign-off's period in 4 of 16 new rounds and in the first test end.
At another core period the hit rounds will move.
