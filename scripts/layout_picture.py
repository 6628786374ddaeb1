#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# Floorplan picture of the final layout with memory roles
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers of the seal ring and the two top metals of the supply grid
EDGE_SEAL = (39, 0)
TOP_METAL1 = (126, 0)
TOP_METAL2 = (134, 0)

# Memory roles by instance name
ROLES = [
    (r"dl_ram\\?\[(\d)\\?\]", "delay line {}"),
    (r"hist_ram", "history"),
    (r"state_ram", "bin state"),
    (r"coef_ram", "coefficients"),
    (r"log_ram", "descriptor log"),
    (r"cal_ram", "tuning words"),
    (r"code_ram", "reply code"),
]

# Drawing layers: name, fill colour, frame colour, dither pattern
STYLE = [
    ("core", 0x4a5468, 0x8a93a6, 0),
    ("grid", 0xd8b040, 0xd8b040, 1),
    ("pads", 0x2f6f8f, 0x9fd3ea, 0),
    ("seal", 0xb0b0b0, 0xb0b0b0, 0),
    ("memories", 0x6a9a3a, 0xd8f0b0, 0),
    ("labels", 0xffffff, 0xffffff, 0),
]


def def_facts(path):
    """Core area, memory placements and units from the DEF."""
    units = None
    core = None
    memories = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
            elif line.startswith("ROW ") and units:
                pass
    rows = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                x, y, count, _, step, _ = map(int, match.groups())
                rows.append((x, y, x + count * step))
            match = re.match(r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
            if match:
                memories.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or not rows or not memories:
        sys.exit("layout_picture: no units, rows or memories in %s" % path)
    xs = [row[0] for row in rows] + [row[2] for row in rows]
    ys = [row[1] for row in rows]
    core = (min(xs), min(ys), max(xs), max(ys) + 3780 * units // 1000)
    return units, core, memories


def role_of(name):
    for pattern, text in ROLES:
        match = re.search(pattern, name)
        if match:
            return text.format(*match.groups())
    return name


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of the final layout")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.gds)
    top = source.top_cell()
    units, core, memories = def_facts(args.def_file)
    scale = source.dbu * units  # DEF units per GDS unit

    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell("picture")
    layers = {name: picture.layer(index + 1, 0) for index, (name, _, _, _) in enumerate(STYLE)}

    def to_gds(value):
        return int(round(value / scale))

    cell.shapes(layers["core"]).insert(db.Box(*[to_gds(value) for value in core]))

    # Seal ring and supply grid as drawn
    for key, layer in (("seal", EDGE_SEAL), ("grid", TOP_METAL1), ("grid", TOP_METAL2)):
        index = source.find_layer(*layer)
        if index is None:
            sys.exit("layout_picture: no layer %d/%d in the GDS" % layer)
        region = db.Region(top.begin_shapes_rec(index)) if key == "seal" else db.Region(top.shapes(index))
        cell.shapes(layers[key]).insert(region.merged())

    # Pads, corners, fillers and bond pads by their outlines
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            cell.shapes(layers["pads"]).insert(instance.bbox())

    # Memories with their roles
    masters = {}
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            masters.setdefault(instance.cell.name, []).append(instance.bbox())
    boxes = [box for found in masters.values() for box in found]
    if len(boxes) != len(memories):
        sys.exit("layout_picture: %d memories in the GDS, %d in the DEF" % (len(boxes), len(memories)))
    generator = db.TextGenerator.default_generator()
    for name, _, x, y in memories:
        point = db.Point(to_gds(x), to_gds(y))
        box = min(boxes, key=lambda item: item.p1.distance(point) if item.contains(point) or True else 0)
        cell.shapes(layers["memories"]).insert(box)
        text = generator.text(role_of(name), source.dbu, 28.0 / generator.dheight())
        placed = text.moved(box.center() - text.bbox().center())
        cell.shapes(layers["labels"]).insert(placed)

    view = lay.LayoutView()
    view.set_config("background-color", "#101216")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell_name = "picture"
    view.clear_layers()
    for position, (name, fill, frame, dither) in enumerate(STYLE):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % (position + 1)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = picture.top_cell().dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.resize(args.width, height)
    view.zoom_box(box.enlarged(10, 10))
    if not view.save_image(args.output, args.width, height):
        sys.exit("layout_picture: no picture written")
    print(f"layout_picture: wrote {args.output}, {args.width} x {height}")


if __name__ == "__main__":
    main()
