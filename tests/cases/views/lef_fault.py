#!/usr/bin/env python3
# ============================================================================
# lef_fault.py
# One planted pin fault in a copy of the LEF abstract
# ============================================================================
#
# python3 tests/cases/views/lef_fault.py KIND racon_top.lef faulty.lef
#
# KIND is shift (the first pin rectangle moved by 1 um), layer (the first
# pin layer one metal lower), rename (the first pin renamed) or drop (the
# last pin left out). The pin check must fail on every one.

import re
import sys


def main():
    kind, source, target = sys.argv[1:4]
    text = open(source).read()
    if kind == "shift":
        match = re.search(r"^(\s*RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.M)
        x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
        moved = f"{match.group(1)}{x1 + 1:g} {y1:g} {x2 + 1:g} {y2:g} ;"
        text = text[:match.start()] + moved + text[match.end():]
    elif kind == "layer":
        lower = {"Metal5": "Metal4", "TopMetal1": "Metal5", "TopMetal2": "TopMetal1"}
        match = re.search(r"^(\s*PORT\n\s*LAYER )(\S+) ;", text, re.M)
        text = text[:match.start(2)] + lower[match.group(2)] + text[match.end(2):]
    elif kind == "rename":
        name = re.search(r"^\s*PIN (\S+)$", text, re.M).group(1)
        text = re.sub(rf"^(\s*(?:PIN|END) ){re.escape(name)}$", rf"\g<1>{name}_x", text, count=2, flags=re.M)
    elif kind == "drop":
        pins = list(re.finditer(r"^\s*PIN (\S+)\n.*?^\s*END \1\n", text, re.M | re.S))
        text = text[:pins[-1].start()] + text[pins[-1].end():]
    else:
        sys.exit(f"lef_fault: unknown kind {kind}")
    if text == open(source).read():
        sys.exit(f"lef_fault: {kind} changed nothing")
    open(target, "w").write(text)


main()
