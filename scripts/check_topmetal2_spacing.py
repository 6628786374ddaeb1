#!/usr/bin/env python3
# ============================================================================
# check_topmetal2_spacing.py
# Wide TopMetal2 spacing in supply straps and rings
# ============================================================================

import argparse
import re
import sys


def read_shapes(path, layer):
    """Rectangles of the layer in the special nets, in microns, with their net."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no SPECIALNETS section")
    shapes = []
    for statement in section.group(1).split(";"):
        net = re.match(r"\s*-\s+(\S+)", statement)
        if not net:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            wire = re.match(r"\s*(\S+)\s+(\d+)\s+(.*)", part, re.S)
            if not wire or wire.group(1) != layer:
                continue
            width = int(wire.group(2)) / units
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+(\d+))?\s*\)", wire.group(3))
            if width == 0 or len(points) < 2:
                continue
            # Special wires end at their points unless a point names an
            # extension.
            x, y = float(points[0][0]), float(points[0][1])
            start = float(points[0][2] or 0) / units
            for px, py, extension in points[1:]:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                end = float(extension or 0) / units
                half = width / 2
                if ny == y:
                    x0, x1 = sorted((x / units, nx / units))
                    shapes.append((net.group(1), x0 - max(start, end), y / units - half,
                                   x1 + max(start, end), y / units + half))
                else:
                    y0, y1 = sorted((y / units, ny / units))
                    shapes.append((net.group(1), x / units - half, y0 - max(start, end),
                                   x / units + half, y1 + max(start, end)))
                x, y, start = nx, ny, end
        for rect in re.finditer(r"\+ RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if rect.group(1) == layer:
                x0, y0, x1, y1 = (float(v) / units for v in rect.groups()[1:])
                shapes.append((net.group(1), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes


def violations(shapes, wide, run, space):
    """Pairs where a line wider than `wide` runs beside another for over `run` closer than `space`."""
    found = []
    shapes = sorted(shapes, key=lambda shape: shape[1])
    for i, a in enumerate(shapes):
        for b in shapes[i + 1:]:
            if b[1] > a[3] + space:
                break
            width_a = min(a[3] - a[1], a[4] - a[2])
            width_b = min(b[3] - b[1], b[4] - b[2])
            if max(width_a, width_b) <= wide:
                continue
            gap_x = max(b[1] - a[3], a[1] - b[3])
            gap_y = max(b[2] - a[4], a[2] - b[4])
            if gap_x < 0 and gap_y < 0:
                if a[0] != b[0]:
                    found.append((a, b, "overlap", 0.0, 0.0))
                continue
            if gap_x >= 0 and gap_y >= 0:
                continue
            # Side by side: the gap lies across the run.
            if gap_x >= 0:
                gap, overlap = gap_x, -gap_y
            else:
                gap, overlap = gap_y, -gap_x
            if gap == 0 and a[0] == b[0]:
                continue
            if gap < space and overlap > run:
                found.append((a, b, "spacing", gap, overlap))
    return found


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines in the supply grid")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--wide", type=float, default=5.0, help="width above which a line is wide, um")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run above which the rule applies, um")
    parser.add_argument("--space", type=float, default=5.0, help="least spacing, um")
    args = parser.parse_args()

    try:
        shapes = read_shapes(args.def_file, args.layer)
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_topmetal2_spacing: FAIL cannot read {args.def_file}: {error}")
        return 1
    if not shapes:
        print(f"check_topmetal2_spacing: FAIL no {args.layer} shapes in {args.def_file}")
        return 1

    wide_count = sum(1 for s in shapes if min(s[3] - s[1], s[4] - s[2]) > args.wide)
    found = violations(shapes, args.wide, args.run, args.space)
    for a, b, kind, gap, overlap in found[:50]:
        print(f"FAIL {kind}: {a[0]} ({a[1]:.2f} {a[2]:.2f} {a[3]:.2f} {a[4]:.2f}) and "
              f"{b[0]} ({b[1]:.2f} {b[2]:.2f} {b[3]:.2f} {b[4]:.2f}): gap {gap:.2f} um over {overlap:.2f} um")
    print(f"check_topmetal2_spacing: {len(shapes)} {args.layer} shapes, {wide_count} wider than "
          f"{args.wide:g} um, {len(found)} violations")
    if found:
        print("check_topmetal2_spacing: FAIL")
        return 1
    print("check_topmetal2_spacing: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
