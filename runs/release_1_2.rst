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
reset and the transmit time-out: the patches ``eco/rtl_1_2.patch`` and
``eco/bench_1_2.patch``, the ECO stage on the routed 1.1 database
(``make eco12-layout``, with the layout tool's own repair settings in
``tools/eco_repair_1_2.tcl``), its sign-off configuration
``signoff/racon_eco2.toml`` with the included frozen exceptions
``signoff/racon_eco2_frozen.toml``, and its record in ``runs/signoff.csv``
(run 17; run record of the release 1.2 layout ECO). The pending list is
empty.

Run 18 is the run of ``make signoff`` for release 1.2. Commit ``400d58e``
was cloned into an empty folder with an empty build folder.
``make signoff`` rebuilt the release 1.0 layout from the RTL, which gave the
signed-off DEF byte for byte and a GDS of the same content
(``make released-1.0``), laid out the 1.1 ECO from it, which gave the
released 1.1 layout in the same way (``make released-1.1``), and laid out
the 1.2 ECO. The 1.2 step then stopped: its route gave the same cell list as
the trial build, byte for byte, but ``make eco-frozen`` compared the
fragment that it wrote with the 1.1 fragment, because a later default in
``eco.mk`` had reset ``ECO_FROZEN`` after the release's settings. The trial
build had written the 1.2 fragment by hand and never run that comparison.

Commit ``b37d2bb`` removed the default. The clone was brought to it, and
the steps of ``make signoff`` from the 1.2 layout on ran in the same build
folder, in the same two lanes and order as the target runs them, by a
shell loop that repeats the target's recipe. An earlier part's sign-off run,
left running when the first part was stopped, held the sign-off's output
folder when the second part started, so its sign-off step ran once more
after it, and the proof of the netlist ran on its own beside the checks. The layouts
of release 1.0 and 1.1 and their digest checks are those of the first part
of the run, which the commit does not touch. Run 18 is therefore no clean
run from one commit; its parts are given in the table.

The parts of run 18 and their outcomes are listed in the table.

=====================  ==========  ======================================  =============
Step                   Commit      Outcome                                 Minutes
=====================  ==========  ======================================  =============
``make layout``        400d58e     release 1.0 to GDS, layout checks pass  40
``released-1.0``       400d58e     DEF ``c57c1474...`` and GDS content     1
                                   equal to the signed-off layout
``eco-layout`` (1.1)   400d58e     passes, its frozen fragment equal       21
``released-1.1``       400d58e     DEF ``ec7967fb...`` and GDS content     1
                                   equal to the signed-off layout
``eco12-layout``       400d58e     route equal to the trial build; failed  5
                                   at the frozen fragment compare
``eco12-layout``       b37d2bb     passes; DEF ``023d1e44...`` and GDS     17
                                   content equal to the trial build
``eco12-checks``       b37d2bb     5 of 5 pass                             24
``eco12-equivalence``  b37d2bb     equivalent, exit 0                      2
``eco12-signoff-run``  b37d2bb     ``SIGNOFF PASS racon_eco2: 31 passed``  49
``eco12-views``        b37d2bb     pass                                    6
=====================  ==========  ======================================  =============

The machine ran the CI check of commit ``b37d2bb``, the timed gate-level
runs of release 1.2 and, for its first 20 minutes, the kit's extra DRC rules
beside run 18, so its times are longer than a run alone would take.

2 Release 1.2
=============

The sign-off of the 1.2 layout ended as below; its figures equal those of
run 17 within the record's 2%, and the goals on the size of the change and
the setup slack passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        57 of 57 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   figures: ... power_mw=124.9 ... setup_slack_ns=0.49382 hold_slack_ns=0.12411 ...
   SIGNOFF PASS racon_eco2: 31 passed; not applicable: rebuilt, levels, faults

The ECO floorplan check read a utilization of 56.176%, against 52% at RTL
freeze, 54 bins of 50 um touched by the change with the densest at 90.9%
(ceiling 93%), and no overflowing gcell edge; its planted dense change
failed both items.

Release 1.2 is not released all the same. The timed reset run of its
netlist at the slow corner overwrote a kept word of ``coef_ram`` at a core
reset (run record of the timed gate-level runs of release 1.2, section
6.3): the sampled reset clears the core registers through the reset tree
after the next core edge, and sign-off does not time the path from a clear
pin to a memory input. ``make release`` was started on run 18's build after
the sign-off steps and had not ended when this record was written.

3 Not run
=========

* A run of ``make signoff`` from one commit into an empty build folder: run
  18 is two parts (section 1).
* ``make release`` to its end, the kit's extra DRC rules and the stricter
  antenna deck on the 1.2 GDS.
* ``make signoff-1.0`` and ``make signoff-1.1``: the earlier layouts were
  held to their digests, not signed off again.
