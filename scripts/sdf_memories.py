#!/usr/bin/env python3
# ============================================================================
# sdf_memories.py
# Memory entries of an SDF matched to the kit's models
# ============================================================================

import argparse
import re
import sys

MEMORY_CELL = re.compile(r'^\s*\(CELLTYPE "RM_IHPSG13_')
CONDITIONED = re.compile(
    r'\(COND [A-Za-z_][A-Za-z0-9_]* (\((?:posedge|negedge) [^()]+\)|[A-Za-z_][A-Za-z0-9_\[\]]*)\)')
CHECK = re.compile(r'^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|SETUPHOLD|WIDTH|PERIOD) ')
READ_PATH = re.compile(r'^(\s*)\(IOPATH ([AB])_CLK (\2_DOUT\[\d+\]) (.*)$')


def main():
    parser = argparse.ArgumentParser(description="Match the memories' SDF entries to the kit's models")
    parser.add_argument("sdf")
    parser.add_argument("output")
    options = parser.parse_args()

    memories = 0
    checks = 0
    rewritten = 0
    bist_paths = 0
    in_memory = False
    with open(options.sdf) as source, open(options.output, "w") as target:
        for line in source:
            if line.lstrip().startswith("(CELLTYPE"):
                in_memory = bool(MEMORY_CELL.match(line))
                memories += in_memory
            elif in_memory and CHECK.match(line):
                # The writer puts the Liberty condition on both events of a
                # check, and names the byte mask's condition differently from
                # the model. The model conditions the clock alone, so no SDF
                # condition matches it. A check without one annotates every
                # check of its two pins, and the model's own condition still
                # decides when the check is made.
                checks += 1
                line, count = CONDITIONED.subn(r"\1", line)
                rewritten += count > 0
            elif in_memory:
                # The Liberty has no arc from the BIST clock, whose reads leave
                # through the same output, so the model's 1 ns default would
                # stand. The BIST clock takes the read clock's values.
                match = READ_PATH.match(line)
                if match:
                    indent, port, output, values = match.groups()
                    target.write(line)
                    line = "%s(IOPATH %s_BIST_CLK %s %s\n" % (indent, port, output, values)
                    bist_paths += 1
            target.write(line)

    print("sdf_memories: %d memories, %d timing checks, %d with their conditions dropped, %d BIST clock paths added"
          % (memories, checks, rewritten, bist_paths))
    if memories == 0 or checks == 0 or bist_paths == 0:
        print("sdf_memories: FAIL no memory entry found in %s" % options.sdf)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
