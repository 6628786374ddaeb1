#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed fan-in cones between two netlists, and their patch
# ============================================================================

import argparse
import collections
import fnmatch
import hashlib
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Netlist, TraceError, compile_function, evaluate, read_liberty  # noqa: E402

# Scan flops of the layout, by the plain flop that synthesis writes
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

DRIVE = re.compile(r"_\d+$")


def register_name(instance):
    # Synthesis appends the inferred cell's kind after a dollar sign; the
    # register keeps its RTL name in front of it.
    return instance.lstrip("\\").split("$")[0]


def family(cell):
    return DRIVE.sub("", cell)


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.netlist = Netlist(path)
        self.instances = {}
        self.driver = {}
        self.registers = {}
        self.by_name = {}
        self.kept = set()
        for instance in self.netlist.instances:
            self.instances[instance.name] = instance
            self.by_name[instance.name.lstrip("\\")] = instance
            for pin, net in self.bits(instance):
                if self.is_output(instance.cell, pin):
                    if net in self.driver:
                        raise TraceError("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (instance, pin)
            if self.is_register(instance.cell):
                self.registers[register_name(instance.name)] = instance
        for target, source in self.netlist.assigns:
            for left, right in zip(target, source):
                self.driver[left] = (None, right)

    def bits(self, instance):
        for pin, (nets, _, _) in instance.pins.items():
            if len(nets) == 1:
                yield pin, nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    yield "%s[%d]" % (pin, index), net

    def is_output(self, cell, pin):
        if cell.startswith("RM_IHPSG13_"):
            return pin.split("[")[0].endswith("DOUT")
        if cell.startswith("sg13g2_IOPad"):
            return pin == "p2c"
        info = self.cells.get(cell)
        if info is None:
            raise TraceError("%s: cell %s is not in the libraries" % (self.path, cell))
        return info.pins.get(pin, {}).get("direction") == "output"

    def is_register(self, cell):
        info = self.cells.get(cell)
        return info is not None and info.storage == "ff"

    def is_boundary(self, cell):
        return (self.is_register(cell) or cell.startswith("RM_IHPSG13_")
                or cell.startswith("sg13g2_IOPad"))

    # Kit cells that the RTL places by name (reset and clock multiplexers,
    # clock gates) end a cone as a memory does, where kept is given
    def is_cut(self, instance):
        return self.is_boundary(instance.cell) or instance.name.lstrip("\\") in self.kept

    # Nets that the outputs of the named registers reach through logic
    def fanout_cone(self, register_names):
        loads = collections.defaultdict(list)
        for instance in self.netlist.instances:
            if self.is_cut(instance):
                continue
            for pin, net in self.bits(instance):
                if not self.is_output(instance.cell, pin):
                    loads[net].append(instance)
        for target, source in self.netlist.assigns:
            for left, right in zip(target, source):
                loads[right].append(left)
        reached = set()
        stack = [net for name in register_names for pin, net in self.bits(self.registers[name])
                 if self.is_output(self.registers[name].cell, pin)]
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for load in loads.get(net, []):
                if isinstance(load, str):
                    stack.append(load)
                    continue
                stack.extend(out for pin, out in self.bits(load) if self.is_output(load.cell, pin))
        return reached

    # Endpoints are every input of a register, memory or pad
    def endpoints(self):
        for instance in self.netlist.instances:
            if not self.is_cut(instance):
                continue
            key = register_name(instance.name) if self.is_register(instance.cell) else instance.name.lstrip("\\")
            for pin, net in self.bits(instance):
                if not self.is_output(instance.cell, pin):
                    yield key, pin, instance, net


# ----------------------------------------------------------------------------
# Structural signatures
# ----------------------------------------------------------------------------

def symmetries(cell, output, inputs):
    # Orders of the inputs under which the cell's function is unchanged
    text = cell.pins[output].get("function")
    if not text or len(inputs) > 6:
        return [tuple(range(len(inputs)))]
    names, code = compile_function(text)

    def table(order):
        rows = []
        for levels in itertools.product((0, 1), repeat=len(inputs)):
            values = {inputs[order[index]]: level for index, level in enumerate(levels)}
            rows.append(evaluate(code, {name: values.get(name, 0) for name in names}))
        return rows

    plain = table(tuple(range(len(inputs))))
    return [order for order in itertools.permutations(range(len(inputs))) if table(order) == plain]


class Signatures:
    # A net's signature names its cone down to registers, memories, pads,
    # ports and constants. Buffers are looked through, cells are taken by
    # function without their drive strength, and the inputs of a cell in
    # the order that its symmetries make least, because sizing and pin
    # order differ between two runs of synthesis on the same logic.
    orders = {}

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def canonical(self, instance, pin):
        inputs = sorted(name for name, _ in self.design.bits(instance)
                        if not self.design.is_output(instance.cell, name))
        key = (instance.cell, pin)
        if key not in self.orders:
            self.orders[key] = symmetries(self.design.cells[instance.cell], pin, inputs)
        nets = dict(self.design.bits(instance))
        values = [self.memo[nets[name]] for name in inputs]
        return min(tuple(values[index] for index in order) for order in self.orders[key])

    def leaf(self, net):
        if net.startswith("const:"):
            return "const:" + net.split("'")[-1][1:]
        if net not in self.design.driver:
            return "port:" + net.lstrip("\\") if net in self.design.netlist.inputs else "open"
        instance, pin = self.design.driver[net]
        if instance is None:
            return None
        cell = instance.cell
        if self.design.is_register(cell):
            return "reg:%s/%s" % (register_name(instance.name), pin)
        if self.design.is_cut(instance):
            return "macro:%s/%s" % (instance.name.lstrip("\\"), pin)
        if cell.startswith("sg13g2_tie"):
            return "const:" + ("1" if "hi" in cell else "0")
        if not self.design.cells[cell].pins[pin].get("function"):
            return "cell:%s/%s" % (instance.name.lstrip("\\"), pin)
        return None

    def inputs(self, net):
        instance, pin = self.design.driver[net]
        if instance is None:
            return [pin]
        return [source for name, source in self.design.bits(instance)
                if not self.design.is_output(instance.cell, name)]

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = leaf
                stack.pop()
                continue
            pending = [source for source in self.inputs(top) if source not in self.memo]
            if pending:
                if len(stack) > 200000:
                    raise TraceError("%s: combinational loop at %s" % (self.design.path, top))
                stack.extend(pending)
                continue
            stack.pop()
            instance, pin = self.design.driver[top]
            if instance is None or family(instance.cell) == "sg13g2_buf":
                self.memo[top] = self.memo[self.inputs(top)[0]]
                continue
            text = "%s.%s(%s)" % (family(instance.cell), pin, ",".join(self.canonical(instance, pin)))
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()[:20]
        return self.memo[net]


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------

class Simulation:
    # Every cone is evaluated on the same random words, seeded by the name
    # of each leaf, so that the two netlists see equal leaves. A difference
    # is a witness that a cone changed; equal words on every pattern are
    # not a proof.
    def __init__(self, signatures, width):
        self.signatures = signatures
        self.design = signatures.design
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}
        self.code = {}

    def word(self, leaf):
        if leaf.startswith("const:"):
            return self.mask if leaf.endswith("1") else 0
        if leaf.endswith("/Q_N"):
            return self.word(leaf[:-2]) ^ self.mask
        seed = hashlib.sha256(leaf.encode()).digest()
        words = bytearray()
        while len(words) * 8 < self.width:
            seed = hashlib.sha256(seed).digest()
            words += seed
        return int.from_bytes(bytes(words), "little") & self.mask

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.signatures.leaf(top)
            if leaf is not None:
                self.memo[top] = self.word(leaf)
                stack.pop()
                continue
            pending = [source for source in self.signatures.inputs(top) if source not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            instance, pin = self.design.driver[top]
            if instance is None:
                self.memo[top] = self.memo[pin]
                continue
            key = (instance.cell, pin)
            if key not in self.code:
                self.code[key] = compile_function(self.design.cells[instance.cell].pins[pin]["function"])
            names, code = self.code[key]
            nets = dict(self.design.bits(instance))
            values = {name: self.memo[nets[name]] for name in names}
            self.memo[top] = eval(code, {"__builtins__": {}}, values) & self.mask
        return self.memo[net]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    # Each changed input is rebuilt from the new netlist. A net whose cone
    # already exists in the old netlist is taken from the layout at the old
    # driver's pin, where the layout still has that cell; other cells are
    # added under new names.
    def __init__(self, new, new_signatures, old, old_signatures, layout_names, prefix,
                 new_simulation=None, layout_simulation=None):
        self.new = new
        self.new_signatures = new_signatures
        self.layout_names = layout_names
        self.prefix = prefix
        self.new_simulation = new_simulation
        self.layout_simulation = layout_simulation
        self.reading_new = set()
        self.rejected = []
        self.reused = []
        self.functions = None
        self.structural = False
        self.cells = []
        self.memo = {}
        self.old_driver = {}
        for net in old.driver:
            instance, pin = old.driver[net]
            if instance is None or family(instance.cell) == "sg13g2_buf":
                continue
            if instance.name.lstrip("\\") not in layout_names and not old.is_register(instance.cell):
                continue
            self.old_driver.setdefault(old_signatures.of(net), (instance, pin, old))

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        signature = self.new_signatures.of(net)
        if signature.startswith("reg:"):
            name, pin = signature[4:].rsplit("/", 1)
            result = {"register": name, "pin": pin}
        elif signature.startswith("macro:"):
            name, pin = signature[6:].rsplit("/", 1)
            result = {"instance": name, "pin": pin}
        elif signature.startswith("port:"):
            result = {"port": signature[5:]}
        elif signature.startswith("const:"):
            result = self.tie(signature[6:])
        elif signature == "open":
            raise TraceError("new netlist: net %s has no driver" % net)
        elif signature in self.old_driver and self.same_in_layout(net, *self.old_driver[signature][:2]):
            instance, pin, _ = self.old_driver[signature]
            result = {"instance": instance.name.lstrip("\\"), "pin": pin}
        elif not self.structural and net not in self.reading_new and self.function_match(net) is not None:
            instance, pin = self.function_match(net)
            result = {"instance": instance, "pin": pin}
            self.reused.append("%s/%s" % (instance, pin))
        else:
            instance, pin = self.new.driver[net]
            if instance is None or family(instance.cell) == "sg13g2_buf":
                return self.net(pin if instance is None else dict(self.new.bits(instance))["A"])
            name = "%s_%d" % (self.prefix, len(self.cells))
            cell = {"name": name, "master": instance.cell, "inputs": {}, "output": pin}
            self.cells.append(cell)
            result = {"instance": name, "pin": pin}
            self.memo[net] = result
            for input_pin, source in self.new.bits(instance):
                if not self.new.is_output(instance.cell, input_pin):
                    cell["inputs"][input_pin] = self.net(source)
            return result
        self.memo[net] = result
        return result

    # Timing repair of the release may have rebuilt logic under the old
    # names: an inverter pair that changed places keeps both names, and the
    # net at the old driver's pin then carries the complement. A cell of the
    # layout is taken only where its pin gives the same random words as the
    # new net; otherwise the cell is added anew.
    def same_in_layout(self, net, instance, pin):
        if self.layout_simulation is None:
            return True
        layout = self.layout_simulation.design
        cell = layout.by_name.get(instance.name.lstrip("\\"))
        if cell is None:
            return False
        layout_net = dict(layout.bits(cell)).get(pin)
        if layout_net is None:
            return False
        if self.layout_simulation.of(layout_net) == self.new_simulation.of(net):
            return True
        self.rejected.append("%s/%s" % (instance.name.lstrip("\\"), pin))
        return False

    # A net of the patched synthesis whose random words equal those of a
    # net of the layout is taken from that net's driver, where the words
    # are far from constant. This is a match on 4096 patterns, not a proof;
    # the equivalence checks of the finished layout prove the result.
    def function_match(self, net):
        if self.functions is None:
            return None
        word = self.new_simulation.of(net)
        ones = bin(word).count("1")
        if min(ones, self.new_simulation.width - ones) < self.least_ones:
            return None
        return self.functions.get(word)

    def index_functions(self, least_ones):
        # Drivers of the layout by the random words at their pins: logic
        # gates only, not registers, latches, memories, pads, clock gates,
        # buffers, delay cells or diodes. The first driver in name order
        # stands for each word.
        self.least_ones = least_ones
        self.functions = {}
        self.unindexed = 0
        layout = self.layout_simulation.design
        skipped = ("sg13g2_buf", "sg13g2_antennanp")
        for layout_net, (instance, pin) in sorted(layout.driver.items(), key=lambda item: str(item[0])):
            if instance is None or layout.is_register(instance.cell) or layout.is_cut(instance):
                continue
            if "lgcp" in instance.cell or instance.cell.startswith("sg13g2_dl") or family(instance.cell) in skipped:
                continue
            try:
                word = self.layout_simulation.of(layout_net)
            except KeyError:
                # The cone passes a latch, whose state pin has no word
                self.unindexed += 1
                continue
            self.functions.setdefault(word, (instance.name.lstrip("\\"), pin))

    def tie(self, level):
        name = "%s_%d" % (self.prefix, len(self.cells))
        master, pin = ("sg13g2_tiehi", "L_HI") if level == "1" else ("sg13g2_tielo", "L_LO")
        self.cells.append({"name": name, "master": master, "inputs": {}, "output": pin})
        return {"instance": name, "pin": pin}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def tcl(value):
    # Names hold brackets and dollar signs, which a braced word keeps as
    # they are.
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, dict):
        return "{%s}" % " ".join("%s %s" % (tcl(key), tcl(item)) for key, item in value.items())
    if isinstance(value, list):
        return "{%s}" % " ".join(tcl(item) for item in value)
    text = str(value)
    if not text or re.search(r'[\s{}\\"]', text):
        raise TraceError("name %r cannot be written as a Tcl word" % text)
    return text


