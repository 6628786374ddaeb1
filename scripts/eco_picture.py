#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# Cells of the release 1.1 and 1.2 changes in the core
# ============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, memory_role, read_def, read_lef_sizes, unescape  # noqa: E402

# Drawing layers: name, fill colour, frame colour, dither pattern
STYLE = [
    ("core", 0x3a4254, 0x8a93a6, 0),
    ("memories", 0x4f6f35, 0xa8c890, 0),
    ("change_1_1", 0x3aa0ff, 0x3aa0ff, 0),
    ("repair_1_2", 0xffd040, 0xffd040, 0),
    ("change_1_2", 0xff5050, 0xff5050, 0),
    ("labels", 0xffffff, 0xffffff, 0),
]

# Each cell is drawn as a square of this side, so that single cells show
MARK_UM = 6.0


def report_names(path, kinds):
    names = set()
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[0] in kinds:
            names.add(unescape(fields[1]))
    return names


def main():
    parser = argparse.ArgumentParser(description="Draws where the cells of two ECO changes stand")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the newer ECO")
    parser.add_argument("--first", required=True, help="cell list of the earlier ECO")
    parser.add_argument("--second", required=True, help="cell list of the newer ECO")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")] + [os.path.join(sram, name) for name in sorted(os.listdir(sram))]
    sizes, classes = read_lef_sizes(lefs)
    design = read_def(args.def_path)

    first = report_names(args.first, ("added",))
    second = report_names(args.second, ("added",))
    repaired = report_names(args.second, ("moved", "resized")) & first

    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("picture")
    layers = {name: picture.layer(index + 1, 0) for index, (name, _, _, _) in enumerate(STYLE)}

    def to_box(rectangle):
        return db.DBox(*rectangle).to_itype(picture.dbu)

    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 3.78)
    cell.shapes(layers["core"]).insert(to_box(core))

    generator = db.TextGenerator.default_generator()
    counts = {"change_1_1": 0, "repair_1_2": 0, "change_1_2": 0}
    for name, component in design["components"].items():
        master = component["master"]
        if component["status"] == "UNPLACED" or master not in sizes:
            continue
        rectangle = box(component, sizes)
        if classes.get(master) == "BLOCK":
            cell.shapes(layers["memories"]).insert(to_box(rectangle))
            text = generator.text(memory_role(name) or name, picture.dbu, 24.0 / generator.dheight())
            cell.shapes(layers["labels"]).insert(text.moved(to_box(rectangle).center() - text.bbox().center()))
            continue
        if name in second:
            kind = "change_1_2"
        elif name in repaired:
            kind = "repair_1_2"
        elif name in first:
            kind = "change_1_1"
        else:
            continue
        counts[kind] += 1
        x = (rectangle[0] + rectangle[2]) / 2
        y = (rectangle[1] + rectangle[3]) / 2
        half = MARK_UM / 2
        cell.shapes(layers[kind]).insert(to_box((x - half, y - half, x + half, y + half)))

    # Legend under the core
    legend = [("change_1_1", "release 1.1 change"), ("repair_1_2", "1.1 cells resized or moved in 1.2"),
              ("change_1_2", "release 1.2 change and repair")]
    x = core[0]
    for kind, text in legend:
        y = core[1] - 40.0
        cell.shapes(layers[kind]).insert(to_box((x, y, x + 16.0, y + 16.0)))
        label = generator.text(text, picture.dbu, 20.0 / generator.dheight())
        cell.shapes(layers["labels"]).insert(label.moved(db.Vector(int((x + 24.0) / picture.dbu), int(y / picture.dbu))))
        x += 40.0 + label.bbox().width() * picture.dbu

    missing = (len(first) - counts["change_1_1"] - counts["repair_1_2"], len(second) - counts["change_1_2"])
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
    extent = picture.top_cell().dbbox()
    height = max(1, round(args.width * extent.height() / extent.width()))
    view.resize(args.width, height)
    view.zoom_box(extent.enlarged(10, 10))
    if not view.save_image(args.output, args.width, height):
        sys.exit("eco_picture: no picture written")
    print(f"eco_picture: {counts['change_1_1']} cells of the 1.1 change, {counts['repair_1_2']} of them "
          f"repaired in 1.2 drawn apart, {counts['change_1_2']} cells of the 1.2 change; "
          f"{missing[0]} and {missing[1]} listed cells not in the layout (removed by a later step)")
    print(f"eco_picture: wrote {args.output}, {args.width} x {height}")


if __name__ == "__main__":
    main()
