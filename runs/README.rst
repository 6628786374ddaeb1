.. ============================================================================
.. README.rst
.. Table of runs and index of run records
.. ============================================================================

==================
Faience-Racon runs
==================

1 Table of runs
===============

Each row is one run that reached the named stage. Slack is at the slow
corner (1.08 V, 125 C) in ``func`` with 5% OCV and 0.2 ns setup uncertainty;
hold is the worst over every mode and corner. DRC counts the kit deck's
markers. Figures before the clock tree use ideal clocks
and estimated wires. Area is standard-cell area without fill. A dash means
the stage did not produce the figure. The commit is the one whose files the
run read.

== =======  ======================  ========  ========  =========  ========  ============  ==========  ===========  =============================================
#  Commit   Stage reached           WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC           Area (um2)  Util (%)     Note
== =======  ======================  ========  ========  =========  ========  ============  ==========  ===========  =============================================
1  e9b421c  synthesis               --        --        --         --        --            --          --           TAPS 3, 4, 5 sizing (sizing)
2  e9b421c  detailed place          0.000     0.000     -0.27      --        --            --          57.1 / 55.5  Core 1,040 um, over the 56% ceiling (outline)
3  fdc616f  detailed place          0.000     0.000     -0.27      --        --            --          52.5         Core 1,100 um (outline)
4  fdc616f  trial global route      --        --        --         8,746     --            --          52.5         Vertical layers across row M (congestion)
5  f7a5fbd  routed, whole sign-off  +0.164    0.000     +0.031     0         72 (density)  939,143     55.1         No fill or seal ring (signoff_1)
6  611f4bc  GDS, whole sign-off     +0.529    0.000     +0.029     0         0             941,441     55.1         Sealed and filled; IR 0.92% (signoff_2)
7  19c15d6  GDS, layout checks      +0.501    0.000     +0.037     0         6,298 extra   --          55.9         Ports and net names at source; extra rules, strict antenna (port_shapes, hold_margin, decks)
8  66edbb8  GDS, layout checks      +0.461    0.000     +0.124     0         0             964,669     55.9         Sign-off's parasitics, hold repair after routing (hold_margin, port_shapes)
9  2576089  GDS, flow report        +0.454    0.000     +0.125     0         --            964,669     55.9         Fill spacing: no fill-to-fill marker on Metal2 to Metal5 (decks)
10 86d2d04  GDS, whole sign-off     +0.494    0.000     +0.124     1 track   0             965,606     55.9         SIGNOFF PASS, recorded; IR 0.84% (signoff_3, decks)
11 3721591  GDS, release            +0.494    0.000     +0.124     1 track   0             965,606     55.9         Release 1.0: clean make signoff and release bars pass; same DEF as run 10 (release_1)
12 1349f92  GDS, release            +0.494    0.000     +0.124     1 track   0             965,606     55.9         Release 1.0.1: clean make signoff with the final netlist's proof and sign-off's parasitics in the views; same DEF as run 10 (release_1_0_1)
13 68003fc  ECO GDS, sign-off       +0.494    0.000     +0.124     --        0             968,334     56.0         Release 1.1 ECO on run 11's database: 255 cells added, 87 removed, 674 nets rerouted; SIGNOFF OPEN on equiv, recorded (eco_1_1)
14 f35e254  GDS and ECO, sign-off   +0.494    0.000     +0.124     --        0             968,334     56.0         Release 1.1: clean make signoff of both layouts; 1.0 SIGNOFF PASS, ECO SIGNOFF OPEN on equiv; eco-views failed, fixed in d24e7a9 (release_1_1)
15 0803833  GDS and ECO, sign-off   +0.413    0.000     +0.124     --        0             969,472     56.0         Release 1.1: ECO with product_im[3] taken, 989 cells added, 670 removed; both SIGNOFF PASS; ECO floorplan check fails at 56.035% (release_1_1, eco_1_1)
16 4717480  GDS and ECO, sign-off   +0.148    0.000     +0.124     --        0             968,236     56.0         Release 1.1: smaller ECO (function match, sizing and three wire buffers, area recovery), 822 cells added, 653 removed; both SIGNOFF PASS, all 15 steps pass, ECO 55.996% (release_1_1, eco_1_1)
17 9d6d565  ECO 1.2 GDS, sign-off   +0.494    0.000     +0.124     0 edges   0             973,908     56.2         Release 1.2 ECO on the 1.1 database (trial build): 715 cells added, 263 removed, 93 resized, 67 moved; SIGNOFF PASS, recorded (eco_1_2, eco_bench_1_2)
18 b37d2bb  ECO 1.2 GDS, sign-off   +0.494    0.000     +0.124     0 edges   0             973,908     56.2         Release 1.2 from a clean clone in two parts (frozen fragment default fixed between them): 1.0 and 1.1 layouts equal to the released, 1.2 SIGNOFF PASS, checks, proof and views pass; not released, slow-corner reset defect (release_1_2, gate_delay_1_2)
19 bdf7348  ECO 1.2 GDS, release    +0.494    0.000     +0.111     0 edges   0             975,282     56.2         Release 1.2 with the memory enables at the reset entry: clean make signoff and make release from one commit; 1.0 and 1.1 layouts equal to the released, 904 cells added, 310 removed, 97 resized, 71 moved; SIGNOFF PASS and release bars pass (release_1_2, eco_1_2, gate_delay_1_2)
20 b2c1798  ECO 1.2 GDS, sign-off   +0.494    0.000     +0.111     0 edges   0             975,282     56.2         Release 1.2 layouts rebuilt with the released content; the BIST enable switch timed in bist_switch, the own checks on each corner's extraction, the timed-run classes limited to their causes; SIGNOFF PASS, recorded (checks_1_2, gate_delay_1_2)
21 0ae83b1  ECO 1.2 GDS, release    +0.494    0.000     +0.111     0 edges   0             975,282     56.2         Release 1.2 signed off again with the restored checks: clean make signoff, 1.0 and 1.1 layouts equal to the released, 1.2 with the released content; SIGNOFF PASS with the record check, 8 of 8 steps; make release passes (checks_1_2)
== =======  ======================  ========  ========  =========  ========  ============  ==========  ===========  =============================================

