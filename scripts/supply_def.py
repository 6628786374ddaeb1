# ============================================================================
# supply_def.py
# Supply straps, vias, memories and pads from DEF
# ============================================================================

import re
import sys


def fail(message):
    sys.exit("supply_def: " + message)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_lef_current(path):
    """DC current limit of each layer: (value, is_cut)."""
    limits = {}
    layer = None
    kind = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer, kind = words[1], None
            elif layer and words[:1] == ["TYPE"]:
                kind = words[1].rstrip(";")
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = (float(words[2].rstrip(";")), kind == "CUT")
            elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
    return limits


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.core = None
        self.components = {}
        self.vias = {}
        self.wires = {}
        self.via_shapes = {}
        self.pads = {}


def box_of(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_def(path, sizes, nets=("VDD", "VSS")):
    """Read the die, core rows, macros, bond pads and the given special nets."""
    design = Design()
    for net in nets:
        design.wires[net] = []
        design.via_shapes[net] = []
        design.pads[net] = []
    rows = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / design.units for word in words if re.match(r"^-?\d+$", word)]
                    design.die = tuple(numbers[:4])
                elif words[0] == "ROW":
                    rows.append((float(words[3]), float(words[4]), int(words[7]) * float(words[11])))
                elif words[0] in ("COMPONENTS", "VIAS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                read_component(design, text, sizes)
            elif section == "VIAS":
                read_via(design, text)
            elif section == "SPECIALNETS":
                read_special_net(design, text, nets)
    if design.die is None or not rows:
        fail("no DIEAREA or ROW in %s" % path)
    units = design.units
    row_height = sorted({y for _, y, _ in rows})
    pitch = row_height[1] - row_height[0] if len(row_height) > 1 else 0.0
    design.core = (min(x for x, _, _ in rows) / units, min(y for _, y, _ in rows) / units,
                   max(x + width for x, _, width in rows) / units, (max(y for _, y, _ in rows) + pitch) / units)
    for net in nets:
        if not design.wires[net]:
            fail("no straps of %s in %s" % (net, path))
    return design


def read_component(design, text, sizes):
    match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        return
    name, master, x, y, orient = match.groups()
    if master.startswith("RM_IHPSG13") or master.startswith("bondpad") or master.startswith("sg13g2_IOPad"):
        if master not in sizes:
            fail("no LEF size for %s" % master)
        units = design.units
        design.components[name.replace("\\", "")] = (master, box_of(float(x) / units, float(y) / units, orient, sizes[master]))


def read_via(design, text):
    name = text.split()[1]
    fields = dict(re.findall(r"\+ (\w+) ([^+;]+)", text))
    if "ROWCOL" not in fields or "CUTSIZE" not in fields:
        return
    units = design.units
    rows, columns = (int(word) for word in fields["ROWCOL"].split())
    cut_x, cut_y = (float(word) / units for word in fields["CUTSIZE"].split())
    space_x, space_y = (float(word) / units for word in fields["CUTSPACING"].split())
    enclosure = [float(word) / units for word in fields["ENCLOSURE"].split()]
    bottom, cut, top = fields["LAYERS"].split()
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
    design.vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
                         "half": (half_x, half_y)}


def read_special_net(design, text, nets):
    name = text.split()[1]
    if name not in nets:
        return
    units = design.units
    for pad in re.findall(r"\( (\S+) pad \)", text):
        design.pads[name].append(pad)
    for part in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        words = part.split()
        layer, width = words[0], float(words[1]) / units
        shape = re.search(r"\+ SHAPE (\w+)", part)
        shape = shape.group(1) if shape else ""
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
            last = points[-1] if points else (0.0, 0.0)
            points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
        via = re.search(r"\)\s+(\w+)\s*(?:;|$)", part)
        if width == 0 and via and via.group(1) in design.vias:
            design.via_shapes[name].append((via.group(1), points[-1][0], points[-1][1]))
        elif width > 0 and shape != "DRCFILL":
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                design.wires[name].append((layer, width, shape, x0, y0, x1, y1))


def memories(design):
    return {name: box for name, (master, box) in design.components.items() if master.startswith("RM_IHPSG13")}


def channel_a(design):
    """Channel between the north memory row and the row below it, over the core width."""
    boxes = list(memories(design).values())
    if not boxes:
        fail("no memories in the DEF")
    top = max(box[3] for box in boxes)
    row_n = [box for box in boxes if box[3] > top - 1.0]
    bottom_n = min(box[1] for box in row_n)
    below = [box[3] for box in boxes if box[3] <= bottom_n]
    if not below:
        fail("no memory row below row N")
    return (design.core[0], max(below), design.core[2], bottom_n)
