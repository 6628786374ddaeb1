#!/usr/bin/env python3
# ============================================================================
# equivalence_netlist.py
# Functional copy of a routed netlist for equivalence
# ============================================================================
#
# python3 scripts/equivalence_netlist.py final.v copy.v
#
# The copy is compared with the RTL in functional mode, so the scan enables
# of the scan flops are tied low. Cells without an output pin are dropped. A
# lockup latch is replaced by a low tie only where its output reaches scan
# data pins alone, through buffers and inverters, since those pins are then
# never read. A clock gate copy named <gate>_copy_<n> is merged into its
# original only where its CLK, GATE and SCE trace back through buffers and
# inverters to the same driver, with the same polarity, as the original's.
# Every other cell stays.

import argparse
import re
import sys
from collections import Counter

PHYSICAL_CELLS = {
    r"sg13g2_fill_\d+": set(),
    r"sg13g2_decap_\d+": set(),
    r"sg13g2_tap\w*": set(),
    r"sg13g2_antennanp": {"A"},
    r"sg13g2_Filler\d+": set(),
    r"sg13g2_Corner": set(),
    r"bondpad_\w+": {"pad"},
}
SCAN_FLOPS  = r"sg13g2_sdf\w*"
LATCHES     = r"sg13g2_dl[lh]\w*"
REPEATERS   = {r"sg13g2_buf_\d+": "X", r"sg13g2_inv_\d+": "Y", r"sg13g2_dlygate\w+": "X"}
SCAN_OUTPUT = "scan_out"
CLOCK_GATES = r"sg13g2_slgcp_\d+"
GATE_INPUTS = ("CLK", "GATE", "SCE")
GATE_OUTPUT = "GCLK"
COPY        = re.compile(r"(.*)_copy_\d+")

NAME     = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"\s*({NAME})\s*({NAME})\s*\((.*)\)\s*$", re.S)
NET      = rf"{NAME}(?:\s*\[\d+\])?|\d+'[bdh][\w]+|\{{[^{{}}]*\}}"
PIN      = re.compile(rf"\.(\w+)\s*\(\s*({NET})?\s*\)")


def parse(text):
    """Header, declarations and instances of the one module in the text."""
    text = re.sub(r"//[^\n]*", "", text)
    body, tail = text.rsplit("endmodule", 1)
    if tail.strip() or "endmodule" in body:
        sys.exit("equivalence_netlist: the netlist must hold exactly one module")
    header, declarations, instances = None, [], []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        words = statement.split()
        if words[0] == "module":
            header = statement
        elif words[0] in ("input", "output", "inout", "wire"):
            declarations.append(statement.strip())
        else:
            match = INSTANCE.match(statement)
            if not match:
                sys.exit(f"equivalence_netlist: unparsed statement: {statement.strip()[:80]}")
            master, name, connections = match.groups()
            pins = PIN.findall(connections)
            if PIN.sub("", connections).replace(",", "").strip():
                sys.exit(f"equivalence_netlist: unparsed connections of {name.strip()}")
            instances.append([master, name.strip(), dict(pins)])
    if header is None:
        sys.exit("equivalence_netlist: no module header")
    return header, declarations, instances


def write(path, header, declarations, instances):
    with open(path, "w") as output:
        output.write("// functional copy written by scripts/equivalence_netlist.py\n")
        output.write(header.strip() + ";\n")
        for declaration in declarations:
            end = " " if re.search(r"\\\S+$", declaration) else ""
            output.write(f" {declaration}{end};\n")
        for master, name, pins in instances:
            name = name + " " if name.startswith("\\") else name
            connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
            output.write(f" {master} {name} ({connections});\n")
        output.write("endmodule\n")


