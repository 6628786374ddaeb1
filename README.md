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

The picture is the sealed and filled GDS of run 10 (flow of commit
`86d2d04`), drawn by `scripts/gds_image.py`: memory row N on the north edge,
row M below channel A, the south band with `coef_ram` and `log_ram` above the
36-pad south edge, metal fill and the seal ring.

## Release 1.0

Release 1.0 is commit `3721591`. `make signoff` on a clean checkout of that
commit, with an empty build folder, rebuilt the layout to the sealed and
filled GDS, ended `SIGNOFF PASS racon: 30 passed` (the record check
included), and passed every own check, the hand-off views included
(`signoff: 7 passed, 0 failed`). `make release` (`signoff run
signoff/racon.toml --release`) on that build then ended `SIGNOFF PASS` with
nothing open. `signoff/pending` is empty. The run, its figures and the views
are in [runs/release_1.rst](runs/release_1.rst). The RTL and the outline are
frozen (commit `f337352`, die 3,570.00 x 1,803.06 um, 6,436,924 um2). The
release layout equals that of run 10 (flow of commit `86d2d04`), the whole
sign-off with `--record` that wrote `runs/signoff.csv`, and the table gives
each target of the requirement against its figures. Later commits change
records, the README, an own GDS comparison script and the own chip bench's
enable check (under a define that no step of `make signoff` sets); no file
that `make signoff` reads otherwise changed.

## Targets and results

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Retune latency | at most 160 core cycles | 99.4 cycles | bench `test=latency`, run 10 | met |
| Throughput | 50 MS/s | 50.00 MS/s | bench `test=virus`, run 10 | met |
| Setup, every mode and corner, 5% OCV | no negative slack | +0.494 ns (func, bist, slow) | run 10 | met |
| Hold, every mode and corner | no negative slack | +0.124 ns (fast); memories +0.23 ns | run 10; runs/hold_margin.rst | met |
| Static IR drop at 1.25 x virus power | at most 2% (1.6% at the virus power) | 1.05% (12.61 mV, VDD) at 1.25 x 124.36 mW; 0.84% (10.09 mV) at the workload | run 10 (runs/signoff_3.rst), [doc/ir_report.rst](doc/ir_report.rst) | met |
| Core clock skew | at most 0.7 ns | 0.483 / 0.330 / 0.243 ns (slow / typical / fast) | `scripts/check_clock_skew.tcl`, run 10 | met |
| Utilization at RTL freeze | 52% | 52.5% placed; 55.9% routed with clock trees and repair | runs/outline.rst, run 10 | met at freeze |
| DRC with seal ring and fill, LVS | clean | main rules and density 0, LVS clean | run 10 | met |
| The kit's extra DRC rules | clean | 0 markers (the kit's 771 bond-pad markers noted, not counted) | `make drc-extra` on run 10's GDS, runs/decks.rst | met |
| Stricter antenna deck | clean | 0 markers in 31 rules | `make antenna-strict` on run 10's GDS, runs/decks.rst | met |
| Size | about 31,000 cells | 36,800 synthesized cells at four taps | run 10; runs/sizing.rst | 19% over the estimate |

Functional figures of run 10 and of the release run: coverage 98.0% of
lines and 97.9% of branches, 27 of 30 mutants caught (17 of 20 in control
logic with the BIST status check), gate-level simulation 24 of 24 runs.
CI (`.ci/run` on a clean clone with an empty home folder) passed all five
steps in 7.2 minutes on commit `d35cb5e`, the release record's commit
([runs/ci_time.rst](runs/ci_time.rst) gives the steps).

Hand-off, all built from the final layout:

