.. ============================================================================
.. release_1.rst
.. Release 1.0: clean sign-off and release bars
.. ============================================================================

==========================
Run record: release 1.0
==========================

1 Build
=======

Release 1.0 is commit ``3721591``. It holds the RTL frozen at ``f337352``,
the layout flow of run 10 (``86d2d04``), the hand-off views with their
checks, and the bench fixes of the four-state record and the memory-fault
runs of the mutant record. Neither of those changes the twelve runs of the
sign-off's bench.

The commit was cloned into an empty folder with an empty build folder, and
``make signoff`` rebuilt the layout from the RTL to the sealed and filled
GDS, ran the sign-off command and every own check, and built the hand-off
views. It took 74 minutes on this machine, of which the layout with its
checks took 24. Synthesis gave the same netlist as run 10 and the layout the same DEF,
byte for byte (SHA-256 ``c57c1474...``). The GDS differs from run 10's in
its header only: ``scripts/gds_compare.py`` found the same content in both
(578 cells each), and it fails on the GDS before fill.

.. code-block:: text

   SIGNOFF PASS racon: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === signoff-run passed
   ...
   signoff: 7 passed, 0 failed

2 Results
=========

The sign-off's figures equal those of run 10 to the last digit that
``runs/signoff.csv`` holds, and the record check passed 18 of 18. The table
gives the main figures of the release build.

===========================================  ===============================
Figure                                       Value
===========================================  ===============================
Setup slack, every mode and corner           +0.494 ns (func and bist, slow)
Hold slack, every mode and corner            +0.124 ns (fast)
Clock-pin slew at the typical corner         59 ps
Core clock skew, slow / typical / fast       0.483 / 0.330 / 0.243 ns
Power under the virus workload               124.36 mW
Static IR drop, VDD                          0.84% (10.09 mV)
Router violations, DRC markers, LVS          0, 0, clean
Cell area / utilization                      965,606 um2 / 55.9%
Synthesized cells                            36,800
Coverage, lines / branches                   98.0% / 97.9%
Mutants caught, all / control                27 of 30 / 17 of 20
Gate-level simulation                        24 of 24 runs
Retune latency, bench                        99.4 core cycles
Throughput, bench                            50.00 MS/s
===========================================  ===============================

The own checks of the run are listed below, each with its result.

========================  ==================================================================
Step                      Result
========================  ==================================================================
four-state                no unknown control output over 201,098 core edges; unknown ``ring_din`` caught
scan-shift-final          all four chains of the final netlist shift (2,109 / 2,108 / 2,108 / 2,108 flops)
layout-checks             skew as above, TopMetal2 spacing, density within the kit's limits
check-faults              every own check fails on its planted fault
floorplan-final           45 floorplan targets met on the final layout, none failed
views                     every view written and held (section 4)
========================  ==================================================================

3 Release bars
==============

``make release`` (``signoff run signoff/racon.toml --release``) then ran on
the same build.

It passed every check with nothing open, in 29 minutes. The report marks
the run as a release and lists no check as not run. The figures and the
record check are as in section 2.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          29 of 29 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS racon: 30 passed; not applicable: frozen, rebuilt, levels, faults

4 Hand-off views
================

The views step wrote the GDS, the abstract, the three timing models, the two
netlists, the three SPEF files and the three mode constraint files into
``build/flow/views``. The abstract passed the pin check (53 pins, 65 shapes)
and failed each of its four planted faults, both netlists matched the
DEF's count (159,054 and 50,855 instances), and the constraint files of the
three modes timed the same once written (13, 2 and 13 clock group checks).
Each model held against the derated flat timing within its bounds:

.. code-block:: text

   compare_port_timing: PASS slow: 64 port checks, model less derated flat -0.403 to +0.031 ns
   compare_port_timing: PASS typ: 64 port checks, model less derated flat -0.258 to +0.028 ns
   compare_port_timing: PASS fast: 64 port checks, model less derated flat -0.175 to +0.025 ns

5 Earlier runs of the same layout
=================================

Two runs before the release commit read the same layout:

* ``signoff run --release`` on run 10's build, with the files of commit
  ``de8de45`` (before the views and the bench fixes), ended ``SIGNOFF PASS
  racon: 30 passed`` with ``release`` set in its report (33 minutes).
* ``make signoff`` on a clean checkout of ``80ce75b`` (the views, without
  the bench fixes) ended ``SIGNOFF PASS`` and ``signoff: 7 passed, 0
  failed`` (82 minutes), the views step included.

6 Not run or left open
======================

The sign-off leaves the kit's extra DRC rules out above 10,000 cells, at a
release too. They ran on run 10's GDS, whose content the release GDS equals,
with no marker (``decks.rst``), as did the stricter antenna deck. They were
not run again on the release GDS. The open items of the README stand: the
surviving mutants of the sign-off's bench, the timing models' differences,
zero-delay simulation only, and the size over the estimate.
