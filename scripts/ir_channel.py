#!/usr/bin/env python3
# ============================================================================
# ir_channel.py
# Heaviest supply straps and vias in channel A
# ============================================================================
"""Current per width of the supply straps and current per cut of the vias in
channel A, from the sign-off's current files, against the kit's DC limits."""

import argparse
import csv
import sys

import numpy

import supply_def


def read_currents(path):
    layers, numbers = [], []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7:
            sys.exit("ir_channel: %s has no current header" % path)
        for line_number, row in enumerate(reader, start=2):
            try:
                numbers.append([float(row[1]), float(row[2]), float(row[4]), float(row[5]), abs(float(row[6]))])
            except (ValueError, IndexError):
                sys.exit("ir_channel: %s line %d does not parse" % (path, line_number))
            layers.append((row[0], row[3]))
    if not numbers:
        sys.exit("ir_channel: no currents in %s" % path)
    return layers, numpy.array(numbers)


def inside(points_x, points_y, box):
    return (points_x >= box[0]) & (points_x <= box[2]) & (points_y >= box[1]) & (points_y <= box[3])


def strap_widths(design, net, layer, segments):
    """Width of the DEF strap under each segment's midpoint, 0 where none."""
    straps = numpy.array([(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width, y0 == y1)
                          for name, width, shape, x0, y0, x1, y1 in design.wires[net] if name == layer]
                         ).reshape(-1, 6)
    widths = numpy.zeros(len(segments))
    if not len(straps):
        return widths
    half = straps[:, 4] / 2
    low_x = straps[:, 0] - half
    high_x = straps[:, 2] + half
    low_y = straps[:, 1] - half
    high_y = straps[:, 3] + half
    horizontal_strap = straps[:, 5] > 0
    for index, (x0, y0, x1, y1) in enumerate(segments):
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        hit = (middle_x >= low_x) & (middle_x <= high_x) & (middle_y >= low_y) & (middle_y <= high_y)
        hit &= horizontal_strap == (abs(y1 - y0) < 1e-6)
        if hit.any():
            widths[index] = straps[hit, 4].max()
    return widths


def wire_rows(design, net, layers, numbers, channel):
    rows, left_out = [], {}
    same = numpy.array([a == b for a, b in layers])
    names = numpy.array([a for a, _ in layers])
    middle_x = (numbers[:, 0] + numbers[:, 2]) / 2
    middle_y = (numbers[:, 1] + numbers[:, 3]) / 2
    chosen = same & inside(middle_x, middle_y, channel)
    for layer in sorted(set(names[chosen])):
        picked = numpy.nonzero(chosen & (names == layer))[0]
        widths = strap_widths(design, net, layer, numbers[picked, :4])
        missing = widths == 0
        if missing.any():
            left_out[layer] = (int(missing.sum()), float(numbers[picked[missing], 4].max()))
        for index, width in zip(picked[~missing], widths[~missing]):
            x0, y0, x1, y1, current = numbers[index]
            rows.append((layer, width, x0, y0, x1, y1, current * 1000.0, current * 1000.0 / width))
    return rows, left_out


def via_rows(design, net, layers, numbers, channel):
    rows = []
    claimed = numpy.zeros(len(numbers), dtype=bool)
    between = {}
    for index, (a, b) in enumerate(layers):
        if a != b:
            between.setdefault((a, b), []).append(index)
    between = {pair: numpy.array(indices) for pair, indices in between.items()}
    # Vias just outside the channel are matched too, so that their nodes
    # inside it are not taken for strays, and are then dropped from the table.
    outer = (channel[0] - 10, channel[1] - 10, channel[2] + 10, channel[3] + 10)
    for name, x, y in design.via_shapes[net]:
        if not inside(numpy.array([x]), numpy.array([y]), outer)[0]:
            continue
        via = design.vias[name]
        indices = between.get((via["bottom"], via["top"]))
        if indices is None:
            continue
        half_x, half_y = via["half"]
        box = (x - half_x - 0.5, y - half_y - 0.5, x + half_x + 0.5, y + half_y + 0.5)
        # The solver puts a via's two nodes on its own grids of the two
        # layers, up to a few um apart, so the midpoint is matched.
        near = inside((numbers[indices, 0] + numbers[indices, 2]) / 2, (numbers[indices, 1] + numbers[indices, 3]) / 2, box)
        hit = indices[near & ~claimed[indices]]
        if not len(hit):
            continue
        claimed[hit] = True
        if not inside(numpy.array([x]), numpy.array([y]), channel)[0]:
            continue
        total = numbers[hit, 4].sum() * 1000.0
        rows.append((via["cut"], name, via["cuts"], x, y, total, total / via["cuts"]))
    # Every solver via in the channel must fall inside one DEF via.
    stray = [index for pair, indices in between.items() for index in indices
             if not claimed[index] and inside(numbers[index:index + 1, 0], numbers[index:index + 1, 1], channel)[0]]
    return rows, stray


