#!/usr/bin/env python3
# ============================================================================
# check_density_report.py
# Density violations from the kit's density run
# ============================================================================

import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    folder = sys.argv[1]
    reports = glob.glob(os.path.join(folder, "*density*.lyrdb"))
    logs = glob.glob(os.path.join(folder, "*.log"))
    if len(reports) != 1:
        print(f"check_density: FAIL expected one density report in {folder}, found {len(reports)}")
        return 1
    seen = set()
    for log in logs:
        for line in open(log, errors="replace"):
            match = re.search(r"(\w+)\s+Density % = ([\d.]+)%\s+\[(.*)\]", line)
            if match and match.group(1) not in seen:
                seen.add(match.group(1))
                print(f"check_density: {match.group(1):10s} {match.group(2):>6s} %  [{match.group(3)}]")
    counts = collections.Counter()
    try:
        root = ElementTree.parse(reports[0]).getroot()
    except ElementTree.ParseError as error:
        print(f"check_density: FAIL {reports[0]} cannot be read: {error}")
        return 1
    for item in root.iter("item"):
        counts[item.find("category").text.strip("'")] += 1
    for rule, count in sorted(counts.items()):
        print(f"check_density: FAIL {rule}: {count} violations")
    if counts:
        print(f"check_density: FAIL {sum(counts.values())} violations of {len(counts)} rules")
        return 1
    print("check_density: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
