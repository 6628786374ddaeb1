#!/usr/bin/env python3
# ============================================================================
# model_fault.py
# One port check made optimistic in a copy of a model
# ============================================================================
#
# python3 tests/cases/views/model_fault.py PIN SHIFT_NS model.lib faulty.lib
#
# Every value of the setup_rising group of PIN is lowered by SHIFT_NS, so
# that the model's setup slack at PIN rises by that much. The model
# comparison must fail on PIN's setup check and on no other.

import re
import sys


def main():
    pin, shift, source, target = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
    text = open(source).read()
    start = text.find(f'    pin("{pin}") {{\n')
    end = text.find("\n    }\n", start)
    if start < 0 or end < 0:
        sys.exit(f"model_fault: no pin {pin} in {source}")
    block = text[start:end]
    group = re.search(r"timing_type : setup_rising;.*?\n      \}", block, re.S)
    if not group:
        sys.exit(f"model_fault: {pin} has no setup check in {source}")
    lowered = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group()) - shift:.5f}", group.group())
    block = block[:group.start()] + lowered + block[group.end():]
    open(target, "w").write(text[:start] + block + text[end:])


main()
