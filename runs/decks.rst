.. ============================================================================
.. decks.rst
.. Extra DRC rules and the stricter antenna deck
.. ============================================================================

===================================================
Run record: extra DRC rules and strict antenna deck
===================================================

1 Decks
=======

The sign-off's ``drc`` check runs the kit's main rules and density, and
leaves the kit's extra rules out above 10,000 cells, at a release too. They
run by ``make drc-extra``, which gives the sign-off's own ``drc`` check a
copy of the configuration with ``extra_rules = true``. The stricter antenna
deck is the kit's antenna deck with a diode counted only where a layer at or
below the one etched joins it; ``make antenna-strict`` writes it under
``build/`` at run time and fails on any marker. Sign-off's ``antenna`` check
cannot see nets into the pads' core-side inputs, which carry no antenna gate
area in their LEF.

2 First run (run 7)
===================

Both decks ran once on the sealed and filled GDS of run 7 (flow of commit
``19c15d6``). The extra rules took 69 minutes and failed four rules, all on
the project's top-up metal fill; every other extra rule set, the main rules
and density had no marker. The 771 ``Pad.fR`` markers where a bond pad meets
its I/O cell are the kit's, noted and not counted by the sign-off.

::

   FAIL  drc          3 of 7 items passed, 4150 s
     fail rule/M2Fil.b: 140 of 'Min. Metal2:filler space = 0.42'
     fail rule/M3Fil.b: 1673 of 'Min. Metal3:filler space = 0.42'
     fail rule/M4Fil.b: 2359 of 'Min. Metal4:filler space = 0.42'
     fail rule/M5Fil.b: 2126 of 'Min. Metal5:filler space = 0.42'

The strict antenna deck took 36 minutes and found no marker in any of its
31 rules.

3 Cause and fix
===============

The top-up fill fills each free space on its own grid, so squares of two
neighbouring spaces came 0.2 to 0.4 um apart, below the 0.42 um that the
kit allows between fill shapes. The kit's own fill and the space to wires
were clean. Since commit ``2576089`` the fill drops any top-up square nearer
than 0.42 um to another (on run 9: 115 squares on Metal2, 1,552 on Metal3,
1,945 on Metal4 and 1,030 on Metal5), and density still passes. A space
check of all fill shapes of run 9 on Metal2 to Metal5 found no marker.

4 Closing layout
================

Both decks ran once on the sealed and filled GDS of run 10 (flow of commit
``86d2d04``). A clean checkout of commit ``b66c8a0`` rebuilt a GDS whose
content equals it shape for shape (KLayout's layout compare), and the same
DEF byte for byte, so the two runs stand for the final GDS.

========================================  ==============  ==============
Deck                                      Run 7           Run 10
========================================  ==============  ==============
Main rules and density (sign-off)         0               0
Extra rules, fill spacing (MxFil.b)       6,298           0
Extra rules, all other rule sets          0               0
Strict antenna deck, 31 rules             0               0
Run time, extra rules / strict antenna    69 / 36 min     81 / 36 min
========================================  ==============  ==============

The extra-rules run ended ``PASS drc 3 of 3 items passed, 4855 s`` with the
771 ``Pad.fR`` markers of the kit's bond pads noted and not counted. The
strict deck ended ``antenna-strict: 0 markers in 0 categories of 31
rules``. The strict deck was not seen to fail on a planted long net in a
GDS; its marker count and its deck writer were seen to fail on planted
inputs in ``make -f flow.mk check-faults``.

5 Release 1.1 ECO layout
========================

Both decks ran on the sealed and filled GDS of the release 1.1 ECO layout of
commit ``4717480`` (the smaller change of the ECO's fifth attempt), built in
a trial folder before run 16, with ``make eco-drc-extra`` and ``make
eco-antenna-strict``. Run 16 rebuilt the same DEF byte for byte and a GDS of
the same content (``scripts/gds_compare.py``: same content, 580 cells in
each), so the two runs stand for the ECO's final GDS.

========================================  ==============
Deck                                      ECO
========================================  ==============
Main rules and density (sign-off)         0
Extra rules, all rule sets                0
Strict antenna deck, 31 rules             0
Run time, extra rules / strict antenna    83 / 40 min
========================================  ==============

The extra-rules run ended ``PASS drc 3 of 3 items passed, 4988 s`` with the
771 ``Pad.fR`` markers of the kit's bond pads noted and not counted, as for
release 1.0. The strict deck ended ``antenna-strict: 0 markers in 0
categories of 31 rules``. Both ran beside the clean run 16 and were slower
for it. The same two decks had passed with 0 markers on run 15's ECO GDS
(commit ``0803833``) in 94 and 41 minutes.
