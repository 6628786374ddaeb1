#!/usr/bin/env python3
# ============================================================================
# compare_port_timing.py
# Timing model port slacks against flat timing
# ============================================================================

import argparse
import sys


def read(path):
    rows = {}
    with open(path) as file:
        header = file.readline().split()
        if header != ["port", "clock", "check", "slack"]:
            sys.exit(f"compare_port_timing: FAIL {path} has no port table")
        for number, line in enumerate(file, 2):
            words = line.split()
            if len(words) != 4:
                sys.exit(f"compare_port_timing: FAIL {path} line {number} unparsed")
            port, clock, check, slack = words
            rows[(port, check)] = (clock, None if slack == "none" else float(slack))
    if not rows:
        sys.exit(f"compare_port_timing: FAIL {path} is empty")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True)
parser.add_argument("--model", required=True)
parser.add_argument("--flat", required=True)
parser.add_argument("--flat-underated", required=True)
parser.add_argument("--optimistic", type=float, default=0.001,
                    help="largest amount by which a model slack may exceed the derated flat slack")
parser.add_argument("--pessimistic", type=float, default=0.5,
                    help="largest amount by which a model slack may fall short of it")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

model = read(arguments.model)
flat = read(arguments.flat)
underated = read(arguments.flat_underated)
if not set(model) == set(flat) == set(underated):
    sys.exit("compare_port_timing: FAIL the three tables time different ports")

faults = []
differences = []
lines = [f"{'port':<16} {'clock':<10} {'check':<6} {'flat':>9} {'underated':>9} {'model':>9} "
         f"{'model-flat':>10} {'model-underated':>15}"]
value = lambda slack: "none" if slack is None else f"{slack:.3f}"
for key in model:
    port, check = key
    clock, model_slack = model[key]
    flat_slack = flat[key][1]
    underated_slack = underated[key][1]
    if model_slack is None or flat_slack is None or underated_slack is None:
        against_flat = against_underated = "missing"
        faults.append(f"{port} {check}: {value(flat_slack)} flat, {value(model_slack)} in the model")
    else:
        against_flat = f"{model_slack - flat_slack:+.4f}"
        against_underated = f"{model_slack - underated_slack:+.4f}"
        difference = model_slack - flat_slack
        differences.append(difference)
        if difference > arguments.optimistic:
            faults.append(f"{port} {check}: {flat_slack:.4f} flat, {model_slack:.4f} in the model, "
                          f"{difference:+.4f} ns, optimistic")
        elif difference < -arguments.pessimistic:
            faults.append(f"{port} {check}: {flat_slack:.4f} flat, {model_slack:.4f} in the model, "
                          f"{difference:+.4f} ns, pessimistic")
    lines.append(f"{port:<16} {clock:<10} {check:<6} {value(flat_slack):>9} {value(underated_slack):>9} "
                 f"{value(model_slack):>9} {against_flat:>10} {against_underated:>15}")

with open(arguments.output, "w") as file:
    file.write("\n".join(lines) + "\n")
for fault in faults:
    print(f"compare_port_timing: {arguments.corner} {fault}")
if faults:
    sys.exit(f"compare_port_timing: FAIL {arguments.corner}: {len(faults)} of {len(model)} port checks "
             f"outside +{arguments.optimistic} / -{arguments.pessimistic} ns of derated flat timing")
print(f"compare_port_timing: PASS {arguments.corner}: {len(model)} port checks, model less derated flat "
      f"{min(differences):+.6f} to {max(differences):+.6f} ns")