2 Records
=========

The records below describe the runs that decided something.

==========================  ================================================================
Record                      Decision
==========================  ================================================================
``sizing.rst``              ``TAPS`` stays at 4
``outline.rst``             Core height 1,100 um for the trial netlist
``congestion.rst``          Row M crossings are the routing problem
``function.rst``            Bench, coverage, mutants and crossings on the RTL
``signoff_1.rst``           First whole sign-off: what passed, causes of the misses
``signoff_2.rst``           Sign-off of the sealed layout: timing, power, IR map, DRC, LVS
``ci_time.rst``             CI steps in two lanes, the bench's frames in one process
``bist_enable.rst``         The BIST enable relation holds in operation, not in shift; the enable check needs no exception
``port_shapes.rst``         Net names and port shapes made at source; no edit after routing
``hold_margin.rst``         Sign-off's parasitics in the flow and hold repair after routing
``decks.rst``               Extra DRC rules and the stricter antenna deck; fill spacing fixed; both clean on the 1.1 ECO
``signoff_3.rst``           Sign-off of the closing layout, recorded
``mutant_tests.rst``        BIST busy and done check catches mutant 97; own memory-fault runs catch 10 and 105; four survivors out of reach at the pins
``timing_reports.rst``      Timing reports of run 10 by mode and corner, all met; pad nets explain the gap to sign-off
``bist_netlist.rst``        BIST passes zero-delay on the final netlist; code_ram and dl_ram_0 faults are reported on RTL and netlist
``release_1.rst``           Release 1.0 from a clean checkout: sign-off, own checks, views and release bars pass
``views_1_0_1.rst``         Models and SPEF views from sign-off's extraction; the input optimism (port nets) is gone; 1 ps bound
``equivalence_final.rst``   Final routed netlist proved equal to the RTL once the clock gate copies are traced and merged
``gate_delay.rst``          Timed runs at slow and fast: latency, BIST and scan pass; a ``coef_ram`` access at a core reset's first edge is a listed miss
``early_detect.rst``        Detection before the memory load: no retune while a reply on unloaded memories runs; host order specified, ECO item listed
``release_1_0_1.rst``       Release 1.0.1 from a clean checkout: sign-off, own checks, the final netlist's proof and views pass
``eco_bench.rst``           Release 1.1 bench: each case at the width limit fails on 1.0 and passes on the patched RTL; function groups pass on the patched design
``eco_1_1.rst``             Release 1.1 as an ECO on the release layout: 33 registers changed, 23 added, filter product ``product_im[3]`` taken from the patched synthesis so that sign-off's equiv is decided; four placement and repair trials; twelve area trials for the floorplan check's utilization ceiling
``release_1_1.rst``         Release 1.1 from a clean checkout (run 16): both layouts SIGNOFF PASS and every own step passes; run 15's ECO had failed the floorplan check's utilization (56.035% over 56%)
``four_state_bench.rst``    Four-state chip bench: three bench faults fixed, no RTL fault; all runs pass on RTL and netlist
``eco_1_2.rst``             Release 1.2 as an ECO on the 1.1 layout: sampled core reset and transmit time-out, 43 registers changed and 23 added, setup repair of the 1.1 change to +0.494 ns, five trials (routing overflow, random-word reuse)
``release_1_2.rst``         Release 1.2 run 18: every sign-off step passes in two parts; not released, since the timed reset run overwrote a coef_ram word at the slow corner
``gate_delay_1_2.rst``      Timed gate-level runs of the 1.2 netlist: fast runs pass; slow runs fail at power-up on the bench's reset watch and show the sampled reset's slow tree moving coef_ram's inputs at an enabled edge
``early_detect_1_2.rst``    Detection before the memory load on release 1.2: every reply within the bound on a copy of the bench; the 1.1 and 1.2 bench cannot run the early test
``eco_bench_1_2.rst``       Release 1.2 bench: memory-input check fails on the 1.1 RTL and passes on 1.2; reply cases from the model; the 1.1 rule's missing cases pass on 1.1 and 1.2
``checks_1_2.rst``          The BIST enable switch timed at 140 MHz in ``bist_switch``, the reset-entry class limited to its cause, the skew on each corner's extraction; planted faults fail; no layout change
==========================  ================================================================

``signoff.csv`` holds the main figures of run 10 under ``racon``, of the
release 1.2 ECO under ``racon_eco2`` (run 20, on the released 1.2 layout
with the ``bist_switch`` mode) and of the
release 1.1 ECO under ``racon_eco`` (run 13, with the four figures that moved
renewed from the trial build of run 16's layout), written by the sign-off command's
``--record`` option; later whole runs are held within 2% of it.
