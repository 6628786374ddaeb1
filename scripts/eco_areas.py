#!/usr/bin/env python3
# ============================================================================
# eco_areas.py
# Cell area of each item of an ECO change
# ============================================================================
#
# A cell of the patch belongs to the item of the first changed input or new
# register whose cone reaches it. Cells that repair added, and the area that
# resizing added to cells of the start, are items of their own.

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes, unescape  # noqa: E402


def tcl_list(text):
    """Elements of a Tcl list, braces kept apart, backslashes left as they are."""
    items = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            items.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


def tcl_dict(text):
    words = tcl_list(text)
    return dict(zip(words[0::2], words[1::2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True, help="eco_layout.txt of the ECO")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--item", action="append", default=[], metavar="NAME=PATTERN[,PATTERN]",
                        help="item of the change by the names of its registers and instances")
    options = parser.parse_args()

    text = open(options.patch).read()
    body = text[text.index("set eco_patch {") + len("set eco_patch {"):text.rindex("}")]
    patch = tcl_dict(body)
    cells = {}
    for entry in tcl_list(patch["cells"]):
        cell = tcl_dict(entry)
        cells[cell["name"]] = [tcl_dict(source).get("instance") for source in tcl_dict(cell["inputs"]).values()]
    roots = []
    for entry in tcl_list(patch["rewires"]):
        rewire = tcl_dict(entry)
        roots.append((rewire["instance"], tcl_dict(rewire["net"]).get("instance")))
    for entry in tcl_list(patch.get("registers", "")):
        register = tcl_dict(entry)
        sources = [tcl_dict(net).get("instance") for net in tcl_dict(register.get("inputs", "")).values()]
        for source in sources:
            roots.append((register["name"], source))

    items = []
    for text_item in options.item:
        name, patterns = text_item.split("=", 1)
        items.append((name, patterns.split(",")))

    def item_of(instance):
        for name, patterns in items:
            if any(fnmatch.fnmatchcase(unescape(instance), pattern) for pattern in patterns):
                return name
        return "other"

    owner = {}
    for instance, start in roots:
        stack = [start]
        while stack:
            name = stack.pop()
            if name is None or name not in cells or name in owner:
                continue
            owner[name] = item_of(instance)
            stack.extend(cells[name])

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sizes, _ = read_lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef")])
    start = read_def(options.start_def)["components"]
    final = read_def(options.def_path)["components"]

    def area(master):
        width, height = sizes[master]
        return width * height

    added, resized, removed = [], [], []
    for line in open(options.report):
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("added", "resized", "removed"):
            {"added": added, "resized": resized, "removed": removed}[fields[0]].append(unescape(fields[1]))
    table = {}

    def count(item, cells_delta, area_delta):
        entry = table.setdefault(item, [0, 0.0])
        entry[0] += cells_delta
        entry[1] += area_delta

    for name in added:
        master = final[name]["master"]
        if name in cells:
            count(owner.get(name, "other"), 1, area(master))
        elif name in final and "$" in name:
            count(item_of(name), 1, area(master))
        else:
            count("repair, added cells", 1, area(master))
    for name in resized:
        count("repair, resized cells of the start", 0, area(final[name]["master"]) - area(start[name]["master"]))
    for name in removed:
        if start[name]["master"] in sizes:
            count("cells of the replaced cones removed", -1, -area(start[name]["master"]))

    print("%-40s %7s %10s" % ("item", "cells", "area_um2"))
    total = [0, 0.0]
    for item in sorted(table):
        cells_delta, area_delta = table[item]
        total[0] += cells_delta
        total[1] += area_delta
        print("%-40s %+7d %+10.1f" % (item, cells_delta, area_delta))
    print("%-40s %+7d %+10.1f" % ("total", total[0], total[1]))


if __name__ == "__main__":
    main()
