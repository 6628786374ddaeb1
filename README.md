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

The picture is the final layout of commit `fb178cb` (`make signoff` on a
clean checkout): memory row N on the north edge, row M below channel A, the
south band with `coef_ram` and `log_ram` above the 36-pad south edge, metal
fill and the seal ring.

## Targets and results

The design is **not signed off**. The last `make signoff`, on a clean
checkout of commit `fb178cb`, ended SIGNOFF FAIL with 29 checks passed and one
failed: `record`, because the recorded figures (`runs/signoff.csv`) were
committed after that checkout. Its figures lie within the record's 2% of the
committed ones (setup +0.501 ns, hold +0.037 ns, power 123.04 mW), so the next
whole run is expected to pass that check too; it has not been run. The own
checks of that run that finished before this commit passed: the four-state
bring-up, the scan shift through all four chains of the final netlist (2,109,
2,108, 2,108 and 2,108 flops), core clock skew at every corner and TopMetal2
spacing. The density check, the planted-fault checks and the final floorplan
check of that run had not finished. The RTL and the outline are frozen (commit `f337352`,
die 3,570.00 x 1,803.06 um, 6,436,924 um2). The table gives each target of
the requirement against the latest figure and the run that made it
([runs/signoff_2.rst](runs/signoff_2.rst)).

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Retune latency | at most 160 core cycles | 99.4 cycles | bench `test=latency`, sign-off run of commit `fb178cb` | met |
| Throughput | 50 MS/s | 50.00 MS/s | bench `test=virus`, same run | met |
| Setup, every mode, slow corner with 5% OCV | no negative slack | +0.529 ns (func, bist); shift +10 ns | whole sign-off of the sealed layout (runs/signoff_2.rst) | met |
| Hold, every mode, slow and fast | no negative slack | +0.029 ns | same run | met |
| Static IR drop at 1.25 x virus power | at most 2% (1.6% at the virus power) | 0.92% (10.99 mV, VDD) at 122.96 mW | sign-off power and ir on that layout with the corrected bench | met |
| Core clock skew | at most 0.7 ns | 0.457 / 0.293 / 0.208 ns (slow / typical / fast) | `scripts/check_clock_skew.tcl` in the clean `make signoff` run | met |
| Utilization at RTL freeze | 52% | 52.5% placed; 55.1% routed with clock trees and repair | runs/outline.rst, runs/signoff_2.rst | met at freeze |
| DRC with seal ring and fill, LVS | clean | 0 markers (main rules and density), LVS clean | runs/signoff_2.rst | met; the kit's extra rules not run |
| Size | about 31,000 cells | 35,698 logic cells at four taps | runs/sizing.rst | 15% over the estimate |

On that layout every sign-off check passed except those that read a bench
run broken by an intermediate bench change (bench, coverage, mutants,
gatesim and the throughput goal); the same layout then passed bench, power
and IR with the corrected bench. The earlier functional runs on the RTL give
coverage 98.0% of lines and 97.9% of branches and 27 of 30 mutants caught
(16 of 20 in control logic). The open items stand in
[signoff/pending](signoff/pending) and below.

Open:

- The shift-mode multicycle on the memories' BIST enables has no proof or
  bench assertion yet (pending row).
- Hold at the fast corner is 0.029 ns, positive but below the flow's 0.1 ns
  aim at the memories.
- The kit's extra DRC rules have not been run (left to the release run).
- Flat timing across a hierarchy does not apply: the chip is one level.
- Three taps would come nearer the cell estimate but give nine SRAMs; the
  design keeps four (runs/sizing.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`, `interface.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file, list in `rtl/files.f` |
| `tb/` | Top-level testbench; unit benches in `tb/unit/` |
| `model/` | Bit-accurate reference model; it writes `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`), by clock and interface |
| `flow/` | Floorplan, pad ring, power grid, scan, placement and report scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `runs/` | Table of runs and run records |
| `scripts/` | Own checks (floorplan targets, skew, TopMetal2 spacing, density, four-state, scan shift, IR map) and the bench runner |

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
targets. Other targets: `make model`
(rewrites `tests/cases/`), `make bench` (all bench runs), `make synth`,
`make place`, `make equivalence`. Build output goes to `build/`, which may be a
link to a cache folder.

The project needs the `signoff` command, the team tools named in
[tools/README.rst](tools/README.rst), OpenROAD with the OpenROAD flow scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys, Verilator, KLayout
and Python 3 with NumPy.
