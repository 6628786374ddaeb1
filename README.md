# Faience-Racon

Faience-Racon is the digital core of a frequency-agile marine radar beacon: one
flat chip in IHP SG13G2 at 140 MHz. Complex baseband from an external 12-bit
ADC is split into 32 frequency bins every 320 ns, each bin is qualified against
its own noise floor and the frame's strongest bin, and an accepted
interrogation retunes the transmit synthesizer and keys a Morse reply after a
programmed delay. A daisy-chained register ring carries configuration,
readback and memory BIST. The chip holds about 36,000 logic cells, ten SRAMs
and a 65-pad ring, with seal ring and fill.

![Final layout](doc/images/layout.png)

The picture is the floorplan of the final layout of run 10 (flow of commit
`86d2d04`), drawn by `scripts/layout_picture.py` from its GDS and DEF: pads,
seal ring, core, supply grid, memory row N on the north edge, row M below
channel A, and the south band with `coef_ram` and `log_ram` above the 36-pad
south edge. The release 1.1 ECO changes none of these, and the script draws
the same picture, byte for byte, from run 16's ECO layout.

## Release 1.2: three checks restored

The layout of release 1.2 is unchanged; three checks that its documents
relied on judged less than they said, and each now judges what it claims
([runs/checks_1_2.rst](runs/checks_1_2.rst)):

- The switch of the memory BIST enables at 140 MHz, which a BIST launch over
  the ring makes in operation, was timed in no mode: `func` and `bist` hold
  the enables by case analysis. The sign-off mode `bist_switch`
  (`constraints/racon_bist_switch.sdc`, the functional mode with the
  enables free) times the path from every collar register to its
  `A_BIST_EN` or `B_BIST_EN` pin with a setup side (settled 1.0 ns before
  the falling edge of the port clock) and a hold side (not before the
  launching edge has reached the clock pin). `scripts/check_bist_enable.tcl`
  reports every pin's slack at slow and fast and fails on a delay of 3 ns
  planted on one enable net. The locked limits name `func` and `bist` only,
  so `signoff/racon_eco2.toml` gives `bist_switch` the same clock and port
  limits.
- The timed runs' `reset-entry` class named every core register without
  reset; it now names `u_core.u_log.issued`, which its cause covers, and
  the other classes are limited to their causes too. A message planted on
  the core reset synchronizer's third stage in that window fails the run
  (`make eco12-gate-delay-entry-fault`), and every timed run of 1.2 passes
  with the narrowed table ([runs/gate_delay_1_2.rst](runs/gate_delay_1_2.rst)).
- The core clock skew was measured with one extraction at every corner. The
  skew check, the enable check and the timing reports now read each
  corner's copy with the wire capacitance that sign-off uses (x1.12 slow,
  x0.88 fast) and stop on an unscaled one; the skew is 0.558 / 0.353 /
  0.242 ns at slow / typical / fast, against 0.521 / 0.353 / 0.261 ns as
  given before.

