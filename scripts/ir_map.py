#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static IR drop map from the sign-off voltages
# ============================================================================
"""Draw the worst drop per tile of both rails as a PNG (through a PGM)."""

import argparse
import csv
import subprocess
import sys

import numpy


def read_drop(path, supply, ground):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = (supply - voltage) if not ground else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit("ir_map: no voltages in %s" % path)
    return numpy.array(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    vdd = read_drop(args.ir_dir + "/VDD.voltage.csv", args.supply, False)
    vss = read_drop(args.ir_dir + "/VSS.voltage.csv", args.supply, True)

    # Worst of both rails in each tile, in mV
    points = numpy.vstack([vdd, vss])
    width = int(points[:, 0].max() / args.tile) + 1
    height = int(points[:, 1].max() / args.tile) + 1
    grid = numpy.zeros((height, width))
    columns = (points[:, 0] / args.tile).astype(int)
    rows = (points[:, 1] / args.tile).astype(int)
    numpy.maximum.at(grid, (rows, columns), points[:, 2] * 1000.0)
    worst = grid.max()

    # Grey levels scaled to the worst drop, north at the top
    image = numpy.flipud(numpy.round(255.0 * grid / max(worst, 1e-9))).astype(numpy.uint8)
    pgm = args.output + ".pgm"
    with open(pgm, "wb") as handle:
        handle.write(b"P5\n%d %d\n255\n" % (width, height))
        handle.write(image.tobytes())
    subprocess.run(["convert", pgm, "-scale", "400%", args.output], check=True)
    print("ir_map: worst drop %.2f mV (VDD %.2f, VSS %.2f) over %d x %d tiles of %.0f um, white is worst"
          % (worst, vdd[:, 2].max() * 1000.0, vss[:, 2].max() * 1000.0, width, height, args.tile))


if __name__ == "__main__":
    main()
