#!/usr/bin/env python3
# ============================================================================
# activ_fill.py
# Activ, poly and metal top-up fill outside the cells
# ============================================================================

import argparse
import re
import sys
import time

import klayout.db as db

# Layers as GDS (layer, datatype); fill goes on datatype 22 of each.
EDGE_SEAL = (39, 0)
ACTIV = (1, 0)
GATPOLY = (5, 0)
METALS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
FILL = 22


def region_of(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def fill_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILL)).insert(db.Box(0, 0, width, height))
    return cell


def drop_close_squares(top, square, size, space):
    """Remove top-up squares nearer than space to another top-up square.

    Each free space is filled on its own grid, so squares of neighbouring
    spaces can come closer than the fill-to-fill spacing (MFil.b). The
    squares are visited in a fixed order and one that is too near a kept
    square is removed; an array that loses a square is replaced by its
    kept squares.
    """
    arrays = []
    for instance in top.each_inst():
        if instance.cell_index == square.cell_index():
            arrays.append(instance)
    placements = []
    for number, instance in enumerate(arrays):
        array = instance.cell_inst
        for trans in array.each_trans():
            placements.append((trans.disp.y, trans.disp.x, number, trans))
    placements.sort(key=lambda item: (item[0], item[1]))

    bucket = 2 * size
    kept = {}
    dropped = {}
    for y, x, number, trans in placements:
        column, row = x // bucket, y // bucket
        near = False
        for other_column in (column - 1, column, column + 1):
            for other_row in (row - 1, row, row + 1):
                for other_x, other_y in kept.get((other_column, other_row), ()):
                    gap_x = max(0, abs(x - other_x) - size)
                    gap_y = max(0, abs(y - other_y) - size)
                    if gap_x * gap_x + gap_y * gap_y < space * space:
                        near = True
                        break
                if near:
                    break
            if near:
                break
        if near:
            dropped.setdefault(number, set()).add((x, y))
        else:
            kept.setdefault((column, row), []).append((x, y))

    for number, removed in dropped.items():
        instance = arrays[number]
        keep = [trans for trans in instance.cell_inst.each_trans() if (trans.disp.x, trans.disp.y) not in removed]
        instance.delete()
        for trans in keep:
            top.insert(db.CellInstArray(square.cell_index(), trans))
    return sum(len(removed) for removed in dropped.values())


def main():
    parser = argparse.ArgumentParser(description="Fill outside the cells of a sealed GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    um = round(1 / layout.dbu)

    seal = region_of(layout, top, *EDGE_SEAL)
    if seal.is_empty():
        print("activ_fill: FAIL no seal ring in the input")
        return 1
    inside = seal.holes().merged()

    # Every cell outline is kept clear of Activ and poly fill, as cells draw
    # their own; memories, pads and bond pads are kept clear of all fill.
    # Vias, the metal fill and the seal ring are instances too, and are
    # passed over.
    cells = db.Region()
    blocks = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if re.match(r"(?i)via", name) or "FILL_CELL" in name or name == "sealring":
            continue
        box = instance.bbox()
        cells.insert(box)
        if name.startswith("RM_") or name.startswith("sg13g2_IOPad") or name.startswith("bondpad") \
                or name.startswith("sg13g2_Corner") or name.startswith("sg13g2_Filler"):
            blocks.insert(box)
    cells.merge()
    blocks.merge()
    print(f"activ_fill: cell outlines cover {cells.area() * layout.dbu ** 2 / 1e6:.2f} mm2, "
          f"{time.time() - start:.0f} s")

    # ------------------------------------------------------------------------
    # Activ and poly
    # ------------------------------------------------------------------------

    # Free area is split in bands 20 um wide, two for Activ and three for
    # poly in turn, since poly fill must keep 1.1 um from Activ (GFil.d) and
    # the two cannot share a band. Activ squares of 3.4 um stand 1.0 um
    # apart (AFil.b), poly bars of 5.0 by 1.4 um 0.8 um apart (GFil.c).
    free = inside - cells.sized(2 * um)
    band = 20 * um
    box = free.bbox()
    activ_bands = db.Region()
    poly_bands = db.Region()
    y = box.bottom
    index = 0
    while y < box.top:
        target = activ_bands if index % 5 < 2 else poly_bands
        target.insert(db.Box(box.left, y, box.right, y + band))
        y += band
        index += 1
    activ_free = (free & activ_bands).sized(-int(1.1 * um))
    poly_free = (free & poly_bands).sized(-int(1.1 * um))

    activ = fill_cell(layout, "racon_fill_activ", ACTIV[0], int(3.4 * um), int(3.4 * um))
    top.fill_region(activ_free, activ.cell_index(), db.Box(0, 0, int(4.4 * um), int(4.4 * um)), db.Point(0, 0))
    poly = fill_cell(layout, "racon_fill_poly", GATPOLY[0], 5 * um, int(1.4 * um))
    top.fill_region(poly_free, poly.cell_index(), db.Box(0, 0, int(5.8 * um), int(2.2 * um)), db.Point(0, 0))
    print(f"activ_fill: Activ and poly filled, free area {free.area() * layout.dbu ** 2 / 1e6:.3f} mm2, "
          f"{time.time() - start:.0f} s")

    # ------------------------------------------------------------------------
    # Metals
    # ------------------------------------------------------------------------

    # The kit's metal fill keeps 1.5 to 2 um from every wire and uses one
    # grid, which leaves the narrow spaces between the routes of the cell
    # rows empty. Squares of 1 um keep 0.42 um to wires (MFil.c) and 0.6 um
    # to each other, and each space takes its own grid.
    for layer, name in METALS:
        metal = region_of(layout, top, layer, 0) + region_of(layout, top, layer, FILL)
        metal += region_of(layout, top, layer, 2)
        keep_out = metal.sized(int(0.42 * um)) + blocks.sized(1 * um)
        metal_free = inside - keep_out
        square = fill_cell(layout, f"racon_fill_{name.lower()}", layer, 1 * um, 1 * um)
        pitch = int(1.6 * um)
        top.fill_region_multi(metal_free, square.cell_index(), db.Box(0, 0, 1 * um, 1 * um),
                              db.Vector(pitch, 0), db.Vector(0, pitch), db.Vector(int(0.6 * um), int(0.6 * um)),
                              None, db.Box())
        dropped = drop_close_squares(top, square, 1 * um, int(0.42 * um))
        print(f"activ_fill: {name} filled, {dropped} squares dropped for spacing, {time.time() - start:.0f} s")

    # A fill cell that found no room would stand as a second top cell.
    for name in ["racon_fill_activ", "racon_fill_poly"] + [f"racon_fill_{name.lower()}" for _, name in METALS]:
        cell = layout.cell(name)
        if cell is not None and cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
    if len(layout.top_cells()) != 1:
        print(f"activ_fill: FAIL {len(layout.top_cells())} top cells")
        return 1
    layout.write(args.output)
    print(f"activ_fill: wrote {args.output} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
