#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static IR drop maps of VDD and VSS
# ============================================================================
"""Draw the worst drop per tile of each rail as an indexed PNG, with the
memories, the rail's supply pads and a colour scale in millivolts."""

import argparse
import csv
import math
import os
import struct
import sys
import zlib

import numpy

import supply_def

# Colour scale, low to high drop
ANCHORS = [(48, 18, 59), (65, 69, 171), (57, 162, 252), (27, 229, 181),
           (116, 254, 93), (201, 239, 52), (251, 185, 56), (245, 105, 24), (201, 41, 4)]
LEVELS = 200
BACKGROUND, EMPTY, WHITE, BLACK = 200, 201, 202, 203

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "10001", "11110", "10000"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "k": ["10000", "10000", "10010", "10100", "11000", "10100", "10010"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}


def palette():
    colours = []
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(ANCHORS) - 1)
        low = min(int(position), len(ANCHORS) - 2)
        fraction = position - low
        colours.append(tuple(int(round(a + (b - a) * fraction)) for a, b in zip(ANCHORS[low], ANCHORS[low + 1])))
    colours += [(255, 255, 255), (90, 90, 90), (255, 255, 255), (0, 0, 0)]
    return colours


def write_png(path, image, colours):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in colours)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def text(image, left, top, string, colour, scale=2):
    for character in string:
        glyph = GLYPHS.get(character)
        if glyph is None:
            sys.exit("ir_map: no glyph for %r" % character)
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + column * scale
                    image[y:y + scale, x:x + scale] = colour
        left += 6 * scale
    return left


def rectangle(image, box, colour, thickness=1, fill=None):
    x0, y0, x1, y1 = box
    if fill is not None:
        image[y0:y1 + 1, x0:x1 + 1] = fill
    for step in range(thickness):
        image[y0 + step, x0:x1 + 1] = colour
        image[y1 - step, x0:x1 + 1] = colour
        image[y0:y1 + 1, x0 + step] = colour
        image[y0:y1 + 1, x1 - step] = colour


def read_drop(path, supply, ground):
    points = []
    with open(path) as handle:
        for line_number, row in enumerate(csv.DictReader(handle), start=2):
            try:
                voltage = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                sys.exit("ir_map: %s line %d does not parse" % (path, line_number))
            points.append((x, y, voltage if ground else supply - voltage))
    if not points:
        sys.exit("ir_map: no voltages in %s" % path)
    return numpy.array(points)


