#!/usr/bin/env python3
# ============================================================================
# power_split.py
# Power by design unit and cell class
# ============================================================================
"""Split the sign-off's instance power table by design unit and by class."""

import argparse
import csv
import sys


def unit_of(instance, cell):
    if cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_Corner"):
        return "pad ring"
    parts = instance.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        name = parts[1]
        return name.split("[")[0] if name.startswith("dl_ram") else name
    if instance.startswith("clkbuf"):
        return "clock tree buffers"
    return "top level, other"


def class_of(cell):
    if cell.startswith("RM_IHPSG13"):
        return "memories"
    if cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_Corner"):
        return "pads"
    if "df" in cell or cell.startswith("sg13g2_dl") and "dlygate" not in cell:
        return "registers and latches"
    if "lgcp" in cell:
        return "clock gates"
    return "logic and buffers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    args = parser.parse_args()

    units, classes = {}, {}
    total = 0.0
    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for line_number, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                sys.exit("power_split: %s line %d does not parse" % (args.table, line_number))
            name = row["instance"]
            units[unit_of(name, row["cell"])] = units.get(unit_of(name, row["cell"]), 0.0) + watts
            classes[class_of(row["cell"])] = classes.get(class_of(row["cell"]), 0.0) + watts
            total += watts
    if total <= 0:
        sys.exit("power_split: no power in %s" % args.table)

    for title, split in (("Design unit", units), ("Cell class", classes)):
        print("%-34s %9s %7s" % (title, "mW", "share"))
        for name, watts in sorted(split.items(), key=lambda item: -item[1]):
            print("%-34s %9.2f %6.1f%%" % (name, watts * 1000.0, 100.0 * watts / total))
        print("%-34s %9.2f\n" % ("total", total * 1000.0))


if __name__ == "__main__":
    main()