Run 21 signed the release 1.2 layout off again with these checks, from
commit `0ae83b1` on a clean clone with an empty build folder
([runs/checks_1_2.rst](runs/checks_1_2.rst), section 6). `make signoff`
rebuilt the 1.0 and 1.1 layouts, equal to the signed-off ones by their DEF
and GDS digests, laid out the 1.2 ECO with the released DEF and GDS content
(`c5654aad...`, `63f4c868...`), and ended `SIGNOFF PASS racon_eco2: 31
passed` with the record check against run 20's figures, with its own
checks (5 of 5), the proof of its netlist and its views passing (`signoff:
8 passed, 0 failed`), in 95 minutes, and `make release` then ended `SIGNOFF PASS racon_eco2: 31
passed` with the release bars, in 27 minutes. The worst setup slack is
+0.494 ns and the worst hold slack +0.111 ns over every mode and corner,
`bist_switch` included. The commits after `0ae83b1` change documents and
the class table of the timed runs, which `make signoff` does not run (its
synchronizer row gains the core reset synchronizer's first stage).

## Release 1.2 (ECO)

Release 1.2 corrects two defects of the released design as an ECO on the
routed database of the release 1.1 ECO, which stays as released. The core
reset is sampled on both edges in the core domain, a third register drives
the domain's reset, and every memory enable (functional ports, the ring
window's issue and the BIST collars' operations) is taken low at the edge at
which the core enters reset, through registers that sample the
synchronizer's output. Every core register, and with it every input of the
ten memories, then changes only after a rising edge of `core_clk`, and the
enables are low while the clears of a reset move the other inputs; a pending
access can no longer write a kept word of `coef_ram`, `cal_ram`, `code_ram`
or `log_ram`. A reply ends at its last element or after 140,000 core cycles
of elements (1 ms, one pulse repetition interval of a 1 kHz radar),
whatever `code_ram` holds, and sets the sticky `STATUS` bit 9, `tx_timeout`
(interface specification, sections 3.2, 3.2.1, 3.3, 4.2, 6.10 and 8; review
table, items F1 to F5). `make eco12-sources` applies `eco/rtl_1_2.patch`
and `eco/bench_1_2.patch` after 1.1's to a copy under `build/eco_1_2/src`.
`make eco12-layout` synthesizes it with the release's script, finds the 83
changed and 24 new registers and one changed input of the reset's test
multiplexer, brings their cones into the 1.1 ECO's `6_final.odb` with every
other cell locked, stitches the new flops into the scan chains and joins
them to the clock tree at existing leaves, reroutes only the touched nets,
repairs setup to a 0.45 ns target (the cells of the 1.1 change may be
resized, buffered and moved for it), and fills and seals the layout.
`signoff/racon_eco2.toml` signs it off with the same locked limits, a
`[frozen]` table whose start is the 1.1 ECO's DEF (exceptions in
`signoff/racon_eco2_frozen.toml`, written from the layout) and goals on the
size of the change and a setup slack of at least 0.4 ns
([runs/eco_1_2.rst](runs/eco_1_2.rst)).

Release 1.2 is released by run 19, from commit `bdf7348` on a clean clone
with an empty build folder ([runs/release_1_2.rst](runs/release_1_2.rst)).
`make signoff` rebuilt the layouts of release 1.0 and 1.1, equal to the
signed-off ones by their DEF and GDS digests, laid out the 1.2 ECO and
signed it off: `SIGNOFF PASS racon_eco2: 31 passed`, with the record check,
and its own checks (5 of 5, the ECO floorplan check included), the proof of
its netlist against the patched RTL and its views passed, in 100 minutes.
`make release` then ended `SIGNOFF PASS racon_eco2: 31 passed` with the
release bars, in 25 minutes. Setup slack is +0.494 ns at sign-off, hold
+0.111 ns. The commits from `bdf7348` to `5653a6d` change documents only;
the later ones restore the three checks of the section above.

The timed gate-level runs of the 1.2 netlist pass at the slow and fast
corners with no timing-check message on any memory: latency, the reset
runs with an access of each kept memory and a ring window write pending at
a core reset, and BIST of all ten memories
([runs/gate_delay_1_2.rst](runs/gate_delay_1_2.rst)). A first 1.2 layout,
whose enables came from the core reset alone, had overwritten a kept
`coef_ram` word at the slow corner, because the clears reach the registers
through the reset tree after the next edge
([runs/gate_delay_1_2_first.rst](runs/gate_delay_1_2_first.rst), section
6.3). The host's reload of `coef_ram` after a core reset is withdrawn for
release 1.2 (integration notes, section 10).

![Cells of the 1.1 and 1.2 changes](doc/images/eco_changes.png)

The picture shows where the cells of the two changes stand in the core of
the 1.2 layout (`make eco-picture`, from the working build of commit
`9e1de0c`, whose DEF run 19 rebuilt byte for byte): the 1.1 change around
the filter product and the detector, the 1.2 change beside the keyer and
`cal_ram`, its enable gates beside each memory, and its setup repair on the
filter product's paths.

