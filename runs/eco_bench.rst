.. ============================================================================
.. eco_bench.rst
.. Release 1.1 bench on the 1.0 and patched RTL
.. ============================================================================

=============================
Run record: release 1.1 bench
=============================

Release 1.1 gives a run for the bins of an open group that close at the
maximum width (interface specification, section 6.7). The bench of release
1.0 stays as released. Its patch, ``eco/bench_1_1.patch``, is applied with the
RTL patch by ``make eco-sources`` to the copy under ``build/eco/src``. The
patched bench reads the expected results of release 1.1 from
``tests/cases/chip_1_1``, which the reference model's generator writes. It was
written from the specification and the model. The RTL patch was not read.

1 Cases
=======

The generator writes every chip case again at release 1.1 and compares its
expected files with those of release 1.0. None of the eleven differs, and
neither do the three detector unit cases. Six cases are new. The table gives
what each shows at 1.1 and whether the model's 1.0 results differ.

====================  ========================================================  ========
Case                  Release 1.1                                               At 1.0
====================  ========================================================  ========
``limit_busy``        Bin 10 closes at the limit beside the open bin 11 in      differs
                      frame 48, is reloaded and answered. Bins 11 and 24 are
                      logged during the reply and not answered.
``limit_pair``        Bins 13 and 14 close at the limit together and the        same
                      group closes, so one descriptor.
``limit_lowered``     Maximum width lowered to 8 before frame 44. Bin 20        differs
                      closes at width 12 and is rejected, and bin 21 is
                      retuned.
``limit_tuned``       The tuned bin 14 and bin 13 close at the limit beside     differs
                      bin 15. One run, reloaded and answered.
``limit_reopen``      Bin 10 closes at the limit in frame 46, reopens in        differs
                      frame 47 and is logged again with onset 47.
``limit_same_frame``  Three runs in frame 48: a closing group, a run at the     differs
                      limit beside an open bin, a group closing at the
                      limit.
``virus``             One descriptor in each of 185 frames, as at 1.0.          same
====================  ========================================================  ========

The lowered limit is a register write between frames 43 and 44. The bench
holds the stream before frame 44, waits until frame 43 has been processed,
writes ``WIDTH_LIMITS`` and resumes once the core has taken it, so the model
and the chip apply it from the same frame.

2 Runs on both releases
=======================

The sign-off bench allows twelve runs, and ``design.json`` has twelve. The
strong-tone case now runs first inside ``test=spike``, whose cases are all
choices among several interrogations, and the five cases that differ at 1.0
form the new run ``test=maxwidth``. ``limit_pair`` follows the true-width
case in ``test=floor``. The new runs therefore count at a release, which
``[[extra_bench]]`` would not, and ``test=virus`` and ``test=latency`` keep
their plusargs and figures.

``make eco-bench-check`` builds the patched bench on the released RTL and on
the patched copy and runs the cases below. Each case of ``test=maxwidth`` is
also run alone on 1.0 (``+case=NAME``).

======================================  ==============================================  ==========
Run                                     Release 1.0                                     1.1
======================================  ==============================================  ==========
``test=maxwidth``                       FAIL ``limit_busy.log_count``: 3 expected, 2    PASS
``+case=limit_tuned``                   FAIL ``log_count``: 2 expected, 1               PASS
``+case=limit_lowered``                 FAIL ``retune[1]``: 269.2 cycles, bound 160     PASS
``+case=limit_reopen``                  FAIL ``log_count``: 3 expected, 1               PASS
``+case=limit_same_frame``              FAIL ``log_count``: 4 expected, 3               PASS
``test=floor`` (with ``limit_pair``)    PASS                                            PASS
``test=virus``                          PASS                                            PASS
======================================  ==============================================  ==========

The check ended ``eco-bench-check: 10 passed, 0 failed``. Its planted form
takes the patched RTL for release 1.0 as well, and it ended ``5 passed,
5 failed``, which the target requires.

3 Sign-off function groups on the patched design
================================================

``signoff run`` with ``--only lock,design,bench,coverage,mutants -j 2`` ran on
a scratch configuration in the build folder (``include``, ``design =
"eco/design.json"``, ``patience`` and the ``[[macro]]`` and ``[[inserted]]``
entries of the release configuration), output in
``build/signoff/eco_function``. It ended ``SIGNOFF PARTIAL``, with every
check it ran passing. It took the bench patch before its file banner was
added, with the same hunks. The table compares it with release 1.0.

======================  ====================  ================================
Figure                  Release 1.0 (run 10)  Patched design
======================  ====================  ================================
Bench runs              12 pass               12 pass
Retune latency          99.4 cycles           99.4 cycles (``test=latency``)
Throughput              50.00 MS/s            50.00 MS/s (``test=virus``)
Line coverage           98.0%                 98.0%
Branch coverage         97.9%                 98.0%
Mutants, all            27 of 30              27 of 30
Mutants, control logic  17 of 20              17 of 20
======================  ====================  ================================

The survivors are those of release 1.0 (4, 8 and 10 in the whole draw, 91,
96 and 105 in control logic), which the run record of tests for surviving
mutants traces. Two mutants fell in the new logic of the detector. One was
proved to change no output and was redrawn, and ``test=maxwidth`` caught the
other. The bench's runs took 18.8 s of simulation together, against 40 s
allowed.

The detector's unit bench, whose three cases are the same at both releases,
was also built on the patched copy (``tb/unit/detector.f`` of
``build/eco/src``) and ended ``DETECTOR PASS``. Its log is in
``build/eco/unit_detector``.

4 What failed on the way
========================

The first bench patch held the loads of the limit cases to the bench's usual
bound of 288 cycles for a load other than a tune. ``limit_lowered`` then
passed on release 1.0, because 1.0 loads the same word three frames later,
269 cycles after frame 44, where 1.1 loads it after 134. Every load of these
cases is now held to the 160 cycles of a tune, which a load one frame late
(about 180 cycles) exceeds. The first runs after that change were made with
the check's script alone, which took the patched copy made before it. The
make target remakes the copy first, and its runs are the ones above. Before
that, the first build failed because the simulator's output folder had no
parent folder.

5 Not run or not covered
========================

Gate-level simulation, timing and layout checks of the patched design were
not run here. The landing check's new step, ``eco-function``, runs the same
groups with 12 jobs on ``signoff/racon_eco.toml``, the configuration of the ECO
layout. Its time was not measured. Release 1.0's function groups took 373 s
on 12 jobs, so the step is expected to add about six to seven minutes.

Two rows of the outcome table of the interface specification, section 6.7,
have no chip case: the tuned bin closing without qualifying in the frame in
which another bin of its group closes at the limit, and another bin closing
at the limit while the tuned bin stays open. The tuned bin is always the
peak of a new candidate run, so at chip level it can only join a group that
holds an earlier pulse by moving, and no stimulus was found that does so in
that frame. Neither row is exercised by the chip bench. No
chip case has sixteen runs in one frame with runs at the limit among them.