| Item | Where | State |
|---|---|---|
| Sealed and filled GDS | `build/flow/final/racon_top.gds` (`make signoff`) | signed off |
| LEF abstract, Liberty per corner, netlists with and without physical cells, SPEF per corner, SDC per mode | `build/flow/views/` (`make views`, part of `make signoff`); [doc/views.rst](doc/views.rst) | held against its reference, all pass (the SPEF files by their unit line only) |
| IR map and report under the virus workload | [doc/ir_report.rst](doc/ir_report.rst) | 0.84% VDD, 0.62% VSS; 1.05% at 1.25 x |
| Timing reports of every mode and corner | `make timing-reports`, [runs/timing_reports.rst](runs/timing_reports.rst) | all met |
| BIST on the final netlist, memory faults on RTL and netlist | `make bist-fault`, [runs/bist_netlist.rst](runs/bist_netlist.rst) | pass, zero-delay |
| Integration notes and pad table | [doc/integration.rst](doc/integration.rst), `make pad-table` | complete |

Open:

- Four mutants survive the sign-off's bench and are shown out of reach at
  the pins; mutants 10 and 105, which change only the report of a failing
  memory, are caught by the own memory-fault runs (`make
  bist-fault-mutants`), which the sign-off's mutation check does not run, so
  they still count as survivors there ([runs/mutant_tests.rst](runs/mutant_tests.rst)).
- The timing models are 25 to 31 ps optimistic on input setup (the writer
  leaves the derate off the capture clock's pad and multiplexer) and up to
  0.40 ns pessimistic on the synthesizer outputs; an integrator must apply
  the chip's derates and a multicycle relation for `synth_clk`
  ([doc/views.rst](doc/views.rst), section 2).
- The memory BIST enable check is bound in the own benches, the scan shift
  and the own netlist runs, not in the sign-off's bench and gate-level runs,
  whose bench rules refuse a bind. From some random starts the check used
  to stop before the first reset, on power-up values; it now arms at the
  first reset ([runs/bist_enable.rst](runs/bist_enable.rst), section 7).
- No simulation carries cell delays; the gate-level runs are zero-delay and
  the corners are covered by static timing alone.
- The chip bench now passes in the four-state simulator on the RTL and the
  final netlist (three bench faults fixed, no RTL fault), and from random
  starts 2 to 7 of the RTL once the BIST enable check waited for the first
  reset ([runs/four_state_bench.rst](runs/four_state_bench.rst)); the
  netlist runs used one start, and nothing checks the design before its
  first reset.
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
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `runs/` | Table of runs and run records |
| `scripts/` | Own checks (floorplan targets, skew, TopMetal2 spacing, density, fill spacing, strict antenna deck, four-state, scan shift), reports (timing by mode, IR map, pad table, detection cases of the reference model), pictures and the bench runner |

## Use

The test command is `make ci` (what `.ci/run` calls): the model's self-check,
the sign-off groups lock, design, bench, coverage and mutants, the flow
through global placement with its constraint, macro and supply checks, the
floorplan target check, equivalence of the placed netlist with the RTL, and
`signoff run --early` on the placed layout. The sign-off groups run beside
the flow, on 12 and 3 cores. Each step writes its log to `build/ci/`, and the
run ends with a table of step times. `make signoff` rebuilds the
layout to GDS with seal ring and fill, runs the whole sign-off command and
the own checks: the four-state bring-up, the scan shift through every chain
of the final netlist, core clock skew at every corner, TopMetal2 spacing,
density, each of those checks against a planted fault, and the floorplan
targets, and the hand-off views with their checks (`make views`). `make
release` runs the sign-off's release bars on that build. `make -f flow.mk drc-extra` and `make -f flow.mk antenna-strict`
run the kit's extra DRC rules and the stricter antenna deck on the final
GDS (about 70 and 36 minutes). Other targets: `make model`
(rewrites `tests/cases/`), `make bench` (all bench runs), `make unit-bist`
and `make unit-bist-planted` (the memory BIST enable check and its planted
failure), `make bist-fault` and `make bist-fault-mutants` (memory faults on
RTL and netlist, and against the sign-off's mutated design), `make synth`, `make place`, `make equivalence`. Build output goes
to `build/`, which may be a link to a cache folder. A stage of the flow is
redone when the content of its inputs changes.

The project needs the `signoff` command, the team tools named in
[tools/README.rst](tools/README.rst), OpenROAD with the OpenROAD flow scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys, Verilator, KLayout
and Python 3 with NumPy.
