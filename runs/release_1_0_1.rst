.. ============================================================================
.. release_1_0_1.rst
.. Release 1.0.1: clean sign-off of the corrected hand-off
.. ============================================================================

==============================
Run record: release 1.0.1
==============================

1 Build
=======

Release 1.0.1 is commit ``1349f92``. It keeps the RTL, the constraints and
every layout script of release 1.0, and corrects the hand-off around them:
the timing models are held against flat timing with sign-off's parasitics
and may no longer be optimistic (run record of the model and SPEF views),
the SPEF views are sign-off's own extraction, the final routed netlist is
proved equal to the RTL as a step of ``make signoff`` (run record of the
equivalence of the final routed netlist), timed gate-level runs with the
layout's SDF are added as make targets outside the sign-off (run record of
the timed gate-level runs), and the order in which the host must enable
detection is specified (run record of detection enabled before the memory
load).

The commit was cloned into an empty folder with an empty build folder, and
``make signoff`` rebuilt the layout from the RTL to the sealed and filled
GDS, ran the sign-off command and every own check, proved the final netlist
and built the hand-off views. Synthesis gave the same netlist as release
1.0 and the layout the same DEF, byte for byte (SHA-256 ``7705450a...`` and
``c57c1474...``).

.. code-block:: text

   SIGNOFF PASS racon: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === signoff-run passed
   ...
   signoff: 10 passed, 0 failed

2 Results
=========

The sign-off's figures equal those of release 1.0 (run record of release
1.0) to the last digit that ``runs/signoff.csv`` holds. The own steps of the
run are listed below, each with its result.

================================  ==================================================================
Step                              Result
================================  ==================================================================
four-state                        pass, no unknown control output after reset
scan-shift-final                  pass, all four chains of the final netlist shift
layout-checks                     pass, skew 0.483 / 0.330 / 0.243 ns, TopMetal2 spacing, density
check-faults                      pass, every layout check fails on its planted fault
floorplan-final                   pass, 45 floorplan targets met
equivalence-final                 pass, EQUIVALENT, 2,893 compare points
equivalence-final-fault           pass, the planted OR reported NOT-EQUIVALENT at its register
equivalence-final-copy-fault      pass, the copy with another enable kept and the proof stopped on it
views                             pass, every view written and held, models at most 1 ps optimistic
================================  ==================================================================

The run took 84 minutes. ``make release`` (``signoff run signoff/racon.toml
--release``) then ran on the same build and ended as below in 27 minutes,
with nothing open and the kit's extra rules left out as at every release of
over 10,000 cells.

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS racon: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Not run
=========

The timed gate-level runs (``make sdf gate-delay``) are not part of
``make signoff``, because the reset run takes close to an hour at each
corner. They ran on the release 1.0 build, whose layout this run
reproduced byte for byte, and the reset run fails on a listed miss of the
released design (run record of the timed gate-level runs). ``make
early-detect`` also stays outside the sign-off and fails until a later ECO
bounds the length of a reply. The kit's extra DRC rules and the stricter
antenna deck were not run again, since the GDS content is that of release
1.0, on which both ran clean.
