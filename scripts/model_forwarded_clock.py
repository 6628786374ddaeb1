#!/usr/bin/env python3
# ============================================================================
# model_forwarded_clock.py
# Adds the forwarded clock's arc to a chip timing model
# ============================================================================
#
# The model writer leaves synth_clk, a generated clock at an output, without
# an arc. The timing model script measures its delay from core_clk over a
# grid of core_clk slews and port loads; this script writes that table into
# the model as a rising_edge arc of core_clk, an early group (marked with
# sdf_cond, as the writer marks its early groups) and a late one. The load
# index is the total net load, the model pin's own capacitance included, as
# in the writer's tables.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--pin", default="synth_clk")
parser.add_argument("--related", default="core_clk")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"model_forwarded_clock: FAIL {text}")


with open(arguments.table) as file:
    header = file.readline().split()
    expected = ["slew_ns", "load_pf", "early_rise", "late_rise", "early_fall", "late_fall",
                "slew_rise", "slew_fall"]
    if header != expected:
        fail(f"{arguments.table} has no forwarded clock table")
    rows = []
    for number, line in enumerate(file, 2):
        words = line.split()
        try:
            rows.append([float(word) for word in words])
        except ValueError:
            fail(f"{arguments.table} line {number} unparsed")
        if len(words) != len(expected) or min(rows[-1][2:]) <= 0:
            fail(f"{arguments.table} line {number} unparsed or not positive")
slews = sorted({row[0] for row in rows})
loads = sorted({row[1] for row in rows})
if len(rows) != len(slews) * len(loads) or len(slews) < 2 or len(loads) < 2:
    fail(f"{arguments.table} is no full grid")
table = {(row[0], row[1]): row for row in rows}

with open(arguments.model) as file:
    text = file.read()
start = text.find(f'    pin("{arguments.pin}") {{\n')
if start < 0:
    fail(f"{arguments.model} has no pin {arguments.pin}")
end = text.find("\n    }\n", start)
block = text[start:end]
if "timing()" in block:
    fail(f"{arguments.pin} already has an arc in {arguments.model}")
match = re.search(r"\n      capacitance : ([0-9.]+);", block)
if not match:
    fail(f"{arguments.pin} has no capacitance in {arguments.model}")
own = float(match.group(1))
if f'pin("{arguments.related}")' not in text:
    fail(f"{arguments.model} has no pin {arguments.related}")

index_1 = ",".join(f"{slew:g}" for slew in slews)
index_2 = ",".join(f"{load + own:.4f}" for load in loads)
template = ("  lu_table_template(racon_forwarded_delay) {\n"
            "    variable_1 : input_net_transition;\n"
            "    variable_2 : total_output_net_capacitance;\n"
            f'    index_1("{index_1}");\n'
            f'    index_2("{index_2}");\n'
            "  }\n"
            "  lu_table_template(racon_forwarded_slew) {\n"
            "    variable_1 : input_net_transition;\n"
            "    variable_2 : total_output_net_capacitance;\n"
            f'    index_1("{index_1}");\n'
            f'    index_2("{index_2}");\n'
            "  }\n")


def values(column):
    lines = [",".join(f"{table[(slew, load)][column]:.5f}" for load in loads) for slew in slews]
    return ' values("' + '",\\\n "'.join(lines) + '");'


def group(early):
    rise, fall = (2, 4) if early else (3, 5)
    condition = '        sdf_cond : "1\'b1";\n' if early else ""
    return ("      timing() {\n"
            f'        related_pin : "{arguments.related}";\n'
            "        timing_type : rising_edge;\n"
            f"{condition}"
            "        cell_rise(racon_forwarded_delay) {\n"
            f"{values(rise)}\n"
            "        }\n"
            "        rise_transition(racon_forwarded_slew) {\n"
            f"{values(6)}\n"
            "        }\n"
            "        cell_fall(racon_forwarded_delay) {\n"
            f"{values(fall)}\n"
            "        }\n"
            "        fall_transition(racon_forwarded_slew) {\n"
            f"{values(7)}\n"
            "        }\n"
            "      }")


first_template = text.find("  lu_table_template(")
if first_template < 0:
    fail(f"{arguments.model} has no table template")
text = (text[:first_template] + template + text[first_template:start] + block + "\n" +
        group(True) + "\n" + group(False) + text[end:])
with open(arguments.model, "w") as file:
    file.write(text)
print(f"model_forwarded_clock: {arguments.pin} arc from {arguments.related} added, "
      f"{len(slews)} slews x {len(loads)} loads, own capacitance {own} pF")