## Release 1.1 (ECO)

Release 1.1 changes one detection rule. A group of bins that stays open while
some of its bins close at the maximum width of `WIDTH_LIMITS` now gives one
run, at the strongest of those bins, so a long pulse beside an active bin is
logged, and answered when tuned (interface specification, section 6.7;
integration notes, section 9.2). It is made as an ECO on the routed database
of release 1.0, which stays as released: `rtl/` and `tb/` are unchanged, and
`make eco-sources` applies `eco/rtl_1_1.patch` and `eco/bench_1_1.patch` to a
copy under `build/eco/src`. `make eco-layout` synthesizes the patched copy with
the release's script, finds the 33 changed and 23 new registers of the
detector, and brings their cones into the release's `6_final.odb` with every
other cell locked. It also takes the unchanged filter product
`u_core.u_filter.product_im[3]` in the patched synthesis's form, since
sign-off's equivalence check cannot decide it against the release's form,
and takes 19 nets of the detector's change from release gates that give the
same random words. New cells are placed between their fixed neighbours and
spread by an incremental global placement, only the touched nets are
rerouted, and repair touches only the ECO's cells: sizing, three buffers on
long wires, then area recovery. The result is sealed and filled.
`signoff/racon_eco.toml` signs it off with the same locked limits, a
`[frozen]` table whose start is the release layout (exceptions listed in
`signoff/racon_eco_frozen.toml`, written from the layout and compared with
it by make), and goals on the size of the change
([runs/eco_1_1.rst](runs/eco_1_1.rst), [runs/eco_bench.rst](runs/eco_bench.rst)).

Release 1.1 is commit `4717480`. `make signoff` on a clean checkout of that
commit rebuilt both layouts (run 16, 93 minutes), ended `SIGNOFF PASS racon:
30 passed` for release 1.0 and `SIGNOFF PASS racon_eco: 31 passed` for the
ECO, with the pending list empty, and passed all its steps (`signoff: 15
passed, 0 failed`). `make release` on that build passed the release bars of
both configurations with nothing open (68 minutes). The ECO added 822 cells and removed
653, and moved or resized none of the release's; its utilization is 55.996%,
126 um2 of cells under the floorplan check's 56% ceiling. The kit's extra DRC
rules and the stricter antenna deck found no marker on its GDS
([runs/release_1_1.rst](runs/release_1_1.rst), [runs/decks.rst](runs/decks.rst)).

Release 1.1 was first cut at commit `0803833` (run 15). Its ECO layout
passed sign-off but read 56.035% and failed the own floorplan check; its
setup repair had put 130 buffers on the filter product. The fifth attempt
(runs/eco_1_1.rst, section 7) takes detector nets from release gates,
repairs setup by sizing and three wire buffers, and gives spare slack back
as area, for 1,235 um2 less.

## Release 1.0.1

Release 1.0.1 is commit `1349f92`. It keeps the layout of release 1.0 and
corrects its hand-off. The timing models are held against flat timing with
the parasitics that sign-off extracted and may be at most 1 ps optimistic,
where release 1.0's were up to 31 ps optimistic on the ADC inputs, and the
SPEF views are sign-off's own extraction
([runs/views_1_0_1.rst](runs/views_1_0_1.rst)). The final routed netlist is
proved equal to the RTL in `make signoff`, with two planted faults that must
fail ([runs/equivalence_final.rst](runs/equivalence_final.rst)). Timed
gate-level runs with the layout's SDF are added
([runs/gate_delay.rst](runs/gate_delay.rst)), and the order in which the host
must load the memories before it enables detection is specified
([runs/early_detect.rst](runs/early_detect.rst)). `make signoff` on a clean
checkout of that commit rebuilt the same netlist and DEF as release 1.0, byte
for byte, ended `SIGNOFF PASS racon: 30 passed` and passed all ten own steps
(`signoff: 10 passed, 0 failed`, 84 minutes), and `make release` on that
build ended `SIGNOFF PASS racon: 30 passed` with nothing open (27 minutes).
`signoff/pending` held no row of release 1.0. The run is run 12
([runs/release_1_0_1.rst](runs/release_1_0_1.rst)).

