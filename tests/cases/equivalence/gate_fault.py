#!/usr/bin/env python3
# ============================================================================
# gate_fault.py
# One AND gate planted as an OR in a netlist
# ============================================================================
#
# python3 tests/cases/equivalence/gate_fault.py racon_top.v faulty.v
#
# The first two-input AND, in netlist order, whose output drives the D pin of
# a flip-flop becomes an OR of the same drive. The gate and the register are
# printed, so that the equivalence report can be held against them.

import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_and2_(\d+)) (\\\S+ |\S+) \((.*?)\);$", re.S | re.M)
OUTPUT   = re.compile(r"\.X\(((?:\\\S+ )|[^()\s]+)\)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    drivers = {}
    for match in INSTANCE.finditer(text):
        output = OUTPUT.search(match.group(4))
        if output:
            drivers.setdefault(output.group(1).strip(), match)
    for flop in re.finditer(r"^ sg13g2_s?df\w* (\\\S+ |\S+) \((.*?)\);$", text, re.S | re.M):
        data = re.search(r"\.D\(((?:\\\S+ )|[^()\s]+)\)", flop.group(2))
        gate = drivers.get(data.group(1).strip()) if data else None
        if gate:
            break
    else:
        sys.exit("gate_fault: no AND gate drives a flip-flop's D pin in " + source)
    start, end = gate.span(1)
    open(target, "w").write(text[:start] + f"sg13g2_or2_{gate.group(2)}" + text[end:])
    register = re.search(r"\.Q\(((?:\\\S+ )|[^()\s]+)\)", flop.group(2))
    print(f"gate_fault: gate {gate.group(3).strip()} ({gate.group(1)}) made sg13g2_or2_{gate.group(2)}")
    print(f"gate_fault: it drives the D pin of {flop.group(1).strip()}, register {register.group(1).strip().lstrip(chr(92))}")


if __name__ == "__main__":
    main()
