#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain trace and shift simulation of the netlist
# ============================================================================

import argparse
import itertools
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(os.environ.get("RACON_CHECKS_DIR") or os.path.join(ROOT, "build", "checks"), "scan_shift")
DEFAULT_NETLIST = os.path.join(ROOT, "build", "flow", "ci", "placed.v")

CHAINS = 4
EXTRA_BITS = 64

# Full loads of random bits, each ended by one capture, after the compare
CAPTURES = 4

SIM_TIMEOUT_S = 600

# Pins held in shift mode, as the testbench drives them
SHIFT_PINS = {"test_mode": 1, "scan_en": 1, "core_rst_n": 1}

KIT = "ihp-sg13g2/libs.ref"
STDCELL_LIB = KIT + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIB = KIT + "/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
STDCELL_MODELS = [KIT + "/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
                  KIT + "/sg13g2_stdcell/verilog/sg13g2_udp.v"]
IO_MODELS = [KIT + "/sg13g2_io/verilog/sg13g2_io.v"]


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.storage = None
        self.storage_input = None
        self.scan_in = None
        self.scan_enable = None
        self.scan_enable_level = 1


LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<attr>(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;)'
    r'|\w+\s*\([^)]*\)\s*;', re.S)


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            group = match.group("group")
            argument = match.group("args").strip().strip('"')
            stack.append((group, argument))
            path_names = [entry[0] for entry in stack]
            if path_names == ["library", "cell"]:
                cell = Cell(argument)
                cells[argument] = cell
            elif path_names[-2:] == ["cell", "pin"]:
                pin = cell.pins.setdefault(argument, {})
            elif path_names[-3:] == ["cell", "test_cell", "pin"]:
                pin = {"test_pin": argument}
            elif path_names[-2:] in (["cell", "ff"], ["cell", "latch"]):
                cell.storage = group
        elif match.group("close"):
            if stack:
                group, argument = stack.pop()
                if group == "cell":
                    cell = None
                if group == "pin":
                    pin = None
        elif match.group("attr") and stack:
            name = match.group("name")
            value = match.group("value").strip().strip('"')
            top = [entry[0] for entry in stack][-2:]
            if top == ["cell", "pin"] and name in ("direction", "function"):
                pin[name] = value
            elif top == ["test_cell", "pin"] and name == "signal_type":
                if value == "test_scan_in":
                    cell.scan_in = pin["test_pin"]
                elif value in ("test_scan_enable", "test_scan_enable_inverted"):
                    cell.scan_enable = pin["test_pin"]
                    cell.scan_enable_level = 0 if value.endswith("inverted") else 1
            elif top[-1] == "latch" and top[0] == "cell" and name == "data_in":
                cell.storage_input = value
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<function>", "eval")
    return names, code


