.. ============================================================================
.. early_detect_1_2.rst
.. Detection before the memory load, release 1.2
.. ============================================================================

=====================================================================
Run record: detection enabled before the memory load, release 1.2
=====================================================================

1 Runs
======

Release 1.2 ends every reply at its last element or after 140,000 core
cycles of elements, whatever ``code_ram`` holds, and the interface
specification gives ``synth_pa_en`` at most 140,001 core cycles high
(section 6.10). A reply that begins on unloaded memories before the host has
written them therefore ends within 1 ms, and the next interrogation may
retune. The early order of the run record of detection enabled before the
memory load (section 1) was run again on release 1.2 to see whether a
retune now follows.

The design is the patched RTL of ``make eco12-sources`` and the netlist of
the trial build of the 1.2 layout (DEF SHA-256 ``023d1e44...``,
``racon_top.v`` ``a747b424...``), with the patched bench (released bench and
the 1.1 and 1.2 bench patches). The command was:

.. code-block:: text

   make early-detect EARLY_DETECT_NETLIST=build/eco_1_2/final/racon_top.v \
     EARLY_DETECT_SOURCES=build/eco_1_2/src EARLY_DETECT_OUT=build/checks/early_detect_1_2 \
     EARLY_DETECT_BOUND=140001 JOBS=2

``scripts/early_detect.sh`` takes the bench and RTL from
``EARLY_DETECT_SOURCES`` and writes its bench lists with whole paths, so
that the case files are read from the project root as before. The starts
are those of release 1.0: zero and random starts 1 to 8 on the RTL in the
simulator, zero and 1 to 4 on the RTL and on the netlist in Verilator, each
in the early order and with ``+rewrite_control``, and the planted
``cal_ram`` word from zero on the RTL and on the netlist.

``EARLY_DETECT_BOUND`` adds a second verdict to every run. A monitor bound
to the bench measures each reply from the rise of ``synth_pa_en`` to its
fall, in periods of ``core_clk`` as simulated, from the first release of the
core reset on. A reply still open when the run ends counts with its length
so far. The run's bound verdict is ``within`` when no reply passed 140,001
core cycles, and ``unshown`` when the run ended before the memory load. The
script also runs the released RTL from start 2, whose first reply runs
past the end of the run in release 1.0, and that run must come out
``over``. Without ``EARLY_DETECT_BOUND`` and ``EARLY_DETECT_SOURCES`` the
script runs release 1.0 as before.

2 Results on the 1.2 bench
==========================

``make early-detect`` failed. Every run of the 1.2 bench stopped at the
case load:

.. code-block:: text

   rtl/sim/early/zero                       fail  (expected pass)  BENCH FAIL case chip/latency: cannot read tests/cases/chip/latency/writes.txt
   rtl/sim/early/zero/bound                 unshown (expected within)  0 replies, 0 ended, longest 0.0 core cycles, 0 over 0, the run ended before the load
   released/sim/early/2/bound               over   (expected over)  1 replies, 0 ended, longest 197525.8 core cycles, 1 over 140001, one open for 197525.8

The test loads the case by its release 1.0 name, ``chip/latency``. The
release 1.1 bench patch moved the chip cases to ``chip_1_1`` and reads a
``writes.txt`` file from each, which ``tests/cases/chip/latency`` does not
have, and neither bench patch changed this test. The early order can
therefore not be run on the 1.1 or 1.2 bench, and the bound is shown in no
run of it. The runs stay listed as failed, with this cause, until the bench
loads ``{CASES, "latency"}`` as the other tests do. The released run of the
bound came out over it, as it must.

3 Runs on a copy of the bench
=============================

The same target was run on a copy of the 1.2 sources in
``build/checks/early_detect_1_2_fixed_src`` whose test loads the case as the
other tests do. ``tests/cases/chip_1_1/latency`` holds the same
configuration, memory images, samples and expectations as
``tests/cases/chip/latency``, and an empty ``writes.txt``. The copy is not a
bench of the project.

.. code-block:: text

   make early-detect EARLY_DETECT_NETLIST=build/eco_1_2/final/racon_top.v \
     EARLY_DETECT_SOURCES=build/checks/early_detect_1_2_fixed_src \
     EARLY_DETECT_OUT=build/checks/early_detect_1_2_fixed EARLY_DETECT_BOUND=140001 JOBS=2

The table lists every start. "Sticky" marks a run that retuned and failed
only on the last check, ``early_detect.sticky``, and "No retune" a run
whose reply still ran at the case's tone. The longest reply is in core
cycles, and an open reply is one still running when the bench stopped.

