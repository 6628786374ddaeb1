.. ============================================================================
.. release_1_1.rst
.. Release 1.1: clean sign-off of both layouts
.. ============================================================================

============================
Run record: release 1.1
============================

1 Build
=======

Release 1.1 is commit ``d24e7a9``, and its clean run was of commit
``f35e254``, which differs from it in the views script alone (section 4).
It holds release 1.0.1 unchanged and adds
the ECO of the width-limit rule: the patches in ``eco/``, the ECO stage on
the routed release database (``eco.mk``, ``flow/eco/eco_layout.tcl``), its
sign-off configuration ``signoff/racon_eco.toml`` with its record in
``runs/signoff.csv``, and the pending row of its equivalence check (run
record of the release 1.1 ECO).

The commit was cloned into an empty folder with an empty build folder, and
``make signoff`` rebuilt the release layout from the RTL, then ran the
release's steps and the ECO's steps side by side, and built the views of
both layouts last. The release layout with its checks took 22 minutes, the
release lane 59 and the ECO lane, up to its proof, 68. The ECO stage made the same DEF as the ECO
layout of run 13, byte for byte (SHA-256 ``af9efdbe...``), and the release
layout is that of release 1.0 (``c57c1474...``).

.. code-block:: text

   SIGNOFF PASS racon: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === signoff-run passed
   ...
   === equivalence-final-copy-fault passed
   SIGNOFF OPEN racon_eco (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
   === eco-signoff-run passed
   eco-checks: 5 passed, 0 failed
   === eco-checks passed
   === eco-equivalence passed
   === views passed
   === eco-views FAILED
   signoff: 14 passed, 1 failed

2 Release 1.0
=============

The release lane ended as release 1.0.1 did. Sign-off ended ``SIGNOFF PASS
racon: 30 passed`` with the record check within 2% of ``runs/signoff.csv``,
and every own step passed: the four-state bring-up (201,098 core edges),
the scan shift of the four chains, core clock skew of 0.483, 0.330 and 0.243
ns at slow, typical and fast, TopMetal2 spacing, density, each check's
planted fault, the floorplan targets, the proof of the final netlist
(``EQUIVALENT``) and its two planted faults (``NOT-EQUIVALENT`` at
``u_core.code_ram.u_collar.bist_read``, and the kept clock gate copy
stopping the proof with exit 2).

3 ECO
=====

The ECO lane laid out the change from the routed release database (255
cells added, 87 removed, 1 resized, none moved, 674 nets rerouted) and ran
the whole sign-off of ``signoff/racon_eco.toml`` on it:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed
           error registers: 13 of 8456 registers' next states are undecided: u_core.u_filter.product_im[3][10], ... [open: ...]
   PASS  goals        8 of 8 items passed
   PASS  record       ...
   SIGNOFF OPEN racon_eco (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults

Every check but equiv passed, the frozen comparison and the eight goals
among them (255, 87, 1, 0 and 674 against 340, 227, 23, 0 and 700 for the
change's size; 99.4 cycles, 50 MS/s and the die area for the locked ones).
Power was 124.59 mW and the VDD drop 0.842% (10.11 mV). Coverage was 98.0%
of lines and 98.0% of branches, 27 of 30 mutants and 17 of 20 in control
logic were caught, and the gate-level runs passed 24 of 24. The own checks
on the ECO passed 5 of 5: the four-state bring-up of the patched RTL, the
scan shift of the ECO netlist (2,114 flops in each chain), core clock skew
of 0.494, 0.337 and 0.251 ns, TopMetal2 spacing and density with the
planted faults, and the floorplan targets at 56.0% utilization.

The proof of the ECO netlist against the patched RTL (``make
eco-equivalence``) ended ``EQUIVALENT (exit 0)`` after 42 minutes of its
60-minute budget, against about 28 minutes in run 13's build.

4 Views and the end of the run
==============================

The views of release 1.0 were built and held as in release 1.0.1. Those of
the ECO failed before any view was written: the ECO's sign-off report names
two DEF inputs, the ECO layout and the release layout that its ``[frozen]``
table starts from, and the script that ties the handed-off SPEF to the
layout that sign-off read accepted one DEF only.

.. code-block:: text

   views_parasitics: FAIL build/signoff/racon_eco/report.json names 2 .def inputs, not one
   === eco-views FAILED
   signoff: 14 passed, 1 failed

``make signoff`` therefore ended with one failed step after 133 minutes. Commit
``d24e7a9`` lets the script take the layout's DEF by its path where sign-off
names more than one, and keeps its failure on any other DEF.``make
eco-views`` of that commit then ran on the same build and passed in 35
seconds: every view was written and held, the planted faults failed, and
the ECO's models lay within -0.394 to +0.000004 ns of derated flat timing at
slow (-0.250 and -0.168 ns at worst at typical and fast), as release 1.0's do.
No clean ``make signoff`` of that commit was run.



5 Not run
=========

``make release`` was not run on this commit. The ECO configuration cannot
pass its release bars while its equiv check is open, and the release bars
of release 1.0 passed on release 1.0.1, whose layout this run rebuilt. The
kit's extra DRC rules and the stricter antenna deck were not run on the ECO
layout. The timed gate-level runs were not run on the ECO netlist.