def evaluate(code, values):
    return eval(code, {"__builtins__": {}}, dict(values)) & 1


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.assigns = []
        self.parse()

    def parse(self):
        tokens = [(match.group(), match.start(), match.end())
                  for match in VERILOG_TOKEN.finditer(self.text)
                  if not match.group().startswith(("//", "/*"))]
        position = 0
        modules = 0

        def take():
            nonlocal position
            token = tokens[position]
            position += 1
            return token

        def peek():
            return tokens[position][0]

        def net_expression():
            token = take()[0]
            if token == "{":
                nets = []
                while True:
                    nets.extend(net_expression())
                    separator = take()[0]
                    if separator == "}":
                        return nets
                    if separator != ",":
                        raise TraceError("netlist: unexpected %r in a concatenation" % separator)
            if "'" in token or token.isdigit():
                return ["const:" + token]
            name = token
            if peek() == "[":
                take()
                index = take()[0]
                if peek() == ":":
                    raise TraceError("netlist: part-selects are not read (%s)" % name)
                take()
                name = "%s[%s]" % (name, index)
            return [name]

        def declaration(kind):
            width = None
            if peek() == "[":
                take()
                msb = int(take()[0])
                take()
                lsb = int(take()[0])
                take()
                width = (msb, lsb)
            names = []
            while True:
                names.append(take()[0])
                separator = take()[0]
                if separator == ";":
                    break
            for name in names:
                if width is None:
                    bits = [name]
                else:
                    step = 1 if width[1] >= width[0] else -1
                    bits = ["%s[%d]" % (name, index)
                            for index in range(width[0], width[1] + step, step)]
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)

        while position < len(tokens):
            token = take()[0]
            if token == "module":
                modules += 1
                if modules > 1:
                    raise TraceError("netlist: more than one module, a flat netlist is expected")
                while take()[0] != ";":
                    pass
            elif token == "endmodule":
                continue
            elif token in ("input", "output", "inout", "wire"):
                declaration(token)
            elif token == "assign":
                target = net_expression()
                if take()[0] != "=":
                    raise TraceError("netlist: assign without =")
                source = net_expression()
                take()
                self.assigns.append((target, source))
            else:
                cell = token
                if peek() == "#":
                    raise TraceError("netlist: parameterized instance of %s" % cell)
                instance = Instance(cell, take()[0])
                if take()[0] != "(":
                    raise TraceError("netlist: instance %s has no connection list" % instance.name)
                while peek() != ")":
                    if take()[0] != ".":
                        raise TraceError("netlist: positional connection in %s" % instance.name)
                    pin = take()[0]
                    take()
                    start = tokens[position][1]
                    if peek() == ")":
                        nets = []
                    else:
                        nets = net_expression()
                    end = tokens[position - 1][2]
                    take()
                    instance.pins[pin] = (nets, start, end)
                    if peek() == ",":
                        take()
                take()
                if take()[0] != ";":
                    raise TraceError("netlist: missing ; after %s" % instance.name)
                self.instances.append(instance)
        if modules != 1:
            raise TraceError("netlist: no module found")


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.functions = {}
        self.constants = {}
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin, (nets, _, _) in instance.pins.items():
                info = cell.pins.get(pin)
                if info and info.get("direction") == "output" and len(nets) == 1:
                    if nets[0] in self.driver:
                        raise TraceError("net %s has two drivers" % nets[0])
                    self.driver[nets[0]] = (instance, pin)
        for target, source in netlist.assigns:
            if len(target) != len(source):
                raise TraceError("assign of unequal widths")
            for left, right in zip(target, source):
                self.driver[left] = (None, right)

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            text = cell.pins[pin].get("function")
            self.functions[key] = compile_function(text) if text else None
        return self.functions[key]

    def constant(self, net, depth=0):
        if net in self.constants:
            return self.constants[net]
        value = None
        if net.startswith("const:"):
            digits = net.split("'")[-1][1:]
            value = int(digits[-1]) if digits[-1] in "01" else None
        elif net in self.netlist.inputs:
            value = SHIFT_PINS.get(net)
        elif net in self.driver and depth < 64:
            instance, pin = self.driver[net]
            if instance is None:
                value = self.constant(pin, depth + 1)
            else:
                cell = self.cells[instance.cell]
                compiled = None if cell.storage else self.function(cell, pin)
                if compiled is not None:
                    names, code = compiled
                    known = {}
                    unknown = []
                    for name in names:
                        source = instance.pins.get(name, ([], 0, 0))[0]
                        level = self.constant(source[0], depth + 1) if len(source) == 1 else None
                        if level is None:
                            unknown.append(name)
                        else:
                            known[name] = level
                    results = set()
                    for levels in itertools.product((0, 1), repeat=len(unknown)):
                        known.update(zip(unknown, levels))
                        results.add(evaluate(code, known))
                    if len(results) == 1:
                        value = results.pop()
        self.constants[net] = value
        return value

    def trace(self, chain):
        start = "scan_out[%d]" % chain
        end = "scan_in[%d]" % chain
        if start not in self.netlist.outputs or end not in self.netlist.inputs:
            raise TraceError("the netlist has no port %s or %s" % (start, end))
        flops = []
        lockups = 0
        inversions = 0
        visited = set()
        net = start
        while True:
            if net in visited:
                raise TraceError("chain %d loops at net %s" % (chain, net))
            visited.add(net)
            if net in self.netlist.inputs:
                if net != end:
                    raise TraceError("chain %d starts at input %s, not %s" % (chain, net, end))
                break
            if net not in self.driver:
                raise TraceError("chain %d: net %s has no cell driver that the trace can follow" % (chain, net))
            instance, pin = self.driver[net]
            if instance is None:
                net = pin
                continue
            cell = self.cells[instance.cell]
            where = "chain %d at %s (%s)" % (chain, instance.name, instance.cell)
            function = cell.pins[pin].get("function", "")
            if cell.storage:
                if function not in ("IQ", "IQN"):
                    raise TraceError("%s: output %s is not the stored state" % (where, pin))
                inversions += function == "IQN"
                if cell.storage == "ff":
                    if not cell.scan_in or not cell.scan_enable:
                        raise TraceError("%s: flip-flop without scan pins" % where)
                    enable = instance.pins.get(cell.scan_enable, ([], 0, 0))[0]
                    if len(enable) != 1 or self.constant(enable[0]) != cell.scan_enable_level:
                        raise TraceError("%s: %s is not held at %d by scan_en in shift" %
                                         (where, cell.scan_enable, cell.scan_enable_level))
                    flops.append(instance)
                    source_pin = cell.scan_in
                else:
                    if not cell.storage_input or not re.fullmatch(r"\w+", cell.storage_input):
                        raise TraceError("%s: latch input not read" % where)
                    lockups += 1
                    source_pin = cell.storage_input
                source = instance.pins.get(source_pin, ([], 0, 0))[0]
                if len(source) != 1:
                    raise TraceError("%s: %s is not connected" % (where, source_pin))
                net = source[0]
                continue
            compiled = self.function(cell, pin)
            if compiled is None:
                raise TraceError("%s: output %s has no function" % (where, pin))
            names, code = compiled
            known = {}
            moving = []
            for name in names:
                source = instance.pins.get(name, ([], 0, 0))[0]
                level = self.constant(source[0]) if len(source) == 1 else None
                if level is None:
                    moving.append(name)
                else:
                    known[name] = level
            if len(moving) != 1:
                raise TraceError("%s: %d inputs that change in shift, the chain is not a single path" %
                                 (where, len(moving)))
            low = evaluate(code, dict(known, **{moving[0]: 0}))
            high = evaluate(code, dict(known, **{moving[0]: 1}))
            if low == high:
                raise TraceError("%s: %s does not pass the chain in shift mode" % (where, instance.cell))
            inversions += low == 1
            net = instance.pins[moving[0]][0][0]
        flops.reverse()
        return {"flops": flops, "lockups": lockups, "invert": inversions % 2}

    def trace_all(self):
        return [self.trace(chain) for chain in range(CHAINS)]

    def storage_count(self):
        return sum(1 for instance in self.netlist.instances
                   if instance.cell in self.cells and self.cells[instance.cell].storage == "ff")