## Release 1.0

Release 1.0 is commit `3721591`: a clean `make signoff` ended `SIGNOFF PASS
racon: 30 passed` with every own check, and `make release` ended `SIGNOFF
PASS` with nothing open ([runs/release_1.rst](runs/release_1.rst)). Its RTL
and outline are frozen (commit `f337352`, die 3,570.00 x 1,803.06 um,
6,436,924 um2), and `make signoff` still rebuilds and signs off its layout.

## Targets and results

The figures of release 1.0 and 1.0.1 are those of runs 10 to 12, 15 and 16,
which gave the same layout; those of release 1.1 come from run 16 and those
of release 1.2 from run 19, its release run (commit `bdf7348`). The rows of
the BIST enable switch and the skew come from the working build of the
restored checks, which rebuilt each layout with its released content
(runs/checks_1_2.rst), and run 21 signed the 1.2 layout off again with them.

| Target | Required | Release 1.0 and 1.0.1 | Release 1.1 | Release 1.2 | Source | State |
|---|---|---|---|---|---|---|
| Retune latency | at most 160 core cycles | 99.4 cycles | 99.4 cycles | 100.4 cycles (100.6 and 99.9 in the timed runs at slow and fast) | bench `test=latency` | met |
| Throughput | 50 MS/s | 50.00 MS/s | 50.00 MS/s | 50.00 MS/s | bench `test=virus` | met |
| Setup, every mode and corner, 5% OCV | no negative slack | +0.494 ns (func, bist, slow) | +0.148 ns | +0.494 ns, on release 1.0's limiting path, also in `bist_switch` | sign-off slack | met |
| Hold, every mode and corner | no negative slack | +0.124 ns (fast) | +0.124 ns | +0.111 ns | sign-off slack | met |
| Static IR drop at 1.25 x virus power | at most 2% (1.6% at the virus power) | 0.84% (10.09 mV) at 124.36 mW | 0.84% (10.11 mV) at 124.57 mW | 0.84% (10.13 mV) at 124.93 mW | sign-off ir, [doc/ir_report.rst](doc/ir_report.rst) | met |
| Core clock skew | at most 0.7 ns | 0.517 / 0.330 / 0.228 ns | 0.531 / 0.338 / 0.230 ns | 0.558 / 0.353 / 0.242 ns | `scripts/check_clock_skew.tcl` (slow / typical / fast), each corner on its scaled extraction | met |
| Memory BIST enable switch at 140 MHz, every `A_BIST_EN` and `B_BIST_EN` | settled 1.0 ns before the port clock's falling edge, and not before the launching edge at its clock pin | setup +1.643 ns (slow), hold +0.117 ns (fast) | +1.634 ns, +0.117 ns | +1.587 ns, +0.118 ns | `scripts/check_bist_enable.tcl`; sign-off mode `bist_switch` (1.2) | met |
| Utilization at RTL freeze | 52% | 52.5% placed; 55.913% routed | 55.996% routed | 56.219% routed, reported against the freeze figure; every 50 um bin that the change touches at most 92.1% (ceiling 93%), no overflowing gcell edge on the change's nets | runs/outline.rst, sign-off placement, `make eco-checks`, `make eco12-checks` | met; the 56% ceiling holds the layout at RTL freeze, an ECO layout its bins |
| DRC with seal ring and fill, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs | met |
| The kit's extra DRC rules, stricter antenna deck | clean | 0 markers, 0 markers in 31 rules | 0 markers, 0 markers in 31 rules | 0 markers, 0 markers in 31 rules | `make drc-extra`, `make antenna-strict` on run 10; `make eco-drc-extra`, `make eco-antenna-strict` on the trial build of run 16's ECO GDS; `make eco12-drc-extra`, `make eco12-antenna-strict` on the 1.2 GDS of the working build, equal in content to run 19's | met |
| Equivalence of the final netlist with the RTL | proved | proved, 2,893 compare points | proved by the equivalence checker, and sign-off's `equiv` proves all 8,456 registers against the patched synthesis | proved by the equivalence checker, and sign-off's `equiv` proves all 8,480 registers against the patched synthesis | `make equivalence-final`, `make eco-equivalence`, `make eco12-equivalence`, sign-off equiv | met |
| Size | about 31,000 cells | 36,800 synthesized cells | 36,882 | 37,020 | sign-off size, runs/sizing.rst | 19% over the estimate |

