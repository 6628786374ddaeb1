# Faience-Racon

Faience-Racon is the digital core of a frequency-agile marine radar beacon: one
flat chip in IHP SG13G2 at 140 MHz. Complex baseband from an external 12-bit
ADC is split into 32 frequency bins every 320 ns, each bin is qualified against
its own noise floor and the frame's strongest bin, and an accepted
interrogation retunes the transmit synthesizer and keys a Morse reply after a
programmed delay. A daisy-chained register ring carries configuration,
readback and memory BIST. The chip holds about 36,000 logic cells, ten SRAMs
and a 65-pad ring.

![Placed layout](doc/images/layout.png)

The picture is the placed trial netlist (commit `fdc616f`, run 3 of
[runs/README.rst](runs/README.rst)): memory row N on the north edge, row M
below channel A, the south band above the pad row.

## Targets and results

The design is **not signed off**. The table gives each target of the
requirement against the latest measured figure and the run that made it.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Retune latency | at most 160 core cycles | 98.6 cycles | bench `test=latency` on the RTL, commit `270601c` | met on RTL |
| Throughput | 50 MS/s | 50.00 MS/s | bench `test=virus` on the RTL, commit `270601c` | met on RTL |
| Setup, every mode, slow corner with OCV | no negative slack | func: worst +0.49 ns at placement, ideal clocks, estimated wires | run 3 | open: no clock tree or routing yet |
| Hold, every mode, slow and fast | no negative slack | -0.27 ns at fast before the clock tree | run 3 | open |
| Static IR drop at 1.25 x virus power | at most 2% (1.6% at the virus power) | not measured | -- | open |
| Core clock skew | at most 0.7 ns | no clock tree yet | -- | open |
| Utilization at RTL freeze | 52% | 52.5% placed at a 1,100 um core | run 3 | open: RTL not frozen |
| Size | about 31,000 cells | 35,698 logic cells at four taps | runs/sizing.rst | 15% over the estimate |

The sign-off function checks on the RTL (commit `270601c`): bench PASS on all
11 runs, coverage PASS, crossings PASS on the synthesized netlist, mutants
FAIL (22 of 30 caught, bar 26). The open items stand in
[signoff/pending](signoff/pending).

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
| `scripts/` | Own checks (floorplan targets) and the bench runner |

## Use

The test command is `make ci` (what `.ci/run` calls): the model's self-check,
the sign-off groups lock, design, bench, coverage and mutants, the flow
through global placement with its constraint, macro and supply checks, the
floorplan target check, equivalence of the placed netlist with the RTL, and
`signoff run --early` on the placed layout. Other targets: `make model`
(rewrites `tests/cases/`), `make bench` (all bench runs), `make synth`,
`make place`, `make eqcheck`. Build output goes to `build/`, which may be a
link to a cache folder.

The project needs the `signoff` command, the team tools named in
[tools/README.rst](tools/README.rst), OpenROAD with the OpenROAD flow scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys, Verilator, KLayout
and Python 3 with NumPy.