def rule_text(limits, layer, per_cut):
    if layer not in limits:
        return "none stated", None
    value = limits[layer][0]
    return ("%.1f mA/cut" % value if per_cut else "%.0f mA/um" % value), value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    sizes = supply_def.read_lef_sizes(args.lef)
    design = supply_def.read_def(args.def_path, sizes)
    limits = supply_def.read_lef_current(args.tech_lef)
    channel = supply_def.channel_a(design)
    print("Channel A: x %.2f to %.2f um, y %.2f to %.2f um" % (channel[0], channel[2], channel[1], channel[3]))

    failed = False
    for net in ("VDD", "VSS"):
        layers, numbers = read_currents("%s/%s.current.csv" % (args.ir_dir, net))
        wires, left_out = wire_rows(design, net, layers, numbers, channel)
        vias, stray = via_rows(design, net, layers, numbers, channel)
        if not wires or not vias:
            sys.exit("ir_channel: no straps or no vias of %s in channel A" % net)

        # Straps, heaviest per layer
        print("\n%s straps (mA/um), heaviest %d per layer" % (net, args.count))
        print("%-10s %6s %-32s %8s %8s %12s %7s" % ("layer", "width", "segment (um)", "mA", "mA/um", "limit", "of it"))
        for layer in sorted({row[0] for row in wires}):
            own = sorted((row for row in wires if row[0] == layer), key=lambda row: -row[7])[:args.count]
            for layer_name, width, x0, y0, x1, y1, milliamps, density in own:
                text, value = rule_text(limits, layer_name, False)
                share = "%.1f%%" % (100.0 * density / value) if value else "-"
                print("%-10s %6.2f %-32s %8.3f %8.3f %12s %7s" % (
                    layer_name, width, "(%.2f, %.2f)-(%.2f, %.2f)" % (x0, y0, x1, y1),
                    milliamps, density, text, share))
        for layer, (count, worst) in sorted(left_out.items()):
            print("left out: %d %s segments on no DEF strap (cell pins, via landings), at most %.3f mA" % (count, layer, worst * 1000.0))

        # Via arrays, heaviest per cut layer
        print("\n%s vias (mA per cut), heaviest %d per cut layer" % (net, args.count))
        print("%-9s %5s %-22s %9s %9s %12s %7s" % ("cut", "cuts", "centre (um)", "mA", "mA/cut", "limit", "of it"))
        for cut in sorted({row[0] for row in vias}):
            own = sorted((row for row in vias if row[0] == cut), key=lambda row: -row[6])[:args.count]
            for cut_name, name, cuts, x, y, milliamps, per_cut in own:
                text, value = rule_text(limits, cut_name, True)
                share = "%.1f%%" % (100.0 * per_cut / value) if value else "-"
                print("%-9s %5d %-22s %9.3f %9.4f %12s %7s" % (
                    cut_name, cuts, "(%.2f, %.2f)" % (x, y), milliamps, per_cut, text, share))
        if stray:
            print("error: %d solver vias of %s in channel A lie in no DEF via" % (len(stray), net))
            failed = True

        worst_wire = max(row[7] / limits[row[0]][0] for row in wires if row[0] in limits)
        worst_via = max(row[6] / limits[row[0]][0] for row in vias if row[0] in limits)
        print("\n%s: worst strap at %.1f%% and worst via at %.1f%% of the kit's limit; at 1.25 times the power %.1f%% and %.1f%%"
              % (net, 100 * worst_wire, 100 * worst_via, 125 * worst_wire, 125 * worst_via))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
