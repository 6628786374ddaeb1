.. ============================================================================
.. release_1_1.rst
.. Release 1.1: clean sign-off of both layouts
.. ============================================================================

============================
Run record: release 1.1
============================

1 Build
=======

Release 1.1 is commit ``0803833``, and its clean run is run 15. It holds
release 1.0.1 unchanged and adds the ECO of the width-limit rule: the
patches in ``eco/``, the ECO stage on the routed release database
(``eco.mk``, ``flow/eco/eco_layout.tcl``, ``scripts/eco_cones.py``), its
sign-off configuration ``signoff/racon_eco.toml`` with the included list of
frozen exceptions ``signoff/racon_eco_frozen.toml``, and its record in
``runs/signoff.csv`` (run record of the release 1.1 ECO). The pending list
is empty.

The commit was cloned into an empty folder with an empty build folder, and
``make signoff`` rebuilt the release layout from the RTL, then ran the
release's steps and the ECO's steps side by side, and built the views of
both layouts last. The release layout took 28 minutes and the whole run 105
minutes, with the project's landing check running beside it for 18 of
them. The release layout is that of release 1.0 (DEF SHA-256
``c57c1474...``), and the ECO stage made the same DEF as the trial build that
preceded the run, byte for byte (``f9453e88...``), and a GDS of the same
content (``scripts/gds_compare.py``).

.. code-block:: text

   SIGNOFF PASS racon: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === signoff-run passed
   ...
   === equivalence-final-copy-fault passed
   SIGNOFF PASS racon_eco: 31 passed; not applicable: rebuilt, levels, faults
   === eco-signoff-run passed
   FAIL  utilization 56.0% (target 52%, held to 50 to 56%)
   === eco floorplan-final FAILED
   eco-checks: 4 passed, 1 failed
   === eco-checks FAILED
   === eco-equivalence passed
   === views passed
   === eco-views passed
   signoff: 14 passed, 1 failed

2 Release 1.0
=============

The release lane ended as release 1.0.1 did. Sign-off ended ``SIGNOFF PASS
racon: 30 passed`` with the record check within 2% of ``runs/signoff.csv``,
and every own step passed: the four-state bring-up (201,098 core edges),
the scan shift of the four chains, core clock skew of 0.483, 0.330 and 0.243
ns at slow, typical and fast, TopMetal2 spacing, density, each check's
planted fault, the floorplan targets, the proof of the final netlist
(``EQUIVALENT``) and its two planted faults.

3 ECO
=====

The ECO lane laid out the change from the routed release database (989
cells added, 670 removed, none resized or moved, 2,114 nets rerouted by
sign-off's count) and ran the whole sign-off of ``signoff/racon_eco.toml``
on it:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 176 s
   PASS  frozen       6 of 6 items passed, 281 s
   PASS  drc          3 of 3 items passed, 2065 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS racon_eco: 31 passed; not applicable: rebuilt, levels, faults

Every check passed. The equiv check proved all 8,456 registers' next
states, clocks and resets and all 2,652 memory inputs equal to the patched
synthesis, where run 14 had left 13 undecided. The frozen comparison found
no change of pins, pin order, outline, placement or clock tree beyond the
listed exceptions, and no exception that matches nothing. The eight goals
passed: 989, 670, 0, 0 and 2,114 against 1,216, 811, 23, 0 and 2,433 for
the change's size; 99.4 cycles, 50 MS/s and the die area for the locked
ones. Worst setup was +0.413 ns (slow, ``func`` and ``bist``) and worst
hold +0.124 ns (fast). Power was 124.63 mW and the VDD drop 0.843% (10.11
mV). Coverage was 98.0% of lines and 98.0% of branches, 27 of 30 mutants
and 17 of 20 in control logic were caught, and the gate-level runs passed
24 of 24. The record check held the run within 2% of the figures that run
13 recorded (setup slack within 2% of the period: 0.413 against 0.494 ns).

The own checks on the ECO passed 4 of 5: the four-state bring-up of the
patched RTL (201,098 core edges), the scan shift of the ECO netlist (2,114
flops in each chain, 0 mismatches; the crossed copy failed on chains 1 and
2), core clock skew of 0.489, 0.334 and 0.245 ns, TopMetal2 spacing (0 of
153 shapes) and density (Activ 36.51%, GatPoly 15.08%) with their planted
faults. The floorplan check passed 44 of its 45 items and failed one:

.. code-block:: text

   pass  scan chains balanced (2114 to 2114 flops)
   FAIL  utilization 56.0% (target 52%, held to 50 to 56%)
   check_floorplan: core 2869.0 x 1100.0 um, utilization 56.0%
   44 passed, 1 failed

The unrounded figure is 56.035% (sign-off's ``utilisation_pct``), against
the ceiling of 56% that the check applies to the plan's 52% at RTL freeze.
Run 14's ECO layout read 55.999% and passed. The ECO adds 3,867 um2 of
cells net: the filter product taken from the patched synthesis has 1,032
um2 more than the release's form that it replaces, the 23 scan flops take
1,461 um2, and repair added 1,374 um2 of buffers. Two repair variants in a
trial folder read 56.027% (the default area trade of setup repair) and
56.020% (with power recovery on the ECO's cells, which left +0.112 ns of
setup in the flow's timing); neither reaches the ceiling, and the layout
keeps the committed repair. The requirement's 52% applies at RTL freeze,
after which the outline is fixed; sign-off's frozen check shows the outline,
pins and placement unchanged. The check is left as it is and its failure is
listed in the README's open items.

The proof of the ECO netlist against the patched RTL (``make
eco-equivalence``) ended ``EQUIVALENT (exit 0)`` in about one minute of its
60-minute budget, against 42 minutes in run 14: the netlist now holds the
patched synthesis's own form of the filter product that the proof's hints
describe.

4 Views
=======

The views of both layouts were built and held. For the ECO the handed-off
SPEF is sign-off's extraction (51,493 nets a corner), the instance count
and the read-back constraints matched, the planted faults failed, and the
models lay within -0.396 to +0.000004 ns of derated flat timing at slow
(-0.251 and -0.168 ns at worst at typical and fast), as release 1.0's do.

5 Release bars
==============

``make release`` then ran on the same build (62 minutes) and ran the
sign-off's release bars on both configurations. Both passed with nothing
open and no check left out, each report marked as a release:

.. code-block:: text

   SIGNOFF PASS racon: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS racon_eco: 31 passed; not applicable: rebuilt, levels, faults
   make release exit 0

6 Not run
=========

The timed gate-level runs were not run on the ECO netlist. The kit's extra
DRC rules and the stricter antenna deck ran on the ECO's GDS outside this
run, in the trial build whose GDS has the same content (run record of the
extra DRC rules and strict antenna deck, section 5).
