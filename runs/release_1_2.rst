.. ============================================================================
.. release_1_2.rst
.. Release 1.2: sign-off of the 1.2 ECO layout
.. ============================================================================

=======================
Run record: release 1.2
=======================

1 Build
=======

Release 1.2 holds release 1.1 unchanged and adds the ECO of the sampled core
reset with the early memory enables and the transmit time-out: the patches
``eco/rtl_1_2.patch`` and ``eco/bench_1_2.patch``, the ECO stage on the
routed 1.1 database (``make eco12-layout``, with the layout tool's own repair
settings in ``tools/eco_repair_1_2.tcl``), its sign-off configuration
``signoff/racon_eco2.toml`` with the included frozen exceptions
``signoff/racon_eco2_frozen.toml``, and its record in ``runs/signoff.csv``
(run record of the release 1.2 layout ECO). The pending list is empty.

Run 19 is the release run. Commit ``bdf7348`` was cloned into an empty
folder with an empty build folder (``/work/clean-121``, build folder
``/var/cache/clean-121``), and ``make signoff`` and then ``make release``
ran there, one after the other, with nothing edited between them.
``make signoff`` rebuilt the release 1.0 layout from the RTL, held it to the
signed-off DEF byte for byte and to the GDS content (``make released-1.0``),
laid out the 1.1 ECO from it and held it the same way (``make
released-1.1``), laid out the 1.2 ECO, and signed it off in two lanes:
sign-off with ``--record`` in one, the own checks and the proof of the
netlist in the other, then the views. Its steps are listed in the table.

=====================  ======================================  =======
Step                   Outcome                                 Minutes
=====================  ======================================  =======
``make layout``        release 1.0 to GDS, layout checks pass  34
``released-1.0``       DEF ``c57c1474...`` and GDS content     1
                       equal to the signed-off layout
``eco-layout`` (1.1)   passes, its frozen fragment equal       17
``released-1.1``       DEF ``ec7967fb...`` and GDS content     1
                       equal to the signed-off layout
``eco12-layout``       passes, its frozen fragment equal; DEF  14
                       ``c5654aad...``, GDS content
                       ``63f4c868...``
``eco12-signoff-run``  ``SIGNOFF PASS racon_eco2: 31 passed``  34
``eco12-checks``       5 of 5 pass                             beside it
``eco12-equivalence``  equivalent, exit 0                      beside it
``eco12-views``        pass                                    1
Whole target           ``signoff: 8 passed, 0 failed``         100
=====================  ======================================  =======

The 1.2 DEF equals, byte for byte, and the GDS equals in content, the layout
of the working build from which the timed runs, the early-detection runs and
the extra checks of section 3 were made. The machine also ran the landing
check of commit ``1d153c1`` during the 1.1 ECO step, and the kit's extra DRC
rules and the stricter antenna deck on the working build's 1.2 GDS during
the sign-off step.

2 Release 1.2
=============

The sign-off of the 1.2 layout ended as below.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          29 of 29 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   figures: setup_slack_ns=0.49368 hold_slack_ns=0.11097 power_mw=124.93 ir_drop_pct=0.844 ...
   SIGNOFF PASS racon_eco2: 31 passed; not applicable: rebuilt, levels, faults

The goals passed with 904 cells added, 71 moved, 97 resized, 310 removed and
2,271 nets rerouted (bounds 1,016, 254, 254, 508 and 3,048) and a setup
slack of +0.494 ns (bound 0.4). The ECO floorplan check read a utilization
of 56.219%, against 52% at RTL freeze, 89 bins of 50 um touched by the
change with the densest at 92.1% (ceiling 93%), and no overflowing gcell
edge in the core; its planted dense change failed both items. Coverage
reached 98.1% of lines and 98.0% of branches. The mutation check caught 26
of 30 mutants and 18 of 20 in control logic. The survivors are those of
release 1.1 and one more, mutant 25, which holds ``allow`` of
``dl_ram[0]`` at 1 in its write enable. The sign-off's bench cannot see it,
since in zero delay the enable and the clears move in the same time step.
The same change to ``sram_2p`` fails the memory BIST unit bench of release
1.2 (``tb/unit/run_bist.sh clean`` on a copy of the patched sources), which
reports accesses during a core reset and a functional access during BIST:

.. code-block:: text

   BENCH FAIL two-port 2: access during reset at 553505
   BENCH FAIL two-port 6: functional access during BIST at 2060467
   run_bist: FAIL

``make release`` then ran the sign-off with the release bars on the same
build folder and ended as below, in 25 minutes:

.. code-block:: text

   signoff run signoff/racon_eco2.toml --release --out build/signoff/release_eco_1_2
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS racon_eco2: 31 passed; not applicable: rebuilt, levels, faults
   make release exit 0

Release 1.2 is therefore released from commit ``bdf7348``. The figures of
``runs/signoff.csv`` for ``racon_eco2`` are those of run 17, the first 1.2
layout; run 19's record check held its figures to them within the check's
tolerance, and they were not recorded again.

3 Other checks of the 1.2 layout
================================

These ran on the working build's 1.2 layout, whose DEF and GDS content run
19 rebuilt.

=========================================  ==================================================
Check                                      Outcome
=========================================  ==================================================
Timed gate-level runs, slow and fast       every chip run passes with no memory message; the
                                           scan capture differs between corners (listed miss)
``make early-detect``                      every reply within 140,002 core cycles from every
                                           start; 13 early-order starts do not retune within
                                           the bench's window (listed misses)
``make bist-fault``                        PASS on the RTL and the 1.2 netlist
``make eco12-bench-check``                 16 of 16, planted 1.1 RTL reported
Stricter antenna deck                      0 markers in 31 rules
The kit's extra DRC rules                  863 rules, 0 markers outside the kit's black boxes
=========================================  ==================================================

4 Not run
=========

* ``make signoff-1.0`` and ``make signoff-1.1``: the earlier layouts were
  held to their digests, not signed off again.
