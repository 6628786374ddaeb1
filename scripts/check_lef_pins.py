#!/usr/bin/env python3
# ============================================================================
# check_lef_pins.py
# LEF abstract pins and outline against the DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"check_lef_pins: FAIL {message}")
    sys.exit(1)


# DEF pin shapes are relative to the pin's location and turned by its
# orientation.
def place(rect, origin, orientation):
    (x1, y1), (x2, y2) = rect
    x, y = origin
    turns = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
        "E": lambda a, b: (b, -a), "W": lambda a, b: (-b, a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a),
    }
    if orientation not in turns:
        fail(f"unknown pin orientation {orientation}")
    corners = [turns[orientation](a, b) for a, b in ((x1, y1), (x2, y2))]
    xs = sorted(c[0] + x for c in corners)
    ys = sorted(c[1] + y for c in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        if not name:
            fail(f"{path}: unparsed pin entry {entry[:60]!r}")
        shapes = Counter()
        ports = re.split(r"\+ PORT", entry)
        for port in ports if len(ports) > 1 else [entry]:
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            spot = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layers and not spot:
                fail(f"{path}: pin {name.group(1)} has a shape but no location")
            for layer, *numbers in layers:
                a, b, c, d = map(int, numbers)
                origin = (int(spot.group(1)), int(spot.group(2)))
                shapes[(layer, place(((a, b), (c, d)), origin, spot.group(3)))] += 1
        if not shapes:
            fail(f"{path}: pin {name.group(1)} has no shape")
        pins[name.group(1)] = shapes
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS says {section.group(1)}, {len(pins)} read")
    x1, y1, x2, y2 = map(int, die.groups())
    return int(units.group(1)), (x2 - x1, y2 - y1), pins


def read_lef(path, macro, units):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not body:
        fail(f"{path}: no MACRO {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    to_dbu = lambda value: round(float(value) * units)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        shapes = Counter()
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    fail(f"{path}: pin {name} has a RECT before any LAYER")
                shapes[(layer, tuple(to_dbu(value) for value in words[1:5]))] += 1
            elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"]):
                fail(f"{path}: pin {name} has a {words[0]}, which this check does not compare")
        pins[name] = shapes
    obstructions = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obstructions.group(1))) if obstructions else set()
    return (to_dbu(size.group(1)), to_dbu(size.group(2))), pins, obstructed


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--macro", default="racon_top")
parser.add_argument("--obstructions", default="Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2")
arguments = parser.parse_args()

units, die, def_pins = read_def(arguments.def_path)
size, lef_pins, obstructed = read_lef(arguments.lef, arguments.macro, units)

faults = []
if size != die:
    faults.append(f"outline {size} against the DEF's {die}")
for name in sorted(set(def_pins) - set(lef_pins)):
    faults.append(f"pin {name} is missing from the LEF")
for name in sorted(set(lef_pins) - set(def_pins)):
    faults.append(f"pin {name} is not in the DEF")
shapes = 0
for name in sorted(set(def_pins) & set(lef_pins)):
    shapes += sum(def_pins[name].values())
    if def_pins[name] != lef_pins[name]:
        missing = sorted((def_pins[name] - lef_pins[name]).elements())
        extra = sorted((lef_pins[name] - def_pins[name]).elements())
        faults.append(f"pin {name}: DEF shapes {missing} against LEF shapes {extra}")
for layer in arguments.obstructions.split(","):
    if layer not in obstructed:
        faults.append(f"no obstruction on {layer}")

for fault in faults:
    print(f"check_lef_pins: {fault}")
if faults:
    fail(f"{len(faults)} mismatches")
print(f"check_lef_pins: PASS {len(def_pins)} pins, {shapes} shapes, outline {size[0] / units} x {size[1] / units} um, "
      f"obstructions on {len(obstructed)} layers")
