.. ============================================================================
.. ci_time.rst
.. Landing check time before and after the two lanes
.. ============================================================================

======================
Run record: CI time
======================

The landing check (``make ci``, as ``.ci/run`` calls it) took 21.6 minutes on
a clean clone of commit ``b303331``, against an aim of 20. Nearly all of it
was the sign-off's function groups, and in them the C++ build of the
testbench. The simulator inlines every task of the bench into the process
that calls it, and the ring host's frame task, with its 41-shift loop and
its header checks, was called from 972 places. The bench's main process
came to 15.7 MB of C++ in one function, which the compiler takes a single
core for. The sign-off builds the bench three times (bench, coverage and
mutants), and each build took about 17 minutes.

The changes are listed below.

- The frame task now hands its request to one process of the ring host,
  which shifts every frame (commit ``895dfde``). The generated file is
  8.4 MB. A whole bench build took 3.7 minutes of processor time (3 minutes
  16 s on 4 cores), against 17.1 minutes for the old bench. All twelve bench
  runs and the four-state bring-up print the same lines as before, and the
  sign-off's 50 mutants get the same verdicts.
- The early sign-off run had ``ci-flow`` as its prerequisite and ran the
  three mode checks and the floorplan check a second time. It now reads the
  placed DEF that ``ci-flow`` wrote (commit ``c9b6012``).
- ``scripts/run_ci.sh`` runs the steps in two lanes (commit ``76846aa``).
  The sign-off's function groups read only the sources and run on 12 cores,
  with which the sign-off builds its three benches side by side. The flow to
  global placement, the equivalence check and the early run follow each
  other on the remaining 3 cores. Each step logs to ``build/ci/STEP.log``.
  Synthesis and the equivalence job take their thread counts from make for
  this (commit ``d8c3e93``).

The table gives the seconds of each step, from the timestamps of two runs of
``.ci/run`` on clean clones. Both ran beside other work on the machine,
which included a layout at 8 threads: the one-minute load average was 3.9 to
16.1 (mostly 5 to 9) during the first run and 7.1 to 12.4 during the second,
the runs' own load included. The figures are therefore high, and the two
totals are single samples.

=============  ======================  ======================  ==================
Step           Before (s, in series)   After (s, lane)         Threads after
=============  ======================  ======================  ==================
model-check    2                       2 (function)            1
bench-signoff  1,203                   373 (function)          12
ci-flow        35                      37 (flow)               3
equivalence    19                      19 (flow)               3
early          39                      89 (flow)               3
Total          1,298 (21.6 min)        375 (6.3 min)           at most 15
=============  ======================  ======================  ==================

Before the change the sign-off's three bench builds ran from 01:17 until
01:34 and 01:36, and the sign-off step ended at 01:37. After it the builds
took 3.4 minutes side by side, and the bench group passed after 207 s,
coverage after 214 s and the mutants after 373 s. The early run is slower on
3 cores than it was on the sign-off's own count, but the flow lane still
ends almost four minutes before the function lane.

Every check of the landing check still runs and every step still passed.
The bench build remains the largest part: the inlined register tasks, the
bench's ``fail`` and ``pass`` functions and the test tasks still make the
main process 117,000 lines long, and the mutant runs take about 3
minutes after the builds.

Release 1.2
===========

With release 1.2 the landing check also runs the sign-off's function groups
on the newest patched design (``eco12-function``). On commit ``b37d2bb`` the
check took 32.6 minutes beside run 18, and the landing of that commit
1,875 s, over the aim. The 1.2 bench patch had added its tests to the one
dispatch of the chip bench, whose process came to 226,000 lines (16.7 MB)
in one function. Its compile took 17.6 minutes, three times over for bench,
coverage and mutants, and ``eco12-function`` alone took 24 minutes
(1,450 s, with the 1.2 ECO layout beside it).

Two changes followed.

- The 1.2 bench patch runs the tests from four ``initial`` blocks, one a
  family, so that four processes of about 57,000 lines each compile in
  parallel. The sign-off bench's compile fell to 84 s, and every run's log
  is unchanged (commit ``47332a2``).
- ``scripts/run_ci.sh`` runs release 1.0's function groups and those of the
  patched design in lanes of their own, 6 cores each, beside the flow lane
  on 3 (commit ``df393fd``).

``.ci/run`` on a clean clone of commit ``1d153c1``, with an empty home
folder, then passed all six steps in 818 s (13.6 minutes). It ran beside
run 19, whose 1.1 ECO layout took 5 threads, so the figure is high.

==============  ==========  =========  =======
Step            Lane        Seconds    Threads
==============  ==========  =========  =======
model-check     release     4          1
bench-signoff   release     814        6
eco12-function  patched     517        6
ci-flow         flow        60         3
equivalence     flow        22         3
early           flow        124        3
Total                       818        15
==============  ==========  =========  =======

Release 1.0's groups are now the longest lane, since its released bench
keeps one dispatch.