# ----------------------------------------------------------------------------
# Faulty copy
# ----------------------------------------------------------------------------

def crossed_copy(netlist, cells, chains, path):
    # The scan inputs of two flops at the same depth of chains 1 and 2 are
    # swapped. Lengths stay equal, so only distinct patterns show it.
    depth = min(len(chains[1]["flops"]), len(chains[2]["flops"])) // 2
    first = chains[1]["flops"][depth]
    second = chains[2]["flops"][depth]
    pin_first = cells[first.cell].scan_in
    pin_second = cells[second.cell].scan_in
    _, start_first, end_first = first.pins[pin_first]
    _, start_second, end_second = second.pins[pin_second]
    text = netlist.text
    text_first = text[start_first:end_first]
    text_second = text[start_second:end_second]
    edits = sorted([(start_first, end_first, text_second), (start_second, end_second, text_first)])
    pieces = []
    cursor = 0
    for start, end, replacement in edits:
        pieces.append(text[cursor:start])
        pieces.append(replacement)
        cursor = end
    pieces.append(text[cursor:])
    with open(path, "w") as handle:
        handle.write("// Written by scripts/scan_shift.py: scan inputs of %s and %s swapped\n"
                     % (first.name, second.name))
        handle.write("".join(pieces))
    return depth, first.name, second.name


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def write_file_list(path, netlist_path, pdk_root):
    lines = ["// Written by scripts/scan_shift.py",
             os.path.join(ROOT, "tb", "bist_enable_check.sv"),
             os.path.join(ROOT, "tb", "scan_shift_tb.sv"),
             netlist_path]
    lines += [os.path.join(pdk_root, model) for model in STDCELL_MODELS + IO_MODELS]
    lines += ["-f " + os.path.join(ROOT, "tb", "unit", "sram_models.f")]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(name, file_list, chains, seed, captures):
    command = shlex.split(os.environ["SIM_COMMAND"])
    command += ["-f", file_list, "--top", "scan_shift_tb", "--timescale", "1ns/1ps",
                "--seed", str(seed), "+pattern_seed=%d" % seed, "+captures=%d" % captures]
    for index, chain in enumerate(chains):
        command += ["+length%d=%d" % (index, len(chain["flops"])), "+invert%d=%d" % (index, chain["invert"])]
    log = os.path.join(WORK, name + ".log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT_S)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    with open(log) as handle:
        lines = handle.read().splitlines()
    passed = code == 0 and any(line.startswith("SCAN-SHIFT PASS") for line in lines)
    failing = sorted({int(match.group(1)) for line in lines
                      for match in [re.match(r"SCAN-SHIFT chain (\d+): .* ([1-9]\d*) mismatches", line)]
                      if match})
    return passed, code, failing, lines, time.time() - start, log


def report_chains(path, chains, flop_count, source):
    with open(path, "w") as handle:
        handle.write("# Written by scripts/scan_shift.py from %s\n" % source)
        handle.write("# %d flip-flops in the netlist, %d on the chains\n"
                     % (flop_count, sum(len(chain["flops"]) for chain in chains)))
        for index, chain in enumerate(chains):
            handle.write("chain %d  flops %5d  lockups %2d  %s\n"
                         % (index, len(chain["flops"]), chain["lockups"],
                            "inverting" if chain["invert"] else "not inverting"))
        for index, chain in enumerate(chains):
            handle.write("\n# chain %d, scan_in[%d] first\n" % (index, index))
            for flop in chain["flops"]:
                handle.write("%s\n" % flop.name.lstrip("\\"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def verdict(passed, text):
    print("scan-shift: %s, %s" % ("PASS" if passed else "FAIL", text))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    if not os.environ.get("SIM_COMMAND"):
        return verdict(False, "SIM_COMMAND is not set; it must name the simulator command")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        return verdict(False, "PDK_ROOT is not set")
    for model in [STDCELL_LIB, IO_LIB] + STDCELL_MODELS + IO_MODELS:
        if not os.path.isfile(os.path.join(pdk_root, model)):
            return verdict(False, "kit file %s is missing" % model)
    if not os.path.isfile(options.netlist):
        return verdict(False, "netlist %s is missing" % options.netlist)

    # The flow may rewrite its netlist during the run, so a snapshot is used
    os.makedirs(WORK, exist_ok=True)
    netlist_path = os.path.join(WORK, "netlist.v")
    shutil.copyfile(options.netlist, netlist_path)
    print("netlist %s (%.1f MB, written %s)" % (options.netlist, os.path.getsize(netlist_path) / 1e6,
                                                time.ctime(os.path.getmtime(options.netlist))))

    started = time.time()
    cells = {}
    read_liberty(os.path.join(pdk_root, STDCELL_LIB), cells)
    read_liberty(os.path.join(pdk_root, IO_LIB), cells)
    try:
        netlist = Netlist(netlist_path)
        tracer = Tracer(netlist, cells)
        chains = tracer.trace_all()
    except TraceError as error:
        return verdict(False, "trace: %s" % error)
    flop_count = tracer.storage_count()
    report_chains(os.path.join(WORK, "chains.txt"), chains, flop_count, options.netlist)
    for index, chain in enumerate(chains):
        print("chain %d: %d flops, %d lockup latches, %s, %s ... %s" % (
            index, len(chain["flops"]), chain["lockups"],
            "inverting" if chain["invert"] else "not inverting",
            chain["flops"][0].name.lstrip("\\"), chain["flops"][-1].name.lstrip("\\")))
    on_chains = sum(len(chain["flops"]) for chain in chains)
    print("%d of %d flip-flops on the chains, traced in %.1f s" % (on_chains, flop_count, time.time() - started))
    if on_chains != flop_count:
        return verdict(False, "%d flip-flops are on no chain" % (flop_count - on_chains))

    # Intact netlist
    file_list = os.path.join(WORK, "netlist.f")
    write_file_list(file_list, netlist_path, pdk_root)
    passed, code, failing, lines, seconds, log = simulate("shift", file_list, chains, options.seed, CAPTURES)
    for line in lines:
        if line.startswith("SCAN-SHIFT"):
            print("  " + line)
    print("shift simulation: exit %s in %.1f s, log %s" % (code, seconds, os.path.relpath(log, ROOT)))
    if not passed:
        return verdict(False, "the pattern did not arrive intact (exit %s, chains %s)" % (code, failing or "?"))

    # Crossed copy, judged against the intact chains
    crossed_path = os.path.join(WORK, "netlist_crossed.v")
    depth, first, second = crossed_copy(netlist, cells, chains, crossed_path)
    print("crossed copy: scan inputs of chain 1 and chain 2 swapped at flop %d (%s, %s)"
          % (depth, first.lstrip("\\"), second.lstrip("\\")))
    try:
        Tracer(Netlist(crossed_path), cells).trace_all()
        print("crossed copy trace: no fault found")
    except TraceError as error:
        print("crossed copy trace: %s" % error)
    crossed_list = os.path.join(WORK, "netlist_crossed.f")
    write_file_list(crossed_list, crossed_path, pdk_root)
    crossed_passed, crossed_code, crossed_failing, crossed_lines, crossed_seconds, crossed_log = \
        simulate("shift_crossed", crossed_list, chains, options.seed, 0)
    for line in crossed_lines:
        if line.startswith("SCAN-SHIFT"):
            print("  " + line)
    print("crossed shift simulation: exit %s in %.1f s, log %s"
          % (crossed_code, crossed_seconds, os.path.relpath(crossed_log, ROOT)))
    if crossed_passed or crossed_code in (0, "time-out") or crossed_failing != [1, 2]:
        return verdict(False, "the crossed copy was not caught as chains 1 and 2 (exit %s, failing chains %s)"
                       % (crossed_code, crossed_failing))

    lengths = "/".join(str(len(chain["flops"])) for chain in chains)
    return verdict(True, "%s flops shifted intact with %d extra bits at 50 ns; crossed copy fails on chains 1 and 2"
                   % (lengths, EXTRA_BITS))


if __name__ == "__main__":
    sys.exit(main())