Functional figures: coverage 98.0% of lines and 97.9% of branches at 1.0,
98.0% and 98.0% at 1.1, and 98.1% and 98.0% at 1.2; 27 of 30 mutants caught
(17 of 20 in control logic) at 1.0 and 1.1, and 26 of 30 (18 of 20) at 1.2,
whose one new survivor (`allow` of `dl_ram[0]` held at 1) the memory BIST
unit bench catches ([runs/release_1_2.rst](runs/release_1_2.rst), section
2); gate-level simulation 24 of 24 runs at each release. The sign-off's bench
keeps twelve runs of at most 40 seconds together, its own limit, so the 1.2
cases run in the own bench (`make eco12-bench-check`, and the chip bench with
`tb/bench.f`). CI (`.ci/run` on a clean clone with an empty home
folder) passed all six steps on commit `0ae83b1` in 13.4 minutes, beside
run 21's layouts; release 1.0's function groups took 13.3 minutes of it and
the patched design's 9.5, in lanes of their own
([runs/ci_time.rst](runs/ci_time.rst) for the lanes).

Hand-off, all built from the final layouts:

| Item | Where | State |
|---|---|---|
| Sealed and filled GDS | `build/flow/final/racon_top.gds`, 1.1 `build/eco/final/racon_top.gds`, 1.2 `build/eco_1_2/final/racon_top.gds` (`make signoff`, `make signoff-1.0`, `make signoff-1.1`) | all three signed off (SIGNOFF PASS) |
| LEF abstract, Liberty per corner, netlists with and without physical cells, SPEF per corner (sign-off's extraction), SDC per mode | `build/flow/views/`, `build/eco/views/`, `build/eco_1_2/views/` (`make views`, `make eco-views`, `make eco12-views`); [doc/views.rst](doc/views.rst) | held against their references |
| IR map and report under the virus workload | [doc/ir_report.rst](doc/ir_report.rst) | 0.84% VDD at each release; maps of 1.0 only |
| Timing reports of every mode and corner | `make timing-reports` (`FLOW_BUILD=build/eco_1_2` for 1.2, with `bist_switch`), [runs/timing_reports.rst](runs/timing_reports.rst) | all met |
| BIST on the final netlist, memory faults on RTL and netlist | `make bist-fault`, [runs/bist_netlist.rst](runs/bist_netlist.rst) | pass at 1.0 and at 1.2, zero-delay |
| Timed gate-level runs at slow and fast | `make sdf gate-delay`, [runs/gate_delay.rst](runs/gate_delay.rst), [runs/gate_delay_1_2.rst](runs/gate_delay_1_2.rst) | 1.0: latency, BIST and scan pass, the reset run fails on a listed miss; 1.2: latency, resets, `reset_access` and BIST pass at slow and fast with no memory message and each message class limited to its cause, the scan capture differs between corners (listed miss) |
| Integration notes and pad table | [doc/integration.rst](doc/integration.rst), `make pad-table` | complete |

## Open

- `make early-detect` on release 1.2 fails on 13 of 19 starts of the early
  order (detection and keyer enabled before the memory load), which do not
  retune within the bench's window: a reply accepted during the load, which
  the time-out bounds at 1 ms, still runs at the case's tone. Every reply
  ended within the 140,002 core cycles at the pin that the interface
  specification gives (section 6.10) from every start, on the RTL and on the
  1.2 netlist, every recovery run passed, and the planted word was caught
  ([runs/early_detect_1_2.rst](runs/early_detect_1_2.rst)). The 13 runs stay
  in as listed misses, and the host's bring-up order stays a rule.
- The timed scan capture differs between the corners in 229 bits of memory
  read data, which the shift leaves undefined; the shift of all four chains
  passes at both corners ([runs/gate_delay_1_2.rst](runs/gate_delay_1_2.rst),
  section 5).
- Sign-off times the recovery of every register's reset pin, but not the
  path on from a register's clear through its output, which the timer does
  not propagate. Release 1.2 keeps every memory enable off that path, and
  the timed runs show the rest only for the registers and resets that they
  reach: at the slow corner two data registers of the descriptor log
  (`u_core.u_log.issued[23]` and `[26]`), read only behind a cleared valid
  flag, sample the clears one cycle late. Their class `reset-entry` names
  that register alone, and a message on any other register in that window
  fails the run ([runs/gate_delay_1_2.rst](runs/gate_delay_1_2.rst)).
- The sign-off's bench keeps the twelve runs of release 1.1, its limit of
  runs and of 40 seconds together, so the 1.2 tests (the memory-input check
  with `reset_access`, the reply cases and the 1.1 rule's cases) run in the
  own chip bench and `make eco12-bench-check` only. At 1.2 the sign-off's
  mutation check caught 26 of 30 and 18 of 20 (runs 19 and 20). Of its
  survivors (4, 8, 10 and 25; 91 and 105 in control logic), 25 fails the
  memory BIST unit bench; 4, 8, 10, 91 and 105 were traced on release 1.0
  ([runs/mutant_tests.rst](runs/mutant_tests.rst)) and not again on 1.2.
- The ECO's cone comparison takes a cone whose structure differs and whose
  random words agree as unchanged, where the cone reads no new register.
  Release 1.2 takes no net by random words, after 82 nets taken that way in
  a trial left 56 registers unequal; sign-off's `equiv` and the equivalence
  checker prove the final netlist ([runs/eco_1_2.rst](runs/eco_1_2.rst),
  section 6).
- Core clock skew is 0.558 ns at slow in release 1.2 (0.531 ns at 1.1) on
  the slow corner's scaled extraction, inside the 0.7 ns target. Its latest
  sink is the keyer's `transmit_timeout_pulse`, a register of the 1.2
  change joined to an existing leaf (2.503 ns, against 2.436 ns for the
  latest sink of 1.1); the cause was not traced further.
- The locked limits give the clock and port limits for `func` and `bist`
  only, so `signoff/racon_eco2.toml` gives `bist_switch` the same values
  for the sign-off's `sdc` check; without them the check failed on every
  clock and port of the mode. The sign-off configurations of releases 1.0
  and 1.1 have no `bist_switch` mode: their layouts pass the own enable
  check (setup +1.643 and +1.634 ns at slow, hold +0.117 ns at fast), and
  they were not signed off in the mode.
- The class table of release 1.0's timed runs was not limited to its causes
  or run again; its `power-up`, `reset-assertion` and `scan-data` rows
  cover every instance in their windows, as written for that release
  ([runs/gate_delay.rst](runs/gate_delay.rst)).
- The ECO floorplan check's density ceiling, 93%, is the densest 50 um bin of
  release 1.0; the densest bin that the 1.2 change touches reads 92.1%.
- In zero-delay simulation the memory-input check fails on the 1.1 RTL only
  at the delay-line memories during BIST: on the kept memories the 1.1 RTL
  clears the enable in the same time step as the address, so the pending
  access is dropped there, and the hazard of review item F4 shows only with
  delays ([runs/eco_bench_1_2.rst](runs/eco_bench_1_2.rst), section 3). The
  check is bound in the own benches, not in the sign-off's bench, whose rules
  refuse a bind, and under `+timed` it judges no pins, leaving them to the
  macros' own timing checks.
- The core enters reset at the third core edge after `core_rst_n` falls in
  release 1.2, the synthesizer outputs reach 0 within five core cycles of
  the pin, and the core clock must run during a reset (interface
  specification, section 3.2). In zero-delay runs the bench's five-cycle
  watch would pass an entry one or two cycles later still; the capture unit
  bench checks the exact edges.
- A ring reset clearing `tx_timeout` is not tested. The early-detection
  test judges bit 9 from a reply's length at the pin (140,000 to 140,002
  cycles), so a reply whose last element ended exactly at the limit would be
  misjudged. In `reset_access` a zero-width glitch of a memory enable would
  set a pending flag and weaken the test without failing it.
- The 1.2 chip bench names each test twice, in the main dispatch and in its
  family's block; a test added to the main list alone would run nothing
  there and rely on the bench's watchdog to fail.
- The timing models are up to 0.40 ns pessimistic on the synthesizer outputs
  (the shared clock path's derate) at 1.2, and an integrator must apply the
  chip's derates and a multicycle relation for `synth_clk`
  ([doc/views.rst](doc/views.rst), section 2). They were held against flat
  timing with sign-off's parasitics in the layout tool's timer, not against
  sign-off's own reports.
- The own equivalence proofs merge each clock gate copy into its original
  only after its three inputs were traced to the same drivers; scan shift,
  the clock gates' test enable and the lockup latches are covered by the scan
  shift simulation alone ([runs/equivalence_final.rst](runs/equivalence_final.rst)).
- At 1.0 and 1.1 four mutants survive the sign-off's bench and are shown out
  of reach at the pins; mutants 10 and 105 are caught by the own
  memory-fault runs (`make bist-fault-mutants`), which the sign-off's
  mutation check does not run ([runs/mutant_tests.rst](runs/mutant_tests.rst)).
- The memory BIST enable check is bound in the own benches, the scan shift
  and the own netlist runs, not in the sign-off's bench and gate-level runs
  ([runs/bist_enable.rst](runs/bist_enable.rst), section 7).
- The size is 19% over the requirement's estimate of 31,000 cells; three
  taps would come nearer but give nine SRAMs, so the design keeps four
  (runs/sizing.rst). The locked limit `cells = 62000` is twice that
  estimate; nothing fails on it, so it has no pending row.
- The stricter antenna deck was not seen to fail on a planted long net in a
  GDS; its marker count and its deck writer were seen to fail on planted
  inputs (`make -f flow.mk check-faults`).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, `interface.rst`), review table (`design_review.rst`), integration notes (`integration.rst`, with `pad_table.rst` generated by `make pad-table`) |
| `rtl/` | SystemVerilog, one module per file, list in `rtl/files.f` |
| `tb/` | Top-level testbench; unit benches in `tb/unit/` |
| `model/` | Bit-accurate reference model; it writes `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`, and `bist_switch` for the sign-off only), by clock and interface |
| `flow/` | Floorplan, pad ring, power grid, scan, placement and report scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/` | Sign-off configurations of release 1.0 (`racon.toml`), of the 1.1 ECO (`racon_eco.toml`) and of the 1.2 ECO (`racon_eco2.toml`), with their frozen exceptions (`racon_eco_frozen.toml`, `racon_eco2_frozen.toml`, written by `scripts/eco_frozen.py`), the digests of the released layouts, locked limits, pending list |
| `eco/` | Engineering changes on the released RTL and bench (`rtl_1_1.patch`, `bench_1_1.patch`, `rtl_1_2.patch`, `bench_1_2.patch`) and the patched designs' descriptions for the sign-off (`design.json`, `design_1_2.json`); `eco.mk` applies, lays out, checks and signs them off |
| `runs/` | Table of runs and run records |
| `scripts/` | Own checks (floorplan targets, skew, the BIST enable switch, TopMetal2 spacing, density, fill spacing, strict antenna deck, four-state, scan shift, the functional copy of a routed netlist for equivalence, the ECO's cone comparison), reports (timing by mode, the corners' copies of the extraction, IR map, pad table, detection cases of the reference model), SDF and timed-run scripts (`gate_delay.mk`), pictures and the bench runner |

## Use

The test command is `make ci` (what `.ci/run` calls): the model's self-check,
the sign-off groups lock, design, bench, coverage and mutants on release 1.0
and on the patched design of release 1.2, the newest, the flow through
global placement with its constraint, macro and supply checks, the
floorplan target check, equivalence of the placed netlist with the RTL, and
`signoff run --early` on the placed layout. The sign-off groups run beside
the flow, on 12 and 3 cores. Each step writes its log to `build/ci/`, and
the run ends with a table of step times.

`make signoff` signs off release 1.2. It rebuilds the release 1.0 layout to
GDS with seal ring and fill, holds its DEF and GDS to the digests of the
signed-off layout (`signoff/released_layouts.txt`, `make released-1.0`),
lays out the 1.1 ECO from it (`make eco-layout`) and holds that in the same
way (`make released-1.1`), and lays out the 1.2 ECO from the 1.1 database
(`make eco12-layout`). Two lanes then run side by side: the whole sign-off
command on the 1.2 layout (`signoff/racon_eco2.toml`), and its own checks
(`make eco12-checks`: the four-state bring-up, the scan shift through every
chain, core clock skew at every corner on its scaled extraction, the BIST
enable switch at slow and fast, TopMetal2 spacing, density, each check
against a planted fault, and the ECO floorplan check) with the proof
of its netlist against the patched RTL (`make eco12-equivalence`). Its
hand-off views come last (`make eco12-views`). `make release` runs the
sign-off's release bars on release 1.2. `make signoff-1.0` and `make
signoff-1.1` sign off the earlier releases in full, with their own checks
and views, and `make release-1.0` and `make release-1.1` run their bars.
`make -f flow.mk drc-extra` and `make -f flow.mk antenna-strict` run the
kit's extra DRC rules and the stricter antenna deck on the final GDS (about
70 and 36 minutes), `make eco-drc-extra` and `make eco-antenna-strict` on the
1.1 ECO's, and `make eco12-drc-extra` and `make eco12-antenna-strict` on
the 1.2 ECO's.

Other targets: `make model` (rewrites `tests/cases/`), `make bench` (all
bench runs), `make unit-bist` and `make unit-bist-planted` (the memory BIST
enable check and its planted failure), `make bist-fault` and `make
bist-fault-mutants` (memory faults on RTL and netlist, and against the
sign-off's mutated design), `make sdf` and `make gate-delay` (SDF of the
final layout from sign-off's parasitics, and the timed runs of the final
netlist at slow and fast, about two hours), `make early-detect` (detection
enabled before the memory load, on the RTL and the final netlist), `make
eco-sources`, `make eco-bench-check` (the 1.1 bench runs on the 1.0 and the
patched RTL) and `make eco-function`, the same `eco12-*` targets for release
1.2 (`make eco12-bench-check` runs the 1.2 tests on the 1.1 and 1.2 RTL),
`make eco12-unit-bist`, `make eco12-areas` (area of each item of the
change), `make eco-picture`, `make synth`, `make place`, `make equivalence`.
Build output goes to `build/`, which may be a link to a cache folder. A
stage of the flow is redone when the content of its inputs changes.

The project needs the `signoff` command, the team tools named in
[tools/README.rst](tools/README.rst), OpenROAD with the OpenROAD flow scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys, Verilator, KLayout
and Python 3 with NumPy.
