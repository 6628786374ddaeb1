#!/usr/bin/env python3
# ============================================================================
# count_markers.py
# Marker count of a KLayout report database
# ============================================================================
"""Count the markers of a KLayout report database by category.

Exits 1 when any marker is found, and 2 when the report is missing or
cannot be read, so that a check which did not run never passes.
"""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--name", default="markers")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print("%s: cannot read %s: %s" % (args.name, args.report, error))
        sys.exit(2)
    if root.tag != "report-database" or root.find("items") is None:
        print("%s: %s is no report database" % (args.name, args.report))
        sys.exit(2)

    counts = collections.Counter()
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "?").strip().strip("'")
        counts[category] += 1
    categories = root.find("categories")
    rules = len(categories.findall("category")) if categories is not None else 0

    for category, count in sorted(counts.items()):
        print("%s: %-24s %d" % (args.name, category, count))
    print("%s: %d markers in %d categories of %d rules" % (args.name, sum(counts.values()), len(counts), rules))
    sys.exit(1 if counts else 0)


if __name__ == "__main__":
    main()