# Logic cells named by the RTL rather than by synthesis (_123_), of the same
# kind in both netlists
def named_cells(old, new):
    names = set()
    for name, instance in old.by_name.items():
        other = new.by_name.get(name)
        if other is None or other.cell != instance.cell or re.fullmatch(r"_\d+_", name):
            continue
        if old.is_boundary(instance.cell) or instance.cell.startswith("sg13g2_tie"):
            continue
        names.add(name)
    return names


def layout_instances(path):
    names = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names[match.group(2).lstrip("\\")] = match.group(1)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the released synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--layout", help="netlist of the released layout, for the patch")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", help="patch for the layout, as a Tcl script")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--reuse-function", type=int, default=0,
                        help="take a layout net whose random words equal a new net's, if each value shows this often")
    parser.add_argument("--cut-named", action="store_true",
                        help="end cones at kit cells that both netlists name alike, and compare their inputs")
    parser.add_argument("--take", nargs="*", default=[],
                        help="registers whose restructured cones are brought in from the new netlist too")
    options = parser.parse_args()

    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    try:
        old = Design(options.old, cells)
        new = Design(options.new, cells)
    except TraceError as error:
        print("eco_cones: FAIL, %s" % error)
        return 2
    if options.cut_named:
        old.kept = new.kept = named_cells(old, new)
        print("eco_cones: %d named kit cells end the cones" % len(old.kept))
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)

    old_simulation = Simulation(old_signatures, options.patterns)
    new_simulation = Simulation(new_signatures, options.patterns)

    # Structure first, and simulation where the structure differs. A cone
    # that reads a new register has changed, even where random words miss
    # it: a counter's terminal value shows on almost no pattern.
    reading_new = new.fanout_cone(set(new.registers) - set(old.registers))
    old_endpoints = {(key, pin): net for key, pin, _, net in old.endpoints()}
    new_endpoints = {(key, pin): (instance, net) for key, pin, instance, net in new.endpoints()}
    changed = collections.defaultdict(list)
    restructured = set()
    for (key, pin), (instance, net) in sorted(new_endpoints.items()):
        before = old_endpoints.get((key, pin))
        if before is not None and old_signatures.of(before) == new_signatures.of(net):
            continue
        if (before is not None and net not in reading_new
                and old_simulation.of(before) == new_simulation.of(net)):
            restructured.add(key)
            continue
        changed[key].append(pin)
    restructured -= set(changed)

    # Registers named by --take whose cones differ in structure only are
    # rebuilt from the new netlist as well, so that the layout holds the
    # new netlist's own form of them.
    taken = []
    for key in sorted(restructured):
        if key in new.registers and any(fnmatch.fnmatchcase(key, pattern) for pattern in options.take):
            instance = new.registers[key]
            for pin, net in new.bits(instance):
                if pin != "CLK" and not new.is_output(instance.cell, pin):
                    changed[key].append(pin)
            taken.append(key)
    restructured -= set(taken)
    unmatched = [pattern for pattern in options.take
                 if not any(fnmatch.fnmatchcase(key, pattern) for key in taken)]
    if unmatched:
        print("eco_cones: FAIL, --take %s matches no restructured register" % " ".join(unmatched))
        return 2
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    for key in list(changed):
        if key in added:
            del changed[key]
    changed_registers = sorted(key for key in changed if key in new.registers and key not in taken)
    changed_other = sorted(key for key in changed if key not in new.registers)

    with open(options.report, "w") as handle:
        handle.write("# written by scripts/eco_cones.py\n")
        handle.write("# old %s\n# new %s\n" % (options.old, options.new))
        handle.write("registers_old      %d\nregisters_new      %d\n" % (len(old.registers), len(new.registers)))
        handle.write("registers_changed  %d\nregisters_added    %d\nregisters_removed  %d\n"
                     % (len(changed_registers), len(added), len(removed)))
        handle.write("other_inputs       %d\n" % len(changed_other))
        handle.write("restructured       %d\n" % len(restructured))
        handle.write("taken              %d\n" % len(taken))
        handle.write("patterns           %d\n" % options.patterns)
        for title, names in (("changed", changed_registers), ("added", added), ("removed", removed)):
            for name in names:
                pins = " ".join(changed.get(name, [])) if title == "changed" else ""
                handle.write("%-8s %s %s\n" % (title, name, pins))
        for name in changed_other:
            handle.write("%-8s %s %s\n" % ("input", name, " ".join(changed[name])))
        for name in sorted(restructured):
            handle.write("%-8s %s\n" % ("same", name))
        for name in taken:
            handle.write("%-8s %s\n" % ("taken", name))
    print("eco_cones: %d registers changed, %d added, %d removed, %d other cells with changed inputs"
          % (len(changed_registers), len(added), len(removed), len(changed_other)))
    print("eco_cones: %d cones differ in structure only, equal on %d random patterns"
          % (len(restructured), options.patterns))

    if not options.patch:
        return 0
    layout_names = layout_instances(options.layout)
    layout_registers = {register_name(name): name for name, master in layout_names.items()
                        if master.startswith("sg13g2_sdf")}
    missing = [name for name in old.registers if name not in layout_registers]
    if missing:
        print("eco_cones: FAIL, %d registers of the old netlist are not in the layout, such as %s"
              % (len(missing), missing[0]))
        return 2
    try:
        layout = Design(options.layout, cells)
    except TraceError as error:
        print("eco_cones: FAIL, %s" % error)
        return 2
    layout.kept = {name for name in old.kept if name in layout.by_name}
    if layout.kept != old.kept:
        print("eco_cones: FAIL, named kit cells missing in the layout: %s"
              % " ".join(sorted(old.kept - layout.kept)))
        return 2
    layout_simulation = Simulation(Signatures(layout), options.patterns)
    patch = Patch(new, new_signatures, old, old_signatures, layout_names, options.prefix,
                  new_simulation, layout_simulation)
    patch.reading_new = reading_new
    if options.reuse_function:
        patch.index_functions(options.reuse_function)
        print("eco_cones: %d layout nets indexed by their random words, %d behind latches left out"
              % (len(patch.functions), patch.unindexed))
    rewires = []
    for key in sorted(changed):
        patch.structural = key in taken
        instance = new.registers[key] if key in new.registers else new.by_name[key]
        target = layout_registers.get(key, key) if key in new.registers else key
        for pin in changed[key]:
            if new.is_register(instance.cell) and pin == "CLK":
                print("eco_cones: FAIL, the clock of register %s changed, which the patch does not rebuild" % key)
                return 2
            net = dict(new.bits(instance))[pin]
            rewires.append({"instance": target, "pin": pin, "net": patch.net(net)})
    # A new register is clocked from the leaf of a register of the same
    # clock and, where it has one, the same reset; the layout picks the
    # nearest of these candidates.
    by_clock = collections.defaultdict(list)
    for other in new.netlist.instances:
        key = register_name(other.name)
        if new.is_register(other.cell) and key in layout_registers:
            pins = dict(new.bits(other))
            by_clock[pins["CLK"]].append((pins.get("RESET_B"), layout_registers[key]))
    registers = []
    patch.structural = False
    for key in added:
        instance = new.registers[key]
        if instance.cell not in SCAN_TWINS:
            print("eco_cones: FAIL, new register %s is a %s, which has no scan twin" % (key, instance.cell))
            return 2
        connections = dict(new.bits(instance))
        siblings = by_clock.get(connections["CLK"], [])
        if not siblings:
            print("eco_cones: FAIL, new register %s shares its clock with no register of the layout" % key)
            return 2
        same_reset = [name for reset, name in siblings if reset == connections.get("RESET_B")]
        registers.append({"name": instance.name.lstrip("\\"), "master": SCAN_TWINS[instance.cell],
                          "same_reset": bool(same_reset),
                          "candidates": same_reset or [name for _, name in siblings],
                          "inputs": {pin: patch.net(net) for pin, net in connections.items()
                                     if pin != "CLK" and not new.is_output(instance.cell, pin)
                                     and not (pin == "RESET_B" and same_reset)}})
    # References to new registers go to their layout names
    for item in patch.cells + rewires + registers:
        for reference in list(item.get("inputs", {}).values()) + ([item["net"]] if "net" in item else []):
            if "register" in reference:
                name = reference.pop("register")
                reference["instance"] = layout_registers.get(name) or new.registers[name].name.lstrip("\\")
    content = {"cells": patch.cells, "rewires": rewires, "registers": registers,
               "removed": [layout_registers[name] for name in removed]}
    with open(options.patch, "w") as handle:
        handle.write("# written by scripts/eco_cones.py from %s\n" % options.new)
        for reference in patch.reused:
            handle.write("# taken by equal random words: %s\n" % reference)
        handle.write("set eco_patch %s\n" % tcl(content))
    print("eco_cones: patch of %d new cells, %d new registers, %d rewired inputs, %d registers removed"
          % (len(patch.cells), len(registers), len(rewires), len(removed)))
    print("eco_cones: %d nets taken from layout cells of equal random words" % len(patch.reused))
    print("eco_cones: %d old drivers not taken, since the layout's cell gives other words: %s"
          % (len(patch.rejected), " ".join(sorted(set(patch.rejected))) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
