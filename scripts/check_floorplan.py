#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed layout held to the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

UTILIZATION_TARGET = 52.0
UTILIZATION_RANGE = (50.0, 56.0)

# An ECO layout keeps the outline of the layout at RTL freeze, so its
# utilization is reported, not held to the range. Each placement bin that
# the change touches is held to the density of the densest bin of the
# release 1.0 layout, which routed without a violation, and no gcell edge
# there may overflow in the change's global route.
BIN_UM = 50.0
BIN_CEILING_PCT = 93.0
MACRO_GAP = 40.0
EAST_OPENING = 150.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

ROW_N = ["dl_ram_0", "dl_ram_1", "hist_ram", "code_ram"]
ROW_M = ["dl_ram_2", "dl_ram_3", "state_ram", "cal_ram"]


def bus(name, high, low):
    step = -1 if high >= low else 1
    return [f"u_pad_{name}_{bit}" for bit in range(high, low + step, step)]


def pads(*names):
    return [f"u_pad_{name}" for name in names]


# Pad order, west to east or south to north
PAD_ORDER = {
    "south": pads("adc_iq") + bus("adc_data", 11, 6) + pads("adc_clk") + bus("adc_data", 5, 0)
    + pads("vdd_s", "vss_s", "iovdd_s", "iovss_s", "synth_lock", "synth_pa_en", "synth_tr",
           "synth_key", "synth_load")
    + bus("synth_word", 11, 6) + pads("synth_clk") + bus("synth_word", 5, 0),
    "north": pads("vdd_n0", "vss_n0", "iovdd_n", "iovss_n", "vdd_n1", "vss_n1", "core_clk",
                  "core_rst_n", "vdd_n2", "vss_n2"),
    "east": pads("vdd_e", "vss_e", "ring_clk", "ring_rst_n", "ring_din", "ring_latch", "ring_dout"),
    "west": pads("vdd_w", "vss_w", "test_mode", "scan_en") + bus("scan_in", 3, 0) + bus("scan_out", 3, 0),
}


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, ok, text):
        (self.passes if ok else self.failures).append(text)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings.setdefault(match.group(1), match.group(2))
    return settings


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "nets": {}, "rows": [], "wired_layers": {}}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        design["rows"].append((x / units, y / units, count_x * step_x / units, max(count_y, 1)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": float(x) / units, "y": float(y) / units,
                "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][unescape(match.group(1))] = {"master": match.group(2), "status": "UNPLACED"}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        net = unescape(match.group(1))
        head = entry.split("+")[0]
        design["nets"][net] = [(unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["wired_layers"].setdefault(layer, 0)
            design["wired_layers"][layer] += 1
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def memory_role(name):
    match = re.search(r"dl_ram\D*(\d+)", name)
    if match:
        return f"dl_ram_{match.group(1)}"
    for role in ("coef_ram", "hist_ram", "state_ram", "log_ram", "cal_ram", "code_ram"):
        if role in name:
            return role
    return None


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_memories(design, sizes, classes, taps, check):
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[0] + row[2] for row in design["rows"])
    row_height = 3.78
    core_y1 = max(row[1] for row in design["rows"]) + row_height
    memories = {}
    for name, component in design["components"].items():
        if classes.get(component["master"]) == "BLOCK":
            memories[memory_role(name) or name] = (name, component)
    expected = [f"dl_ram_{index}" for index in range(taps)] + ["coef_ram", "hist_ram", "state_ram",
                                                               "log_ram", "cal_ram", "code_ram"]
    check.expect(sorted(memories) == sorted(expected),
                 f"memories present: {', '.join(sorted(memories))}")
    boxes = {}
    for role, (name, component) in memories.items():
        if component["status"] == "UNPLACED":
            check.expect(False, f"{role} is placed")
            continue
        boxes[role] = box(component, sizes)
        check.expect(component["status"] in ("FIXED", "FIRM", "COVER"), f"{role} is fixed ({component['status']})")
        if role in ROW_N:
            check.expect(component["orient"] == "N", f"{role} in row N has its pins south ({component['orient']})")
            check.expect(abs(boxes[role][3] - core_y1) < 0.5, f"{role} stands on the north core edge")
        elif role == "log_ram":
            check.expect(component["orient"] == "N", f"{role} has its pins south ({component['orient']})")
        else:
            check.expect(component["orient"] == "FS", f"{role} has its pins north ({component['orient']})")
    row_m = [boxes[role] for role in ROW_M if role in boxes]
    if row_m:
        check.expect(len({round(b[1], 3) for b in row_m}) == 1, "row M memories share one row")
        opening = core_x1 - max(b[2] for b in row_m)
        check.expect(opening >= EAST_OPENING, f"row M leaves {opening:.1f} um open at its east end")
    for first in sorted(boxes):
        for second in sorted(boxes):
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < MACRO_GAP - 0.01:
                check.expect(False, f"{first} and {second} are {gap:.1f} um apart")
    check.expect(all(b[0] >= core_x0 - 1e-3 and b[1] >= core_y0 - 1e-3 and b[2] <= core_x1 + 1e-3
                     and b[3] <= core_y1 + 1e-3 for b in boxes.values()), "memories lie inside the core")
    check.passes.append(f"memory keep-outs of {MACRO_GAP:.0f} um checked over {len(boxes)} memories")
    return (core_x0, core_y0, core_x1, core_y1)


def cell_area(design, sizes, classes):
    used = 0.0
    for component in design["components"].values():
        kind = classes.get(component["master"])
        if kind in ("CORE", "BLOCK") and component["master"] in sizes:
            if component["master"].startswith("sg13g2_fill") or component["master"].startswith("sg13g2_decap"):
                continue
            width, height = sizes[component["master"]]
            used += width * height
    return used


def read_eco_report(path):
    changed = set()
    rerouted = set()
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("added", "resized"):
            changed.add(unescape(fields[1]))
        elif len(fields) == 2 and fields[0] == "rerouted":
            rerouted.add(unescape(fields[1]))
    return changed, rerouted


def read_congestion(path):
    markers = []
    if not os.path.exists(path):
        return markers
    nets = set()
    for line in open(path):
        match = re.search(r"bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)", line)
        if match:
            markers.append((tuple(float(value) for value in match.groups()), nets))
            nets = set()
        elif line.startswith("\tsrcs:"):
            nets = {unescape(word[4:]) for word in line.split()[1:] if word.startswith("net:")}
        elif line.strip() and not line.startswith(("violation type", "\tcomment")):
            raise ValueError(f"{path}: line not understood: {line.rstrip()}")
    return markers


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def bin_densities(design, sizes, classes, core, names=None):
    columns = int((core[2] - core[0]) // BIN_UM) + 1
    rows = int((core[3] - core[1]) // BIN_UM) + 1
    used = {}
    blocked = {}
    touched = set()
    for name, component in design["components"].items():
        master = component["master"]
        kind = classes.get(master)
        if component["status"] == "UNPLACED" or master not in sizes or kind not in ("CORE", "BLOCK"):
            continue
        rectangle = box(component, sizes)
        first = (int((rectangle[0] - core[0]) // BIN_UM), int((rectangle[1] - core[1]) // BIN_UM))
        last = (int((rectangle[2] - core[0]) // BIN_UM), int((rectangle[3] - core[1]) // BIN_UM))
        filler = master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")
        for column in range(max(first[0], 0), min(last[0], columns - 1) + 1):
            for row in range(max(first[1], 0), min(last[1], rows - 1) + 1):
                area = overlap(rectangle, bin_box(core, column, row))
                if kind == "BLOCK":
                    blocked[(column, row)] = blocked.get((column, row), 0.0) + area
                elif not filler:
                    used[(column, row)] = used.get((column, row), 0.0) + area
        if names is not None and name in names:
            center = ((rectangle[0] + rectangle[2]) / 2, (rectangle[1] + rectangle[3]) / 2)
            touched.add((int((center[0] - core[0]) // BIN_UM), int((center[1] - core[1]) // BIN_UM)))
    densities = {}
    for key in set(used) | touched:
        whole = bin_box(core, *key)
        free = overlap(whole, core) - blocked.get(key, 0.0)
        densities[key] = 100.0 * used.get(key, 0.0) / free if free > 1.0 else 0.0
    return densities, touched


def bin_box(core, column, row):
    x = core[0] + column * BIN_UM
    y = core[1] + row * BIN_UM
    return (x, y, x + BIN_UM, y + BIN_UM)


def check_eco(design, sizes, classes, core, eco_report, congestion, check):
    names, rerouted = read_eco_report(eco_report)
    found = names & set(design["components"])
    check.expect(bool(found) and found == names,
                 f"{len(found)} of {len(names)} added and resized cells of the change found in the layout")
    densities, touched = bin_densities(design, sizes, classes, core, names)
    worst = max((densities[key] for key in touched), default=0.0)
    over = sorted(key for key in touched if densities[key] > BIN_CEILING_PCT)
    check.expect(not over and bool(touched),
                 f"{len(touched)} bins of {BIN_UM:.0f} um touched by the change, densest {worst:.1f}% "
                 f"(ceiling {BIN_CEILING_PCT:.0f}%), {len(over)} over")
    try:
        markers = read_congestion(congestion)
    except ValueError as error:
        check.expect(False, str(error))
        return worst
    inside = [area for area, nets in markers
              if nets & rerouted or any(overlap(area, bin_box(core, *key)) > 0.0 for key in touched)]
    check.expect(not inside,
                 f"global route: {len(inside)} overflowing gcell edges in the change's bins or on its "
                 f"{len(rerouted)} rerouted nets, {len(markers)} in the core")
    return worst


def check_utilization(design, sizes, classes, core, check):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area(design, sizes, classes) / core_area
    low, high = UTILIZATION_RANGE
    check.expect(low <= utilization <= high,
                 f"utilization {utilization:.1f}% (target {UTILIZATION_TARGET:.0f}%, held to {low:.0f} to {high:.0f}%)")
    return utilization


def check_pads(design, check):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    edges = {"south": [], "north": [], "east": [], "west": []}
    for name, component in design["components"].items():
        if not component["master"].startswith("sg13g2_IOPad") or component["status"] == "UNPLACED":
            continue
        x, y = component["x"], component["y"]
        distances = {"south": y - die_y0, "north": die_y1 - y, "west": x - die_x0, "east": die_x1 - x}
        edge = min(distances, key=distances.get)
        edges[edge].append((x if edge in ("south", "north") else y, name))
    for edge, order in PAD_ORDER.items():
        placed = [name for _, name in sorted(edges[edge])]
        check.expect(placed == order, f"{edge} pads in plan order ({len(placed)} of {len(order)})")
        if placed != order:
            for index, (got, want) in enumerate(zip(placed, order)):
                if got != want:
                    check.failures.append(f"  {edge} pad {index}: {got}, plan {want}")
                    break


def check_layers(settings, design, check):
    low = settings.get("MIN_ROUTING_LAYER", "Metal2")
    high = settings.get("MAX_ROUTING_LAYER", "Metal5")
    check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                 f"signal routing layers {low} to {high} within Metal1 to Metal5")
    above = {layer: count for layer, count in design["wired_layers"].items() if layer not in SIGNAL_LAYERS}
    check.expect(not above, "no signal wire above Metal5" + (f" ({above})" if above else ""))


def check_chains(design, check):
    loads = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            loads.setdefault(net, []).append((component, pin))
    output_net = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            output_net[(component, pin)] = net
    masters = {name: component["master"] for name, component in design["components"].items()}

    # Loads of a net, looking through buffers and inverters that repair
    # may have added
    def reached(net, wanted):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                master = masters.get(component, "")
                if wanted(component, pin, master):
                    found.append((component, pin))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    queue.append(output_net.get((component, "X")))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    queue.append(output_net.get((component, "Y")))
        return found

    def next_link(component, pin, master):
        return pin == "SCD" or (pin == "D" and master.startswith("sg13g2_dllrq"))

    def chain_end(component, pin, master):
        return pin == "A" and component.startswith("scan_out_gate")

    lengths = []
    for chain in range(4):
        net = output_net.get((f"u_pad_scan_in_{chain}", "p2c"))
        flops, last, steps = 0, None, 0
        while net and steps < 100000:
            steps += 1
            following = reached(net, next_link)
            if not following:
                break
            component, pin = following[0]
            if pin == "SCD":
                flops += 1
                last = component
            net = output_net.get((component, "Q"))
        ends = reached(net, chain_end) if net else []
        check.expect(flops > 0 and bool(ends), f"scan chain {chain}: {flops} flops, reaches scan_out_{chain}")
        if last:
            check.expect("stage1" not in last, f"scan chain {chain} ends on {last}")
        lengths.append(flops)
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) - min(lengths) <= 1, f"scan chains balanced ({min(lengths)} to {max(lengths)} flops)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--stage", choices=("floorplan", "place"), default="place")
    parser.add_argument("--eco-report", help="cell list of an ECO layout, which is held to the ECO's items instead")
    parser.add_argument("--congestion", help="congestion markers of the ECO layout's last global route")
    parser.add_argument("--bins", action="store_true", help="print the densest bins of the layout and stop")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(sram, name) for name in sorted(os.listdir(sram))]
    sizes, classes = read_lef_sizes(lefs)
    settings = read_make_settings(arguments.config)
    design = read_def(arguments.def_path)

    check = Check()
    core = check_memories(design, sizes, classes, arguments.taps, check)
    if arguments.bins:
        densities, _ = bin_densities(design, sizes, classes, core)
        for key in sorted(densities, key=densities.get, reverse=True)[:10]:
            print(f"bin {key[0]:3d} {key[1]:3d} at {bin_box(core, *key)[0]:7.1f} {bin_box(core, *key)[1]:7.1f} um: "
                  f"{densities[key]:.1f}%")
        return 0
    if arguments.eco_report:
        if not arguments.congestion:
            print("check_floorplan: FAIL, an ECO layout needs --congestion")
            return 2
        utilization = 100.0 * cell_area(design, sizes, classes) / ((core[2] - core[0]) * (core[3] - core[1]))
        check.passes.append(f"utilization {utilization:.3f}% reported, against {UTILIZATION_TARGET:.0f}% "
                            f"at RTL freeze; an ECO is held to its bins instead")
        check_eco(design, sizes, classes, core, arguments.eco_report, arguments.congestion, check)
    else:
        utilization = check_utilization(design, sizes, classes, core, check)
    check_pads(design, check)
    check_layers(settings, design, check)
    if arguments.stage == "place":
        check_chains(design, check)

    for line in check.passes:
        print(f"pass  {line}")
    for line in check.failures:
        print(f"FAIL  {line}")
    print(f"check_floorplan: core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
          f"utilization {utilization:.1f}%")
    print(f"{len(check.passes)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
