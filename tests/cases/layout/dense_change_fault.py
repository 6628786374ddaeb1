#!/usr/bin/env python3
# ============================================================================
# dense_change_fault.py
# An ECO change packed into one bin, and a marker on its nets
# ============================================================================
#
# python3 tests/cases/layout/dense_change_fault.py final.def eco_layout.txt congestion.rpt \
#     faulty.def faulty_congestion.rpt
#
# Every cell that the change added is moved onto the place of its first
# added logic cell, which packs the bin there far over any density
# ceiling, and one congestion marker is added on the first net that the
# change rerouted. The floorplan check of the ECO layout must fail on both.

import re
import sys


def main():
    source, report, congestion, target, target_congestion = sys.argv[1:6]
    added = []
    rerouted = []
    for line in open(report):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "added":
            added.append(fields[1])
        elif len(fields) == 2 and fields[0] == "rerouted":
            rerouted.append(fields[1])
    if len(added) < 50 or not rerouted:
        sys.exit(f"dense_change_fault: {report} lists {len(added)} added cells and {len(rerouted)} rerouted nets")
    wanted = set(added)
    text = open(source).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    entries = text[start:end].split(";")
    place = None
    moved = 0
    pattern = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(\S+)\s+(\S+)(\s*\))")
    for index, entry in enumerate(entries):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match or match.group(1) not in wanted:
            continue
        found = pattern.search(entry)
        if not found:
            continue
        if place is None:
            place = (found.group(2), found.group(3))
            continue
        entries[index] = pattern.sub(lambda m: f"{m.group(1)}{place[0]} {place[1]}{m.group(4)}", entry, count=1)
        moved += 1
    if moved < 50:
        sys.exit(f"dense_change_fault: only {moved} added cells found in {source}")
    with open(target, "w") as handle:
        handle.write(text[:start] + ";".join(entries) + text[end:])
    existing = open(congestion).read() if congestion != "-" else ""
    with open(target_congestion, "w") as handle:
        handle.write(existing)
        handle.write("violation type: Horizontal congestion\n")
        handle.write(f"\tsrcs: net:{rerouted[0]}\n")
        handle.write("\tcomment: capacity:2 usage:3 congestion:1\n")
        handle.write("\tbbox = (10.0000, 10.0000) - (17.2000, 17.2000) on Layer -\n")
    print(f"dense_change_fault: {moved} added cells moved onto ({place[0]} {place[1]}), "
          f"one marker on net {rerouted[0]}")


if __name__ == "__main__":
    main()