========================  =====  =========  =========  =========  ========  ======
Design and simulator      Start  Early      Recovery   Longest    Open      Bound
========================  =====  =========  =========  =========  ========  ======
RTL, simulator two-state  zero   Sticky     Sticky     140,000.0  --        within
RTL, simulator two-state  1      No retune  Sticky     140,000.0  54,627.8  within
RTL, simulator two-state  2      No retune  Sticky     140,000.0  54,627.8  within
RTL, simulator two-state  3      No retune  PASS       128,722.0  68,075.8  within
RTL, simulator two-state  4      No retune  Sticky     140,002.0  54,627.8  over
RTL, simulator two-state  5      No retune  PASS       103,376.0  92,283.8  within
RTL, simulator two-state  6      No retune  Sticky     140,000.0  54,627.8  within
RTL, simulator two-state  7      No retune  Sticky     140,000.0  54,627.8  within
RTL, simulator two-state  8      PASS       PASS       4,866.0    --        within
RTL, Verilator            zero   Sticky     Sticky     140,000.0  --        within
RTL, Verilator            1      No retune  PASS       127,088.0  68,105.8  within
RTL, Verilator            2      No retune  Sticky     140,000.0  54,627.8  within
RTL, Verilator            3      No retune  Sticky     140,002.0  54,627.8  over
RTL, Verilator            4      PASS       PASS       23,234.0   --        within
Netlist, Verilator        zero   Sticky     Sticky     140,000.0  --        within
Netlist, Verilator        1      No retune  PASS       126,802.0  68,105.8  within
Netlist, Verilator        2      No retune  Sticky     140,000.0  54,627.8  within
Netlist, Verilator        3      No retune  Sticky     140,000.0  54,627.8  within
Netlist, Verilator        4      No retune  Sticky     140,000.0  54,627.8  within
========================  =====  =========  =========  =========  ========  ======

Every reply still open at the end had run for less than the bound, and
every reply that ended did so within 140,002 core cycles. The replies of
140,000.0 and 140,002.0 cycles are those cut by the time-out, and two
starts (4 in the simulator, 3 in Verilator, the same reply at 34,871.8 ns)
came out over the bound by one cycle (section 4). The released RTL from
start 2 measured 197,525.8 core cycles at the end of its run, with its first
reply still open.

4 Cause of the misses
=====================

Three failures remain on the copy.

*No retune in the bench's window.* From zero the code is all zeros, so the
first reply runs to the time-out and ends at about 1,038 us, before the load
ends at 1.37 ms, and the case retunes. From most random starts another
interrogation is accepted during the load, once an earlier reply has ended,
and its reply still runs when the case's tone comes at about 1,433 us:

.. code-block:: text

   rtl/sim/early/2        BENCH FAIL early_detect.retune: no load in the case, T/R 1,
                          last risen at 1054706.6 ns at 1445072.3 ns
   rtl/sim/early/2/bound  within (expected within)  2 replies, 1 ended, longest 140000.0 core cycles, 0 over 140001, one open for 54627.8

A reply that rose at 1,054.7 us ends by the time-out at 2,054.7 us at the
latest, after the bench has stopped at 1,445.1 us. The time-out bounds the
reply as specified, and the early order still cannot retune within the
bench's window from these starts. They stay listed as misses of the early
order with this cause, beside their bound verdicts. The host's order of
the interface specification (section 3.3) stays a rule in release 1.2.

*One cycle over at the pin.* The keyer's own ``pa_en`` is high for exactly
140,001 core cycles when the time-out ends a reply, as specified. Printed on
the RTL, from start 4 it rose at 34,857.531 ns and fell at 1,034,744.673 ns,
999,887.142 ns at the simulated period of 7.142 ns. The synthesizer port
takes ``pa_en`` through its output registers on the half-rate clock, so the
pin follows the keyer by two or three core cycles depending on the phase of
that clock. From start 4 the pin rose two cycles after the keyer and fell
three cycles after it:

.. code-block:: text

   rtl/sim/early/4/bound   over   (expected within)  2 replies, 1 ended, longest 140002.0 core cycles,
                           1 over 140001, one open for 54627.8

From zero it rose three cycles after and fell two after, and the pin was
high for 140,000 cycles. ``synth_pa_en`` at the pin can therefore stay high
for 140,002 core cycles, one more than the interface specification states
(section 6.10). The specification should give 140,002 cycles at the pin, or
the port should keep the keyer's length. The two runs stay listed as failed
on the bound with this cause.

*Sticky bit 9.* Where a reply was ended by the time-out, ``STATUS`` bit 9
(``tx_timeout``) is set, as release 1.2 specifies, and the test still
expects no sticky bit:

.. code-block:: text

   rtl/sim/recover/2      BENCH FAIL early_detect.sticky: expected 0 actual 200 at 1484958.7 ns

This is the bench's expectation of release 1.0. With it the recovery fails
from every start whose first reply timed out, although the retune, the
descriptor and the reply before it passed. The bench should expect bit 9
where a reply ran during the load. These runs stay listed as failures of
the bench.

The planted word failed on the retune word on the RTL and on the netlist,
as in release 1.0:

.. code-block:: text

   rtl/sim/planted/zero   BENCH FAIL early_detect.retune[0]: tune at frame 32: expected word 55f
                          (bin 21 frac 4) actual aa0 at 1472372.3 ns

5 Open
======

* The bound of a reply still open when the bench stops is shown only up to
  that time. No run followed it to its end, because the bench stops at its
  first failure.
* The early order was judged on a copy of the bench. On the 1.2 bench it
  cannot run (section 2).
* The netlist and the Verilator runs used starts 1 to 4 only, and no run
  carried cell delays.
* The copy's target took 48 minutes, beside the same target on the 1.2
  bench and a timed run. The Verilator builds of the RTL and of the netlist
  took about 20 minutes each with two jobs, and each run took 1 to 10 s.