def merge_gate_copies(instances, ports):
    """Clock gate copies merged into their originals where their inputs agree."""
    drivers = {}
    for instance in instances:
        master, name, pins = instance
        output = next((o for r, o in REPEATERS.items() if re.fullmatch(r, master)), None)
        if output and (pins.get(output) or "").strip():
            drivers.setdefault(pins[output].strip(), []).append(instance)

    def source(net):
        inverted, seen = 0, set()
        while len(drivers.get(net, [])) == 1 and net not in seen:
            seen.add(net)
            master, name, pins = drivers[net][0]
            net = (pins.get("A") or "").strip()
            inverted ^= master.startswith("sg13g2_inv")
        return net, inverted

    by_name = {instance[1].lstrip("\\"): instance for instance in instances}
    loads, in_buses = {}, set()
    for instance in instances:
        for pin, net in instance[2].items():
            net = (net or "").strip()
            if net.startswith("{"):
                in_buses.update(member.strip() for member in net.strip("{}").split(","))
            loads.setdefault(net, []).append((instance, pin))
    merged, kept = [], []
    for instance in instances:
        master, name, pins = instance
        match = COPY.fullmatch(name.lstrip("\\"))
        if not re.fullmatch(CLOCK_GATES, master) or not match:
            continue
        original = by_name.get(match.group(1))
        reason = None
        if original is None or original[0] != master:
            reason = "no original of the same cell"
        elif COPY.fullmatch(match.group(1)):
            reason = "its original is named as a copy too"
        else:
            for pin in GATE_INPUTS:
                copy_source = source((pins.get(pin) or "").strip())
                original_source = source((original[2].get(pin) or "").strip())
                if not copy_source[0] or copy_source != original_source:
                    reason = f"{pin} from {copy_source[0]} ({'inverted' if copy_source[1] else 'true'}), " \
                             f"the original's from {original_source[0]} ({'inverted' if original_source[1] else 'true'})"
                    break
        output = (pins.get(GATE_OUTPUT) or "").strip()
        target = original[2].get(GATE_OUTPUT) if original else None
        if reason is None and (not output or not (target or "").strip() or output in in_buses
                               or re.sub(r"\s*\[\d+\]$", "", output) in ports):
            reason = f"{GATE_OUTPUT} is not a plain net"
        if reason:
            kept.append((name.strip().lstrip("\\"), reason))
            continue
        for load, pin in loads.get(output, []):
            if load is not instance:
                load[2][pin] = target
        merged.append(instance)
    dropped = {id(instance) for instance in merged}
    instances[:] = [instance for instance in instances if id(instance) not in dropped]
    return len(merged), kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()
    header, declarations, instances = parse(open(args.netlist).read())

    # Physical cells
    kept, dropped = [], Counter()
    for instance in instances:
        master, name, pins = instance
        pattern = next((p for p in PHYSICAL_CELLS if re.fullmatch(p, master)), None)
        if pattern is None:
            kept.append(instance)
            continue
        extra = {pin for pin, net in pins.items() if net} - PHYSICAL_CELLS[pattern]
        if extra:
            sys.exit(f"equivalence_netlist: physical cell {name} drives {', '.join(sorted(extra))}")
        dropped[master] += 1

    # Clock gate copies
    ports = set(re.findall(r"[A-Za-z_][\w$]*", header.split("(", 1)[1]))
    merged, copies_kept = merge_gate_copies(kept, ports)

    # Scan enables of the scan flops
    enable = "equivalence_scan_enable"
    added = [["sg13g2_tielo", "equivalence_scan_enable_tie", {"L_LO": enable}]]
    wires = [enable]
    scan_flops = 0
    for master, name, pins in kept:
        if re.fullmatch(SCAN_FLOPS, master):
            if "SCE" not in pins:
                sys.exit(f"equivalence_netlist: scan flop {name} has no SCE pin")
            pins["SCE"] = enable
            scan_flops += 1

    # Lockup latches
    loads = {}
    for instance in kept:
        for pin, net in instance[2].items():
            for member in (net or "").strip("{} \n").split(","):
                if member.strip():
                    loads.setdefault(member.strip(), []).append((instance, pin))

    def reaches_scan_data_only(net, driver, seen):
        if re.sub(r"\s*\[\d+\]$", "", net) in ports:
            return False
        for instance, pin in loads.get(net, []):
            if (id(instance), pin) == driver:
                continue
            master = instance[0]
            output = next((o for r, o in REPEATERS.items() if re.fullmatch(r, master)), None)
            if re.fullmatch(SCAN_FLOPS, master) and pin == "SCD":
                continue
            if output is None or pin == output or id(instance) in seen:
                return False
            seen.add(id(instance))
            if not reaches_scan_data_only((instance[2].get(output) or "").strip(), (id(instance), output), seen):
                return False
        return True

    lockups = 0
    for instance in list(kept):
        master, name, pins = instance
        if not re.fullmatch(LATCHES, master):
            continue
        output = (pins.get("Q") or "").strip()
        if not output or not reaches_scan_data_only(output, (id(instance), "Q"), set()):
            continue
        kept.remove(instance)
        added.append(["sg13g2_tielo", f"equivalence_lockup_tie_{lockups}", {"L_LO": pins["Q"]}])
        lockups += 1

    # Scan output pads and ports
    port = re.compile(rf"{SCAN_OUTPUT}(?:\s*\[(\d+)\])?$")
    pads = 0
    for master, name, pins in kept:
        match = port.match(pins.get("pad") or "")
        if not match:
            continue
        if "c2p" not in pins:
            sys.exit(f"equivalence_netlist: scan output pad {name} has no c2p pin")
        bit = match.group(1) or "0"
        net = f"equivalence_scan_out_{bit}"
        added.append(["sg13g2_tielo", f"equivalence_scan_out_tie_{bit}", {"L_LO": net}])
        wires.append(net)
        pins["c2p"] = net
        pins["pad"] = ""
        pads += 1
    if not scan_flops or not pads:
        sys.exit(f"equivalence_netlist: {scan_flops} scan flops and {pads} scan output pads found")
    for master, name, pins in kept:
        if any(re.search(rf"(?<![\w.\\$]){SCAN_OUTPUT}\b", net or "") for net in pins.values()):
            sys.exit(f"equivalence_netlist: {name} still reaches {SCAN_OUTPUT}")
    header = re.sub(rf",\s*{SCAN_OUTPUT}\b(?=\s*[,)])|\b{SCAN_OUTPUT}\s*,\s*", "", header, count=1)
    declarations = [d for d in declarations if not re.fullmatch(rf"output\s*(\[\d+:\d+\])?\s*{SCAN_OUTPUT}", d)]
    declarations += [f"wire {wire}" for wire in wires]
    if re.search(rf"\b{SCAN_OUTPUT}\b", header):
        sys.exit(f"equivalence_netlist: {SCAN_OUTPUT} is still a port")

    write(args.copy, header, declarations, kept + added)
    physical = ", ".join(f"{count} {master}" for master, count in sorted(dropped.items())) or "none"
    print(f"equivalence_netlist: {len(instances)} instances read, physical cells dropped: {physical}")
    print(f"equivalence_netlist: {scan_flops} scan enables tied low, {pads} scan output pads driven low, "
          f"{lockups} lockup latches that reach only scan data pins replaced by ties")
    print(f"equivalence_netlist: {merged} clock gate copies merged into their originals, {len(copies_kept)} kept")
    for name, reason in copies_kept:
        print(f"equivalence_netlist: clock gate copy {name} kept, {reason}")


if __name__ == "__main__":
    main()
