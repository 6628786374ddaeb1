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
which gave the same layout; those of release 1.1 come from run 16.

| Target | Required | Release 1.0 and 1.0.1 | Release 1.1 | Source | State |
|---|---|---|---|---|---|
| Retune latency | at most 160 core cycles | 99.4 cycles | 99.4 cycles | bench `test=latency` | met |
| Throughput | 50 MS/s | 50.00 MS/s | 50.00 MS/s | bench `test=virus` | met |
| Setup, every mode and corner, 5% OCV | no negative slack | +0.494 ns (func, bist, slow) | +0.148 ns | sign-off slack | met |
| Hold, every mode and corner | no negative slack | +0.124 ns (fast) | +0.124 ns | sign-off slack | met |
| Static IR drop at 1.25 x virus power | at most 2% (1.6% at the virus power) | 0.84% (10.09 mV) at 124.36 mW | 0.84% (10.11 mV) at 124.57 mW | sign-off ir, [doc/ir_report.rst](doc/ir_report.rst) | met |
| Core clock skew | at most 0.7 ns | 0.483 / 0.330 / 0.243 ns | 0.495 / 0.338 / 0.248 ns | `scripts/check_clock_skew.tcl` (slow / typical / fast) | met |
| Utilization at RTL freeze | 52% | 52.5% placed; 55.913% routed | 55.996% routed, under the floorplan check's 56% ceiling | runs/outline.rst, sign-off placement, `make eco-checks` | met |
| DRC with seal ring and fill, LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs | met |
| The kit's extra DRC rules, stricter antenna deck | clean | 0 markers, 0 markers in 31 rules | 0 markers, 0 markers in 31 rules | `make drc-extra`, `make antenna-strict` on run 10; `make eco-drc-extra`, `make eco-antenna-strict` on the trial build of run 16's ECO GDS | met |
| Equivalence of the final netlist with the RTL | proved | proved, 2,893 compare points | proved by the equivalence checker, and sign-off's `equiv` proves all 8,456 registers against the patched synthesis | `make equivalence-final`, `make eco-equivalence`, sign-off equiv | met |
| Size | about 31,000 cells | 36,800 synthesized cells | 36,882 | sign-off size, runs/sizing.rst | 19% over the estimate |

