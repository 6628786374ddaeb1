#!/usr/bin/env python3
# ============================================================================
# gds_compare.py
# Compares two GDS files by content
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
arguments = parser.parse_args()

layouts = []
for path in (arguments.first, arguments.second):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

# Cells are matched by content as well as by name, and the file headers
# (dates, library names) are not compared.
same = db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.SmartCellMapping)
counts = " and ".join(f"{layout.cells()} cells" for layout in layouts)
if not same:
    sys.exit(f"gds_compare: FAIL {arguments.first} and {arguments.second} differ ({counts})")
print(f"gds_compare: PASS same content ({counts})")
