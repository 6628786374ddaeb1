#!/usr/bin/env python3
# ============================================================================
# gate_copy_fault.py
# One clock gate copy given another enable
# ============================================================================
#
# python3 tests/cases/equivalence/gate_copy_fault.py racon_top.v faulty.v
#
# The first clock gate copy, in netlist order, has its GATE pin moved to the
# enable net of the first original clock gate of another module. The copy
# and the new net are printed, so that the functional copy and the
# equivalence report can be held against them.

import re
import sys

GATE   = re.compile(r"^ (sg13g2_slgcp_\d+) (\\\S+ |\S+) \((.*?)\);$", re.S | re.M)
ENABLE = re.compile(r"\.GATE\(((?:\\\S+ )|[^()\s]+)\)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    gates = [match for match in GATE.finditer(text) if ENABLE.search(match.group(3))]
    copy = next((g for g in gates if re.search(r"_copy_\d+ $|_copy_\d+$", g.group(2))), None)
    if copy is None:
        sys.exit("gate_copy_fault: no clock gate copy in " + source)
    name = copy.group(2).strip()
    original = re.sub(r"_copy_\d+$", "", name)
    module = original.rsplit(".", 2)[0]
    enable = ENABLE.search(copy.group(3))
    other = next((g for g in gates if "_copy_" not in g.group(2)
                  and not g.group(2).strip().startswith(module + ".")
                  and ENABLE.search(g.group(3)).group(1).strip() != enable.group(1).strip()), None)
    if other is None:
        sys.exit("gate_copy_fault: no other enable net in " + source)
    net = ENABLE.search(other.group(3)).group(1)
    start, end = copy.start(3) + enable.start(1), copy.start(3) + enable.end(1)
    open(target, "w").write(text[:start] + net + text[end:])
    print(f"gate_copy_fault: copy {name.lstrip(chr(92))} GATE moved from {enable.group(1).strip()} "
          f"to {net.strip()}, the enable of {other.group(2).strip().lstrip(chr(92))}")


if __name__ == "__main__":
    main()
