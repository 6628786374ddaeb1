#!/usr/bin/env python3
# ============================================================================
# pad_table.py
# Pad list in bond order from the final layout
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

EDGES = ["south", "east", "north", "west"]


class PadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Macro name to class and size, from one or more LEF files."""
    macros = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = macros.setdefault(fields[1], {})
            elif fields[:1] == ["END"] and macro is not None and fields[1:2] and fields[1] in macros:
                macro = None
            elif macro is not None and fields[:1] == ["CLASS"]:
                macro["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif macro is not None and fields[:1] == ["SIZE"]:
                macro["size"] = (float(fields[1]), float(fields[3]))
    return macros


def read_drive(path):
    """Cell name to the drive current of its pad pin, in mA."""
    drive = {}
    cell = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*drive_current\s*:\s*([\d.]+)\s*;", line)
        if match and cell:
            drive[cell] = float(match.group(1))
    return drive


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def sections(path):
    """The DEF's die area, components, pins and both net sections as text."""
    text = open(path).read()
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not die or not units:
        raise PadError("no DIEAREA or UNITS line")
    parts = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise PadError("no %s section" % name)
        parts[name] = match.group(1)
    scale = float(units.group(1))
    parts["die"] = [int(value) / scale for value in die.groups()]
    parts["scale"] = scale
    return parts


def components(text, scale):
    placed = {}
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for match in re.finditer(pattern, text, re.M):
        name, macro, x, y, orient = match.groups()
        placed[name] = (macro, int(x) / scale, int(y) / scale, orient)
    return placed


def statements(text):
    return [statement.strip() for statement in re.split(r";\s*\n", text) if statement.strip().startswith("-")]


def pin_centres(text, scale):
    """Pin name to the centres of its ports."""
    centres = {}
    for statement in statements(text):
        name = statement.split()[1]
        ports = re.findall(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                           r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", statement)
        for x0, y0, x1, y1, x, y in ports:
            centres.setdefault(name, []).append(((int(x) + (int(x0) + int(x1)) / 2) / scale,
                                                 (int(y) + (int(y0) + int(y1)) / 2) / scale))
    return centres


def bond_nets(*texts):
    """Bond pad instance to its net, with the other connections and the net's use."""
    nets = {}
    for text in texts:
        for statement in statements(text):
            name = statement.split()[1]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            for instance, pin in members:
                if instance.startswith("IO_BOND_"):
                    nets[instance] = (name, members, use.group(1) if use else "SIGNAL")
    return nets


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def pad_rows(parts, macros, drive):
    placed = components(parts["COMPONENTS"], parts["scale"])
    centres = pin_centres(parts["PINS"], parts["scale"])
    nets = bond_nets(parts["SPECIALNETS"], parts["NETS"])
    left, bottom, right, top = parts["die"]

    rows = []
    for bond, (macro, x, y, orient) in placed.items():
        if not bond.startswith("IO_BOND_"):
            continue
        if macro not in macros or "size" not in macros[macro]:
            raise PadError("bond pad %s: macro %s is in no LEF given" % (bond, macro))
        width, height = macros[macro]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)

        # Pad cell beside the bond pad
        cell_name = bond[len("IO_BOND_"):]
        if cell_name not in placed:
            raise PadError("bond pad %s has no pad cell %s" % (bond, cell_name))
        cell = placed[cell_name][0]
        if cell not in macros or "class" not in macros[cell]:
            raise PadError("pad cell %s: macro %s has no class in the pad LEF" % (cell_name, cell))

        # Net, and the pin that the DEF places on the bond pad
        if bond not in nets:
            raise PadError("bond pad %s is on no net" % bond)
        net, members, use = nets[bond]
        if use == "SIGNAL" and (cell_name, "pad") not in members:
            raise PadError("net %s joins bond pad %s but not pad cell %s" % (net, bond, cell_name))
        pins = [member[1] for member in members if member[0] == "PIN"]
        if len(pins) != 1:
            raise PadError("net %s has %d pins" % (net, len(pins)))
        if not any(abs(px - centre[0]) < 0.001 and abs(py - centre[1]) < 0.001
                   for px, py in centres.get(pins[0], [])):
            raise PadError("pin %s has no port at the centre of bond pad %s (%.3f, %.3f)"
                           % (pins[0], bond, centre[0], centre[1]))

        # Direction and drive
        kind = macros[cell]["class"].split()[-1]
        if use == "POWER":
            direction = "supply"
        elif use == "GROUND":
            direction = "ground"
        elif kind == "INPUT":
            direction = "input"
        elif kind == "OUTPUT":
            direction = "output"
        else:
            raise PadError("pad cell %s: class %s is not handled" % (cell_name, macros[cell]["class"]))
        if direction == "output":
            if cell not in drive:
                raise PadError("output pad %s: no drive current for %s in the pad Liberty" % (cell_name, cell))
            strength = "%g mA" % drive[cell]
        else:
            strength = "--"

        # Nearest die edge
        distance = {"south": centre[1] - bottom, "east": right - centre[0],
                    "north": top - centre[1], "west": centre[0] - left}
        edge = min(distance, key=distance.get)

        # Counter-clockwise from the south-west corner
        along = {"south": centre[0], "east": centre[1], "north": -centre[0], "west": -centre[1]}[edge]
        rows.append({"edge": edge, "along": along, "pin": pins[0], "instance": cell_name,
                     "cell": cell, "drive": strength, "direction": direction, "centre": centre})

    if not rows:
        raise PadError("no bond pads in the DEF")
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["along"]))
    return rows


def rst_table(header, body):
    widths = [max(len(str(line[column])) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return lines


def write_table(path, rows, def_path, die):
    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()[:12]
    counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES}
    lines = [
        ".. " + "=" * 76,
        ".. pad_table.rst",
        ".. Pad list in bond order, generated",
        ".. " + "=" * 76,
        "",
        "This table is generated by scripts/pad_table.py from the final DEF",
        "(%s, SHA-256 %s), the pad LEF and the typical pad Liberty." % (os.path.basename(def_path), digest),
        "Do not edit it by hand. The die is %.2f by %.2f um with its origin at" % (die[2] - die[0], die[3] - die[1]),
        "the south-west corner. Pads are numbered counter-clockwise from that corner:",
        "the south edge west to east (%d pads), the east edge south to north (%d)," % (counts["south"], counts["east"]),
        "the north edge east to west (%d) and the west edge north to south (%d)." % (counts["north"], counts["west"]),
        "",
    ]
    header = ["No.", "Edge", "Pad", "Pad cell", "Drive", "Direction", "Centre x, um", "Centre y, um"]
    body = []
    for number, row in enumerate(rows, 1):
        body.append([number, row["edge"], "``%s``" % row["pin"], "``%s``" % row["cell"], row["drive"],
                     row["direction"], "%.3f" % row["centre"][0], "%.3f" % row["centre"][1]])
    lines += rst_table(header, body)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pad table of the final layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="pad LEF and bond pad LEF")
    parser.add_argument("--liberty", required=True, help="pad Liberty with drive currents")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        for path in [options.def_path, options.liberty] + options.lef:
            if not os.path.isfile(path):
                raise PadError("%s is missing" % path)
        parts = sections(options.def_path)
        rows = pad_rows(parts, read_lef(options.lef), read_drive(options.liberty))
    except PadError as error:
        print("pad-table: FAIL, %s" % error)
        return 1
    write_table(options.out, rows, options.def_path, parts["die"])
    print("pad-table: %d pads written to %s" % (len(rows), options.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