def tile_map(points, die, tile):
    columns = int(math.ceil(die[2] / tile))
    rows = int(math.ceil(die[3] / tile))
    grid = numpy.full((rows, columns), -1.0)
    column = numpy.clip((points[:, 0] / tile).astype(int), 0, columns - 1)
    row = numpy.clip((points[:, 1] / tile).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), points[:, 2] * 1000.0)

    # Over the memories the grid has a node only every few tiles, so an
    # empty tile takes the worst of its neighbours, three tiles deep.
    for _ in range(3):
        empty = grid < 0
        padded = numpy.pad(grid, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid[empty] = neighbours[empty]
    return grid


def draw_rail(name, points, design, args, scale_top, output):
    tile = args.tile
    zoom = args.zoom
    grid = tile_map(points, design.die, tile)
    rows, columns = grid.shape
    levels = numpy.clip(numpy.round(grid / scale_top * (LEVELS - 1)), 0, LEVELS - 1).astype(numpy.uint8)
    levels[grid < 0] = EMPTY
    levels = numpy.flipud(levels)
    field = numpy.kron(levels, numpy.ones((zoom, zoom), dtype=numpy.uint8))

    margin = 12
    bar_width = 150
    title_height = 34
    height = field.shape[0] + title_height + 44
    width = field.shape[1] + 2 * margin + bar_width
    image = numpy.full((height, width), BACKGROUND, dtype=numpy.uint8)
    image[title_height:title_height + field.shape[0], margin:margin + field.shape[1]] = field

    def to_pixels(box):
        x0 = margin + int(box[0] / tile * zoom)
        x1 = margin + int(box[2] / tile * zoom) - 1
        y0 = title_height + field.shape[0] - int(box[3] / tile * zoom)
        y1 = title_height + field.shape[0] - int(box[1] / tile * zoom) - 1
        return x0, y0, x1, y1

    # Memories and supply pads
    for box in supply_def.memories(design).values():
        rectangle(image, to_pixels(box), WHITE, 2)
    for pad in design.pads[name]:
        if pad not in design.components:
            sys.exit("ir_map: supply pad %s of %s is not in the DEF" % (pad, name))
        rectangle(image, to_pixels(design.components[pad][1]), BLACK, 2, fill=WHITE)
        cell = pad.replace("IO_BOND_", "", 1)
        if cell in design.components:
            rectangle(image, to_pixels(design.components[cell][1]), WHITE, 1)

    # Worst point
    worst = points[numpy.argmax(points[:, 2])]
    x, y = to_pixels((worst[0], worst[1], worst[0], worst[1]))[0:2]
    for step in range(-9, 10):
        for offset in (-1, 0, 1):
            image[numpy.clip(y + step, 0, height - 1), numpy.clip(x + step + offset, 0, width - 1)] = BLACK
            image[numpy.clip(y - step, 0, height - 1), numpy.clip(x + step + offset, 0, width - 1)] = BLACK

    # Title and key
    title = "%s drop, mV (worst %.2f)" % (name, worst[2] * 1000.0)
    if args.label:
        title += ", " + args.label
    text(image, margin, 10, title, BLACK)
    key = "memories outlined, %s pads filled white, x marks the worst" % name
    text(image, margin, height - 26, key, BLACK)

    # Colour bar
    bar_left = margin * 2 + field.shape[1]
    bar_top = title_height
    bar_bottom = title_height + field.shape[0] - 1
    span = bar_bottom - bar_top
    for line in range(span + 1):
        image[bar_bottom - line, bar_left:bar_left + 28] = int(round(line / span * (LEVELS - 1)))
    rectangle(image, (bar_left, bar_top, bar_left + 27, bar_bottom), BLACK, 1)
    step = args.tick
    value = 0.0
    while value <= scale_top + 1e-9:
        y = bar_bottom - int(round(value / scale_top * span))
        image[y, bar_left + 28:bar_left + 36] = BLACK
        label = ("%.0f" % value) if step >= 1 else ("%.1f" % value)
        text(image, bar_left + 40, min(max(y - 7, bar_top), bar_bottom - 14), label, BLACK)
        value += step

    write_png(output, image, palette())
    size = os.path.getsize(output)
    print("ir_map: %s worst %.2f mV at (%.2f, %.2f), %d x %d tiles of %.0f um, %s (%d bytes)"
          % (name, worst[2] * 1000.0, worst[0], worst[1], columns, rows, tile, output, size))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--tile", type=float, default=6.0)
    parser.add_argument("--zoom", type=int, default=2)
    parser.add_argument("--tick", type=float, default=2.0)
    parser.add_argument("--label", default="")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    design = supply_def.read_def(args.def_path, supply_def.read_lef_sizes(args.lef))
    drops = {"VDD": read_drop(args.ir_dir + "/VDD.voltage.csv", args.supply, False),
             "VSS": read_drop(args.ir_dir + "/VSS.voltage.csv", args.supply, True)}

    # Both maps share one scale, rounded up to whole ticks
    worst = max(points[:, 2].max() for points in drops.values()) * 1000.0
    scale_top = math.ceil(worst / args.tick) * args.tick
    for name, points in drops.items():
        draw_rail(name, points, design, args, scale_top, os.path.join(args.out_dir, "ir_%s.png" % name.lower()))


if __name__ == "__main__":
    main()
