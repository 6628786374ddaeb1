#!/usr/bin/env python3
# ============================================================================
# sdf_fault.py
# One clock-to-output delay raised far in an SDF
# ============================================================================
#
# python3 tests/cases/gate_delay/sdf_fault.py racon_top_slow.sdf faulty.sdf
#
# The clock-to-output delay of the staged tuning word's bit 0 is set to
# 7 ns, so that synth_word[0] takes it after the next rising edge of the
# half-rate clock. The timed latency run must fail on that setup check.

import re
import sys

INSTANCE = r"u_core\.u_synth\.stage_word\[0\]\$_DFFE_PN0P_"
DELAY = "(7.0000::7.0000)"


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    raised = 0
    inside = False
    for index, line in enumerate(lines):
        if line.strip().startswith("(INSTANCE"):
            inside = line.strip() == "(INSTANCE %s)" % INSTANCE
        elif inside and "(IOPATH CLK Q " in line:
            lines[index] = re.sub(r"\([-0-9.]*:[-0-9.]*:[-0-9.]*\)", DELAY, line)
            raised += 1
    if raised == 0:
        sys.exit("sdf_fault: %s not found in %s" % (INSTANCE, source))
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print("sdf_fault: %d clock-to-output delays of %s set to 7 ns" % (raised, INSTANCE.replace("\\", "")))


if __name__ == "__main__":
    main()
