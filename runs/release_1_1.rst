.. ============================================================================
.. release_1_1.rst
.. Release 1.1: clean sign-off of both layouts
.. ============================================================================

============================
Run record: release 1.1
============================

1 Build
=======

Release 1.1 is commit ``f35e254``. It holds release 1.0.1 unchanged and adds
the ECO of the width-limit rule: the patches in ``eco/``, the ECO stage on
the routed release database (``eco.mk``, ``flow/eco/eco_layout.tcl``), its
sign-off configuration ``signoff/racon_eco.toml`` with its record in
``runs/signoff.csv``, and the pending row of its equivalence check (run
record of the release 1.1 ECO).

The commit was cloned into an empty folder with an empty build folder, and
``make signoff`` rebuilt the release layout from the RTL, then ran the
release's steps and the ECO's steps side by side, and built the views of
both layouts last. @TIME@

.. code-block:: text

@LINES@

2 Release 1.0
=============

@R10@

3 ECO
=====

@ECO@

4 Not run
=========

``make release`` was not run on this commit. The ECO configuration cannot
pass its release bars while its equiv check is open, and the release bars
of release 1.0 passed on release 1.0.1, whose layout this run rebuilt. The
kit's extra DRC rules and the stricter antenna deck were not run on the ECO
layout. The timed gate-level runs were not run on the ECO netlist.
