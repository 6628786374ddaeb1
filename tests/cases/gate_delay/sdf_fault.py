#!/usr/bin/env python3
# ============================================================================
# sdf_fault.py
# One setup limit raised far in an SDF
# ============================================================================
#
# python3 tests/cases/gate_delay/sdf_fault.py racon_top_slow.sdf faulty.sdf
#
# The setup limit of synth_word[0] on its data pin is set to 7 ns, so that
# every new tuning word, which arrives about 6 ns before the edge of the
# half-rate clock that takes it, breaks it. The timed latency run must fail
# on that message, which no class of the run record explains.

import re
import sys

INSTANCE = r"u_core\.u_synth\.synth_word\[0\]\$_DFF_PN0_"
LIMIT = "(7.0000::7.0000)"


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    raised = 0
    inside = False
    for index, line in enumerate(lines):
        if line.strip().startswith("(INSTANCE"):
            inside = line.strip() == "(INSTANCE %s)" % INSTANCE
        elif inside and re.match(r"\s*\(SETUP \((posedge|negedge) D\) ", line):
            lines[index] = re.sub(r"\([-0-9.]*:[-0-9.]*:[-0-9.]*\)\)$", LIMIT + ")", line)
            raised += 1
    if raised != 2:
        sys.exit("sdf_fault: %d setup limits of %s found in %s, expected 2"
                 % (raised, INSTANCE.replace("\\", ""), source))
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print("sdf_fault: setup limits of %s on D set to 7 ns" % INSTANCE.replace("\\", ""))


if __name__ == "__main__":
    main()