Functional figures: coverage 98.0% of lines and 97.9% of branches at 1.0, and
98.0% and 98.0% at 1.1; 27 of 30 mutants caught (17 of 20 in control logic) at both;
gate-level simulation 24 of 24 runs at 1.0 and 24 of 24 at 1.1. CI
(`.ci/run` on a clean clone with an empty home folder) passed all six steps in
22.6 minutes on commit `4717480`, with `make release` of run 16 beside it
(the patched design's bench and function groups took 13 of them), and in
19.3 minutes on commit `48839f0` alone (11 of them). The commits after it
change documents only.

Hand-off, all built from the final layouts:

| Item | Where | State |
|---|---|---|
| Sealed and filled GDS | `build/flow/final/racon_top.gds`, ECO `build/eco/final/racon_top.gds` (`make signoff`) | both signed off (SIGNOFF PASS) |
| LEF abstract, Liberty per corner, netlists with and without physical cells, SPEF per corner (sign-off's extraction), SDC per mode | `build/flow/views/`, ECO `build/eco/views/` (`make views`, `make eco-views`, both in `make signoff`); [doc/views.rst](doc/views.rst) | held against their references; models at most 1 ps optimistic |
| IR map and report under the virus workload | [doc/ir_report.rst](doc/ir_report.rst) | 0.84% VDD at 1.0, 0.84% (10.11 mV) at 1.1; maps of 1.0 only |
| Timing reports of every mode and corner | `make timing-reports`, [runs/timing_reports.rst](runs/timing_reports.rst) | all met |
| BIST on the final netlist, memory faults on RTL and netlist | `make bist-fault`, [runs/bist_netlist.rst](runs/bist_netlist.rst) | pass, zero-delay |
| Timed gate-level runs at slow and fast | `make sdf gate-delay`, [runs/gate_delay.rst](runs/gate_delay.rst) | latency, BIST and scan pass; the reset run fails on a listed miss |
| Integration notes and pad table | [doc/integration.rst](doc/integration.rst), `make pad-table` | complete |

## Open

- The release 1.1 ECO layout stands 126 um2 of cells (0.004 points) under
  the floorplan check's 56% utilization ceiling, which the check applies to
  the plan's 52% at RTL freeze. A later ECO that adds two scan flops would
  cross it; release 1.0 left 2,756 um2 for all ECOs
  ([runs/eco_1_1.rst](runs/eco_1_1.rst), section 7).
- The ECO's area recovery gave the setup slack beyond the flow's margin back
  as area: worst setup at sign-off is +0.148 ns, against +0.494 ns at 1.0.
- The ECO's patch takes a release cell for a net of the patched synthesis
  when the two give equal words on 4,096 random patterns, and takes 19 nets
  of the detector's change from release gates by the same test; that is no
  proof. Sign-off's equiv check and the equivalence checker prove the
  result, and the first attempt without the comparison put inverted nets
  into the filter product, which sign-off's check found
  ([runs/eco_1_1.rst](runs/eco_1_1.rst), sections 6 and 7).
- The timed gate-level runs (`make gate-delay`) ran on the release 1.0
  netlist only, not on the ECO netlist.
- The timed reset run shows `coef_ram` accessed while its address pins move
  at the first core edge after `core_rst_n` falls, at both corners. The
  memory must keep its contents through a core reset, so a word can be lost.
  The fix needs an RTL change and is left to a later ECO
  ([runs/gate_delay.rst](runs/gate_delay.rst)). The timed runs used one
  start each and the slow and fast corners only, and only three of the
  bench's twelve tests ran timed.
- With detection and the keyer enabled before the memories are loaded and no
  second core reset, the chip did not retune on a later interrogation from 6
  of 8 random starts of the RTL and 4 of 4 of the final netlist: a reply
  begun on unloaded memories runs until a last code element, with the
  amplifier on. The interface specification (section 3.3) now requires the
  memories to be loaded before `keyer_en`; bounding the reply is left to a
  later ECO, and `make early-detect` fails until then
  ([runs/early_detect.rst](runs/early_detect.rst)).
- Two outcomes of the 1.1 rule have no chip case: the tuned bin closing
  without qualifying while another bin closes at the limit, and another bin
  closing at the limit while the tuned bin stays open. No chip case has 16
  runs in one frame that include runs at the limit
  ([runs/eco_bench.rst](runs/eco_bench.rst)).
- The timing models are up to 0.39 ns pessimistic on the synthesizer outputs
  (the shared clock path's derate) and 5 ps on `ring_dout` (not traced); an
  integrator must apply the chip's derates and a multicycle relation for
  `synth_clk` ([doc/views.rst](doc/views.rst), section 2). They were held
  against flat timing with sign-off's parasitics in the layout tool's timer,
  not against sign-off's own reports.
- The own equivalence proofs merge each clock gate copy into its original
  only after its three inputs were traced to the same drivers; scan shift,
  the clock gates' test enable and the lockup latches are covered by the scan
  shift simulation alone ([runs/equivalence_final.rst](runs/equivalence_final.rst)).
- Four mutants survive the sign-off's bench and are shown out of reach at
  the pins; mutants 10 and 105 are caught by the own memory-fault runs
  (`make bist-fault-mutants`), which the sign-off's mutation check does not
  run ([runs/mutant_tests.rst](runs/mutant_tests.rst)). The same six survive
  on the patched design.
- The memory BIST enable check is bound in the own benches, the scan shift
  and the own netlist runs, not in the sign-off's bench and gate-level runs,
  whose bench rules refuse a bind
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
| `constraints/` | SDC by mode (`func`, `shift`, `bist`), by clock and interface |
| `flow/` | Floorplan, pad ring, power grid, scan, placement and report scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/` | Sign-off configurations of release 1.0 (`racon.toml`) and of the 1.1 ECO (`racon_eco.toml`, with its frozen exceptions in `racon_eco_frozen.toml`, written by `scripts/eco_frozen.py`), locked limits, pending list |
| `eco/` | Engineering changes on the released RTL and bench (`rtl_1_1.patch`, `bench_1_1.patch`) and the patched design's description for the sign-off (`design.json`); `eco.mk` applies, lays out, checks and signs them off |
| `runs/` | Table of runs and run records |
| `scripts/` | Own checks (floorplan targets, skew, TopMetal2 spacing, density, fill spacing, strict antenna deck, four-state, scan shift, the functional copy of a routed netlist for equivalence, the ECO's cone comparison), reports (timing by mode, IR map, pad table, detection cases of the reference model), SDF and timed-run scripts (`gate_delay.mk`), pictures and the bench runner |

## Use

The test command is `make ci` (what `.ci/run` calls): the model's self-check,
the sign-off groups lock, design, bench, coverage and mutants on release 1.0
and on the patched design of release 1.1, the flow through global placement
with its constraint, macro and supply checks, the floorplan target check,
equivalence of the placed netlist with the RTL, and `signoff run --early` on
the placed layout. The sign-off groups run beside the flow, on 12 and 3
cores. Each step writes its log to `build/ci/`, and the run ends with a table
of step times.

`make signoff` rebuilds the release 1.0 layout to GDS with seal ring and
fill. It then runs two lanes side by side. The first runs the whole sign-off
command on release 1.0 and the own checks: the four-state bring-up, the scan
shift through every chain of the final netlist, core clock skew at every
corner, TopMetal2 spacing, density, each of those checks against a planted
fault, the floorplan targets, and the proof of the final netlist against the
RTL with its two planted faults. The second lays out the 1.1 ECO from the
routed release database (`make eco-layout`), runs the whole sign-off command
on it (`signoff/racon_eco.toml`), the same own checks (`make eco-checks`) and
the proof of the ECO netlist (`make eco-equivalence`). The hand-off views of
both layouts come last (`make views`, `make eco-views`). `make release` runs
the sign-off's release bars on both configurations. `make -f flow.mk
drc-extra` and `make -f flow.mk antenna-strict` run the kit's extra DRC rules
and the stricter antenna deck on the final GDS (about 70 and 36 minutes), and
`make eco-drc-extra` and `make eco-antenna-strict` on the ECO's.

Other targets: `make model` (rewrites `tests/cases/`), `make bench` (all
bench runs), `make unit-bist` and `make unit-bist-planted` (the memory BIST
enable check and its planted failure), `make bist-fault` and `make
bist-fault-mutants` (memory faults on RTL and netlist, and against the
sign-off's mutated design), `make sdf` and `make gate-delay` (SDF of the
final layout from sign-off's parasitics, and the timed runs of the final
netlist at slow and fast, about two hours), `make early-detect` (detection
enabled before the memory load, on the RTL and the final netlist), `make
eco-sources`, `make eco-bench-check` (the 1.1 bench runs on the 1.0 and the
patched RTL) and `make eco-function`, `make synth`, `make place`, `make
equivalence`. Build output goes to `build/`, which may be a link to a cache
folder. A stage of the flow is redone when the content of its inputs changes.

The project needs the `signoff` command, the team tools named in
[tools/README.rst](tools/README.rst), OpenROAD with the OpenROAD flow scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys, Verilator, KLayout
and Python 3 with NumPy.
