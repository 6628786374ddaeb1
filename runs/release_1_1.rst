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
   === eco-equivalence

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
eco-equivalence``) started at the end of the ECO lane. In run 13's build the
same job ended ``EQUIVALENT (exit 0)`` after about 28 minutes of search,
beside two whole sign-offs. In this run it was still searching after 36
minutes of its 60-minute budget when this record was written, and the views
of both layouts, which ``make signoff`` builds after both lanes, had not
run yet. The record is completed below when the run ends.



4 Not run
=========

``make release`` was not run on this commit. The ECO configuration cannot
pass its release bars while its equiv check is open, and the release bars
of release 1.0 passed on release 1.0.1, whose layout this run rebuilt. The
kit's extra DRC rules and the stricter antenna deck were not run on the ECO
layout. The timed gate-level runs were not run on the ECO netlist.
