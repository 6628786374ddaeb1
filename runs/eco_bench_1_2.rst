.. ============================================================================
.. eco_bench_1_2.rst
.. Release 1.2 bench runs on the 1.1 and 1.2 RTL
.. ============================================================================

=============================
Run record: release 1.2 bench
=============================

1 Bench change
==============

The release 1.2 bench is ``eco/bench_1_2.patch``, applied after the 1.1
bench patch. It adds the items below and was written from the interface
specification and the reference model, apart from the RTL.

* ``tb/memory_input_check.sv``, bound by module name on every memory model
  (both ports of the two-port memories) in the own chip bench
  (``tb/bench.f``) and in the BIST, ring and core unit benches. A macro
  input (enable, write and read enables, address, data and mask, functional
  and BIST) may change only in the time step of a rising edge of its clock
  pin. An input that changed at any other time fails the check when the
  port's access condition holds at the next rising edge. Each run ends with
  a count of bound ports and changes, and fails if no port was bound.
* ``+test=reset_access``: 13 core resets, each 0.3 or 0.6 of a period after
  a ``core_clk`` edge, while a ``coef_ram`` read, a ``cal_ram`` lookup, a
  ``code_ram`` reply read, a ``log_ram`` descriptor write or a ring window
  write is pending, and two during BIST. After each reset 12 kept words are
  read back over the ring, and the latency case is played again on them.
* The port monitor and the reset watches take the core's entry into reset
  at the third rising edge of ``core_clk`` after the pin falls, and judge
  the outputs from five core periods after it, in zero-delay and timed runs
  alike (interface specification, section 3.2). The unit benches model the
  three-register core reset and connect ``rst_early_n``, and the capture
  unit bench checks entry and release at the third edge.
* Under ``+timed`` the memory-input check keeps its pending flags and judges
  no pins. ``reset_access`` latches each pending flag on the enable's rise,
  so that a one-cycle enable is never missed, and waits up to 4 ms. The
  early-detection test reads the latency case at its 1.1 path and expects
  ``STATUS`` bit 9 after a reply that the time-out ended.
* The chip bench's tests run from four ``initial`` blocks, one a family, so
  that Verilator compiles four processes in parallel (run record of CI
  time, release 1.2).
* Six tests of the reply from the reference model's release 1.2 cases
  (``tests/cases/chip_1_2``): ``random_code`` (random ``code_ram`` words,
  replies ending at the last element, by the time-out in one long element
  and in the third element), ``zero_code`` (the zeros that BIST leaves,
  ``keyer_en`` left set), ``kept_code`` (a core reset alone in service, the
  configuration sent again and the next interrogation answered with the
  kept code), ``code_write`` (``code_ram`` rewritten during two replies,
  which complete), ``tx_limit`` (elements of exactly 8,750 units complete
  without a time-out, one unit more times out after 140,000 cycles) and
  ``limit_groups`` (the 1.1 rule's cases below).

The model's search over the bins found that a frame with a run of the 1.1
rule holds at most 16 runs, one more than the review's count, and 15 with
two or more such runs. ``limit_groups`` has four cases: the tuned bin
closing without qualifying in the frame in which bin 10 closes at the
maximum width, bin 10 closing at the limit while the tuned bin stays open, a
frame of 16 runs at the limit of groups that close (release 1.0 runs) and
one of 16 with a run of the 1.1 rule, and a frame of 15 runs with three
runs of the 1.1 rule.

2 Results
=========

The runs of the merged bench on the 1.2 RTL (Verilator, 8 build threads)
are listed in the table, with the simulated time and wall time of each.

=================  ======  =========  ======
Run                Result  Sim (us)   Wall s
=================  ======  =========  ======
13 runs of 1.1     PASS    --         52
reset_access       PASS    537.1      3.6
random_code        PASS    6,352.5    38.3
zero_code          PASS    2,821.6    17.8
kept_code          PASS    422.6      2.5
code_write         PASS    932.4      5.6
tx_limit           PASS    2,348.9    16.3
limit_groups       PASS    548.3      4.1
=================  ======  =========  ======

On the 1.1 RTL, with the same bench, ``reset_access`` fails on the memory
input check and ``random_code``, ``zero_code`` and ``tx_limit`` fail on the
reply bound; ``kept_code``, ``code_write`` and ``limit_groups`` pass, so the
1.1 rule's cases are no miss of release 1.1. The first failing lines:

.. code-block:: text

   MEMORY-INPUT FAIL racon_tb.dut.u_core.dl_ram[0].u_sram.u_macro: A_ADDR changed at 525043.702 ns,
     between the A_CLK edges at 525041.559 and 525048.701 ns, with an access at the later edge
     (A_MEN 0, A_BIST_EN 1, A_BIST_MEN 1)
   BENCH FAIL random_code.random_code_long.reply[0].bound: synth_pa_en still high 140087 cycles after it rose, limit 140001
   BENCH FAIL zero_code.reply[0].bound: synth_pa_en still high 140087 cycles after it rose, limit 140001
   BENCH FAIL tx_limit.limit_over.reply[0].bound: PA high 140018.0 cycles, limit 140001

On the 1.2 RTL the check saw no pin change between clock edges on any port,
in every chip, core and BIST unit run, in Verilator and in the four-state
simulator. ``kept_code`` and ``code_write`` were each seen to fail once on a
planted bench fault (``+plant_code_word``, ``+plant_no_code_write``), and the
BIST unit bench's ``planted_input`` variant changes one address between
edges, which the check must report (``make eco12-unit-bist``).

``make eco12-bench-check`` runs the new tests on both RTLs and holds each to
its expected outcome (``tests/cases/chip_1_2/bench_check.txt``); with the 1.2
RTL taken for 1.1 as well, it must report the difference.

3 Not checked
=============

* In zero-delay simulation the 1.1 RTL clears a memory's enable in the same
  time step as its address, so the pending access on a kept memory is
  dropped rather than made, and the check fails only on the delay-line
  memories during BIST, whose collar outputs are sampled. The hazard on the
  kept memories is shown by the timed reset runs (run record of the 1.2
  timed gate-level runs), not by the check.
* The check is not bound in the timed netlist bench, where every input moves
  a clock-to-output delay after the edge, nor in the sign-off's bench, whose
  rules refuse a bind. It does not watch the BIST clock pins or ``DLY``.
* After each reset 12 words are read back, not whole memories.
* The sign-off's bench keeps the twelve runs of release 1.1, its limit of
  runs and of 40 seconds together. The 1.2 tests run only in the own bench.
* A ring reset clearing ``tx_timeout`` is not tested, and the ``limit_groups``
  cases were not run on the 1.0 RTL. The ring unit bench leaves the bridge's
  new ``transmit_timeout_pulse`` input unconnected, so ``STATUS`` bit 9 is
  unknown there in four-state simulation.
