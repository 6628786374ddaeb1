.. ============================================================================
.. release_1_1.rst
.. Release 1.1: clean sign-off of both layouts
.. ============================================================================

============================
Run record: release 1.1
============================

1 Build
=======

Release 1.1 is commit ``4717480``, and its clean run is run 16. It holds
release 1.0.1 unchanged and adds the ECO of the width-limit rule: the
patches in ``eco/``, the ECO stage on the routed release database
(``eco.mk``, ``flow/eco/eco_layout.tcl``, ``scripts/eco_cones.py``, with the
layout tool's own repair settings in ``tools/eco_repair.tcl``), its sign-off
configuration ``signoff/racon_eco.toml`` with the included list of frozen
exceptions ``signoff/racon_eco_frozen.toml``, and its record in
``runs/signoff.csv`` (run record of the release 1.1 ECO). The pending list
is empty.

The release was first cut at commit ``0803833`` (run 15, section 6 below),
whose ECO layout failed the own floorplan check's utilization ceiling. The
fifth attempt of the ECO (run record of the release 1.1 ECO, section 7)
made the change smaller, and run 16 is the clean run of that code.

The commit was cloned into an empty folder with an empty build folder, and
``make signoff`` rebuilt the release layout from the RTL, then ran the
release's steps and the ECO's steps side by side, and built the views of
both layouts last. The release layout took 28 minutes and the whole run 93
minutes, with the extra DRC rules and the strict antenna deck of the trial
build running beside it on one and three cores. The release layout is that
of release 1.0 (DEF SHA-256 ``c57c1474...``), and the ECO stage made the
same DEF as the trial build that preceded the run, byte for byte
(``ec7967fb...``), and a GDS of the same content
(``scripts/gds_compare.py``: same content, 580 cells in each).

.. code-block:: text

   SIGNOFF PASS racon: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === signoff-run passed
   ...
   === equivalence-final-copy-fault passed
   SIGNOFF PASS racon_eco: 31 passed; not applicable: rebuilt, levels, faults
   === eco-signoff-run passed
   pass  utilization 56.0% (target 52%, held to 50 to 56%)
   45 passed, 0 failed
   === eco floorplan-final passed
   eco-checks: 5 passed, 0 failed
   === eco-checks passed
   === eco-equivalence passed
   === views passed
   === eco-views passed
   signoff: 15 passed, 0 failed

2 Release 1.0
=============

The release lane ended as release 1.0.1 did. Sign-off ended ``SIGNOFF PASS
racon: 30 passed`` with the record check within 2% of ``runs/signoff.csv``,
and every own step passed: the four-state bring-up (201,098 core edges),
the scan shift of the four chains (2,109, 2,108, 2,108 and 2,108 flops),
core clock skew of 0.483, 0.330 and 0.243 ns at slow, typical and fast,
TopMetal2 spacing, density (Activ 36.50%), each check's planted fault, the
floorplan targets (45 of 45), the proof of the final netlist
(``EQUIVALENT``) and its two planted faults.

3 ECO
=====

The ECO lane laid out the change from the routed release database (822
cells added, 653 removed, none resized or moved, 1,870 nets rerouted by
sign-off's count) and ran the whole sign-off of ``signoff/racon_eco.toml``
on it:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 435 s
   PASS  drc          3 of 3 items passed, 1631 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS racon_eco: 31 passed; not applicable: rebuilt, levels, faults

Every check passed. The equiv check proved all 8,456 registers' next
states, clocks and resets and all 2,652 memory inputs equal to the patched
synthesis, the 19 nets that the patch took from release gates by their
random words included. The frozen comparison found no change of pins, pin
order, outline, placement or clock tree beyond the 676 listed exceptions,
and no exception that matches nothing. The eight goals passed: 822, 653, 0,
0 and 1,870 against 1,150, 767, 23, 0 and 2,301 for the change's size;
99.4 cycles, 50 MS/s and the die area for the locked ones. Worst setup was
+0.148 ns (slow, ``func`` and ``bist``) and worst hold +0.124 ns (fast).
Power was 124.57 mW and the VDD drop 0.842% (10.11 mV). Coverage was 98.0%
of lines and 98.0% of branches, 27 of 30 mutants and 17 of 20 in control
logic were caught, and the gate-level runs passed 24 of 24. The record
check held the run within 2% of the figures recorded from the trial build
of the same layout (run record of the release 1.1 ECO, section 8).

The own checks on the ECO passed 5 of 5: the four-state bring-up of the
patched RTL (201,098 core edges), the scan shift of the ECO netlist (2,114
flops in each chain, 0 mismatches; the crossed copy failed on chains 1 and
2), core clock skew of 0.495, 0.338 and 0.248 ns, TopMetal2 spacing (0 of
153 shapes) and density (Activ 36.51%, GatPoly 15.09%) with their planted
faults, and the floorplan check, 45 of 45 items. Its utilization reads
56.0% rounded; sign-off's ``utilisation_pct`` gives 55.996%, 126 um2 of
cells under the 56% ceiling that the check applies to the plan's 52% at
RTL freeze.

The proof of the ECO netlist against the patched RTL (``make
eco-equivalence``) ended ``EQUIVALENT (exit 0)`` in about one minute of its
60-minute budget.

4 Views
=======

The views of both layouts were built and held. For the ECO the handed-off
SPEF is sign-off's extraction (51,343 nets a corner), the instance count
and the read-back constraints matched, the planted faults failed, and the
models lay within -0.394 to +0.000004 ns of derated flat timing at slow
(-0.249 and -0.167 ns at worst at typical and fast), as release 1.0's do.

5 Release bars
==============

``make release`` then ran on the same build (68 minutes, with the landing
check beside it for 23 of them) and ran the sign-off's release bars on both
configurations. Both passed with nothing open and no check left out, each
report marked as a release:

.. code-block:: text

   SIGNOFF PASS racon: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS racon_eco: 31 passed; not applicable: rebuilt, levels, faults
   make release exit 0

6 Run 15
========

Run 15, the clean run of commit ``0803833``, ended ``SIGNOFF PASS racon:
30 passed`` and ``SIGNOFF PASS racon_eco: 31 passed``, and ``make release``
on its build passed both configurations' release bars (62 minutes); but
``make signoff`` ended ``signoff: 14 passed, 1 failed``. Its ECO layout
(989 cells added, 670 removed, 2,114 nets rerouted, setup +0.413 ns, 124.63
mW) failed one item of the own floorplan check:

.. code-block:: text

   pass  scan chains balanced (2114 to 2114 flops)
   FAIL  utilization 56.0% (target 52%, held to 50 to 56%)
   check_floorplan: core 2869.0 x 1100.0 um, utilization 56.0%
   44 passed, 1 failed

The unrounded figure was 56.035%, against the ceiling of 56%. Its setup
repair had put in 130 buffers for 0.28 ns on seven ends of the filter
product. This record first gave the taken product as 1,032 um2 larger than
the release's form; measured by master area from the two DEFs it is 88
um2 smaller (584 cells of 5,558 um2 in place of 582 of 5,646), and the
figure is corrected here. The cause and the fifth attempt that removed it
are in the run record of the release 1.1 ECO, section 7.

7 Not run
=========

The timed gate-level runs were not run on the ECO netlist. The kit's extra
DRC rules and the stricter antenna deck ran on the ECO's GDS outside this
run, in the trial build whose GDS has the same content (run record of the
extra DRC rules and strict antenna deck, section 5).
