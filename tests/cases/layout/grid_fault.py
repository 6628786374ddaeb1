#!/usr/bin/env python3
# ============================================================================
# grid_fault.py
# A wide TopMetal2 strap planted too close in a final DEF
# ============================================================================
#
# python3 tests/cases/layout/grid_fault.py final.def faulty.def
#
# An 8 um VSS strap, 200 um long, is added 3 um below the lowest TopMetal2
# ring line of the core. The TopMetal2 spacing check must fail on it.

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rings = [(int(width), int(x0), int(y), int(x1)) for width, x0, y, x1 in
             re.findall(r"TopMetal2 (\d+) \+ SHAPE RING \( (\d+) (\d+) \) \( (\d+) \S+ \)", text)]
    if not rings:
        sys.exit("grid_fault: no TopMetal2 ring in " + source)
    width, x0, y, x1 = min(rings, key=lambda ring: ring[2])
    strap_width = 8 * units
    strap_y = y - width // 2 - 3 * units - strap_width // 2
    strap = f"\n      NEW TopMetal2 {strap_width} + SHAPE STRIPE ( {x0} {strap_y} ) ( {x0 + 200 * units} {strap_y} )"
    section = text.index("\nSPECIALNETS")
    net = re.compile(r"^\s+- VSS .*?\n\s+NEW TopMetal2 [^\n]*", re.S | re.M).search(text, section)
    if not net:
        sys.exit("grid_fault: no TopMetal2 wiring of VSS in " + source)
    text = text[:net.end()] + strap + text[net.end():]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
