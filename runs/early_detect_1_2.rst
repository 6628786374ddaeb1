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

The design is the patched RTL of ``make eco12-sources`` at commit
``bdf7348`` and the netlist of the 1.2 layout with the early memory enables
(DEF SHA-256 ``c5654aad...``, ``racon_top.v`` ``ba529113...``), with the
patched bench of that commit (``eco/bench_1_2.patch`` ``e626b22e...``). The
command was:

.. code-block:: text

   make early-detect EARLY_DETECT_NETLIST=build/eco_1_2/final/racon_top.v \
     EARLY_DETECT_SOURCES=build/eco_1_2/src EARLY_DETECT_OUT=build/checks/early_detect_1_2 \
     EARLY_DETECT_BOUND=140002 JOBS=2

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
so far. The run's bound verdict is ``within`` when no reply passed the bound
of 140,002 core cycles at the pin (interface specification, section 6.10),
and ``unshown`` when the run ended before the memory load. The
script also runs the released RTL from start 2, whose first reply runs
past the end of the run in release 1.0, and that run must come out
``over``. Without ``EARLY_DETECT_BOUND`` and ``EARLY_DETECT_SOURCES`` the
script runs release 1.0 as before.

2 Results
=========

``make early-detect`` ended ``FAIL`` on the retune of the early order alone:

.. code-block:: text

   early-detect: FAIL, no retune in the early order: rtl/sim/early/1 rtl/sim/early/2
   rtl/sim/early/3 rtl/sim/early/4 rtl/sim/early/6 rtl/sim/early/7 rtl/sim/early/8
   rtl/verilator/early/1 rtl/verilator/early/2 rtl/verilator/early/3 netlist/early/1
   netlist/early/2 netlist/early/3; every recovery run passed and the planted word
   was caught; every reply ended within 140002 core cycles

The table lists every start. "No retune" marks a run whose reply still ran
at the case's tone. The longest reply is in core cycles at the pin, and an
open reply is one still running when the bench stopped.

========================  =====  =========  ========  =========  ========  ======
Design and simulator      Start  Early      Recovery  Longest    Open      Bound
========================  =====  =========  ========  =========  ========  ======
RTL, simulator two-state  zero   PASS       PASS      140,002.0  --        within
RTL, simulator two-state  1      No retune  PASS      140,002.0  54,626.8  within
RTL, simulator two-state  2      No retune  PASS      140,002.0  54,626.8  within
RTL, simulator two-state  3      No retune  PASS      140,000.0  54,626.8  within
RTL, simulator two-state  4      No retune  PASS      140,000.0  54,626.8  within
RTL, simulator two-state  5      PASS       PASS      3,810.0    --        within
RTL, simulator two-state  6      No retune  PASS      140,002.0  54,626.8  within
RTL, simulator two-state  7      No retune  PASS      140,002.0  54,626.8  within
RTL, simulator two-state  8      No retune  PASS      78,162.0   35,798.8  within
RTL, Verilator            zero   PASS       PASS      140,002.0  --        within
RTL, Verilator            1      No retune  PASS      127,074.0  68,104.8  within
RTL, Verilator            2      No retune  PASS      140,000.0  54,626.8  within
RTL, Verilator            3      No retune  PASS      140,000.0  54,626.8  within
RTL, Verilator            4      PASS       PASS      23,218.0   --        within
Netlist, Verilator        zero   PASS       PASS      140,002.0  --        within
Netlist, Verilator        1      No retune  PASS      127,138.0  68,104.8  within
Netlist, Verilator        2      No retune  PASS      140,002.0  54,626.8  within
Netlist, Verilator        3      No retune  PASS      140,002.0  54,626.8  within
Netlist, Verilator        4      PASS       PASS      23,234.0   --        within
========================  =====  =========  ========  =========  ========  ======

Every reply that ended did so within 140,002 core cycles at the pin, and
every reply still open at the end had run for less. The replies of 140,000
and 140,002 cycles are those that the time-out ended: the keyer holds
``pa_en`` for 140,001 cycles, and the synthesizer port registers it on the
half-rate clock, so the pin shows an even number of cycles. Where a reply
timed out, the runs that passed read ``STATUS`` 0x200 (``tx_timeout``) and
cleared it. The released RTL from start 2 measured 197,525.8 core cycles at
the end of its run, with its first reply still open, and came out ``over``,
as it must. The planted ``cal_ram`` word failed on the retune word on the
RTL and on the netlist, as in release 1.0:

.. code-block:: text

   rtl/sim/planted/zero   BENCH FAIL early_detect.retune[0]: tune at frame 32: expected word 55f
                          (bin 21 frac 4) actual aa0 at 1472372.3 ns

3 Cause of the misses
=====================

From zero the code is all zeros, so the first reply runs to the time-out
and ends at about 1,038 us, before the load ends at 1.37 ms, and the case
retunes. From most random starts another interrogation is accepted during
the load, once an earlier reply has ended, and its reply still runs when
the case's tone comes at about 1,433 us:

.. code-block:: text

   rtl/sim/early/2        BENCH FAIL early_detect.retune: no load in the case, T/R 1,
                          last risen at 1054713.7 ns at 1445072.3 ns
   rtl/sim/early/2/bound  within (expected within)  2 replies, 1 ended, longest 140002.0
                          core cycles, 0 over 140002, one open for 54626.8

A reply that rose at 1,054.7 us ends by the time-out at 2,054.7 us at the
latest, after the bench has stopped at 1,445.1 us. The time-out bounds the
reply as specified, and the early order still cannot retune within the
bench's window from these starts. The 13 runs stay in as listed misses of
the early order with this cause, beside their bound verdicts, and the
recovery of the integration notes passes from every start. The host's order
of the interface specification (section 3.3) stays a rule in release 1.2.

4 Open
======

* The bound of a reply still open when the bench stops is shown only up to
  that time. No run followed it to its end, because the bench stops at its
  first failure.
* The early order's 13 misses above.
* The first 1.2 bench read the case at its release 1.0 path and could not
  run the early order, and judged the bound at 140,001 cycles, which two
  starts passed by one cycle at the pin. Both were corrected in the bench
  and in the interface specification (section 6.10) for this run.
