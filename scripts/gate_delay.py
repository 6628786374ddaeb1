#!/usr/bin/env python3
# ============================================================================
# gate_delay.py
# Timed netlist runs with SDF and timing-check verdicts
# ============================================================================

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import scan_shift  # noqa: E402

RECORD = os.path.join(ROOT, "runs", "gate_delay.rst")
CLASS_MARK = ".. timing-check classes"

PERIOD_NS = 7.1428
RESET_WINDOW_NS = 10.0
# Release 1.2 enters the core reset at the third core edge after the pin,
# and its clears reach the registers up to about one cycle later
RESET_ENTRY_NS = 5 * 7.1428
# The first core edge after time zero reaches the registers before this
# time at both corners
FIRST_EDGE_NS = 10.0

# Plusargs of each run of the chip bench. The ring stays at its specified
# period and the power-up holds both resets for the specified minimum.
CHIP_RUNS = {
    "latency": ["+test=latency"],
    "resets": ["+test=resets"],
    "bist": ["+test=bist"],
    "reset_access": ["+test=reset_access"],
}
CHIP_COMMON = ["+timed", "+ring_specified", "+reset_min", "+period_ns=%s" % PERIOD_NS]

# The reset_access run finds its pending accesses through the memory input
# check of bench.f, which tb/gate_delay.f does not list
CHIP_EXTRA = {
    "reset_access": ["+define+MEMORY_INPUT_CHECK", "tb/memory_input_check.sv"],
}
CHECK_KINDS = ("SETUP", "HOLD", "RECOVERY", "REMOVAL", "WIDTH", "PERIOD", "SETUPHOLD", "RECREM")


# ----------------------------------------------------------------------------
# Explained classes, read from the run record
# ----------------------------------------------------------------------------

def read_classes(path):
    """Rows of the first simple table after the class mark of the record."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index(CLASS_MARK)
    except ValueError:
        raise SystemExit("gate-delay: FAIL, %s has no '%s' table" % (path, CLASS_MARK))
    rulers = []
    rows = []
    columns = None
    for line in lines[start + 1:]:
        if re.fullmatch(r"=+( +=+)*", line):
            rulers.append(line)
            if columns is None:
                columns = [(match.start(), match.end()) for match in re.finditer(r"=+", line)]
            if len(rulers) == 3:
                break
            continue
        if len(rulers) == 2 and line.strip():
            cells = []
            for index, (first, last) in enumerate(columns):
                end = None if index == len(columns) - 1 else columns[index + 1][0]
                cells.append(line[first:end].strip())
            rows.append(cells)
    if len(rulers) != 3 or not rows:
        raise SystemExit("gate-delay: FAIL, the class table of %s could not be read" % path)
    header = ["class", "runs", "corners", "instances", "pins", "checks", "window", "verdict"]
    classes = []
    for cells in rows:
        if len(cells) < len(header):
            raise SystemExit("gate-delay: FAIL, short class row %s" % cells)
        row = dict(zip(header, cells))
        for key in ("runs", "corners", "instances", "pins", "checks"):
            row[key] = [part.strip() for part in row[key].split(",") if part.strip()]
        if row["verdict"] not in ("explained", "miss"):
            raise SystemExit("gate-delay: FAIL, class %s has verdict '%s'" % (row["class"], row["verdict"]))
        classes.append(row)
    return classes


# ----------------------------------------------------------------------------
# SDF: which data pin a reported limit belongs to
# ----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sdf_checks(path, instances):
    """Timing checks of the named instances: {instance: [(kind, pin, limit_ps)]}."""
    wanted = set(instances)
    found = {}
    current = None
    check = re.compile(r"^\s*\((%s) (.*)\)\s*$" % "|".join(CHECK_KINDS))
    port = re.compile(r"\((?:COND [^()]* )?\((?:posedge|negedge) ([^()\s]+)\)\)|\((?:posedge|negedge) ([^()\s]+)\)"
                      r"|\(COND [^()]* ([A-Za-z_][\w\[\]]*)\)|^([A-Za-z_][\w\[\]]*)")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                name = unescape(stripped[len("(INSTANCE"):-1].strip())
                current = name if name in wanted else None
                continue
            if current is None:
                continue
            match = check.match(line)
            if not match:
                continue
            kind, rest = match.groups()
            values = re.findall(r"\(([-0-9.]*):[-0-9.]*:([-0-9.]*)\)", rest)
            first = port.search(rest)
            if not first or not values:
                continue
            pin = unescape(next(group for group in first.groups() if group))
            pin = re.sub(r"\[\d+\]$", "", pin)
            for value in values:
                if value[1]:
                    found.setdefault(current, []).append((kind.lower(), pin, float(value[1]) * 1000.0))
    return found


def pins_of(violation, checks):
    kind = violation["check"]
    entries = [entry for entry in checks.get(violation["instance"], []) if entry[0] == kind]
    exact = sorted({pin for entry_kind, pin, limit in entries if abs(limit - violation["limit"]) <= 1.0})
    if exact:
        return exact
    # The simulator moves a negative limit to zero and shifts the delayed
    # signal instead, so a limit of zero belongs to one of the negative ones
    negative = sorted({pin for entry_kind, pin, limit in entries if limit < 0.0})
    if violation["limit"] == 0 and negative:
        return negative
    return sorted({pin for entry_kind, pin, limit in entries}) or ["?"]


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def in_window(window, time_ns, resets):
    core_falls = [at for pin, level, at in resets if pin == "core_rst_n" and level == "0"]
    falls = [at for pin, level, at in resets if level == "0"]
    if window == "any":
        return True
    if window == "before-reset":
        return not core_falls or time_ns < core_falls[0]
    if window == "first-edge":
        return time_ns < FIRST_EDGE_NS and (not core_falls or time_ns < core_falls[0])
    if window == "reset-fall":
        return any(0.0 <= time_ns - at <= RESET_WINDOW_NS for at in falls)
    if window == "core-reset-fall":
        return any(0.0 <= time_ns - at <= RESET_WINDOW_NS for at in core_falls)
    if window == "after-reset":
        return bool(core_falls) and time_ns >= core_falls[0]
    if window == "reset-entry":
        return any(0.0 <= time_ns - at <= RESET_ENTRY_NS for at in core_falls)
    raise SystemExit("gate-delay: FAIL, unknown window '%s' in the class table" % window)


def explain_pin(violation, pin, run, corner, resets, classes):
    group = "scan" if run == "scan" else "chip"
    for row in classes:
        if not any(name in ("all", run, group) for name in row["runs"]):
            continue
        if not any(name in ("all", corner) for name in row["corners"]):
            continue
        if not any(fnmatch.fnmatchcase(violation["instance"], pattern) for pattern in row["instances"]):
            continue
        if "*" not in row["checks"] and violation["check"] not in row["checks"]:
            continue
        if "*" not in row["pins"] and pin not in row["pins"]:
            continue
        if not in_window(row["window"], violation["time"] / 1000.0, resets):
            continue
        return row["class"]
    return None


def explain(violation, run, corner, resets, classes):
    """The classes that explain every pin the reported limit may belong to.
    Where limits tie, each candidate pin must be explained. In the chip
    bench the scan enables are held from time zero, so after the power-up
    they are no candidate beside another pin."""
    pins = violation["pins"]
    core_falls = [at for pin, level, at in resets if pin == "core_rst_n" and level == "0"]
    settled = run != "scan" and core_falls and violation["time"] / 1000.0 >= core_falls[0]
    if settled and len(pins) > 1 and any(pin != "SCE" for pin in pins):
        pins = [pin for pin in pins if pin != "SCE"]
    labels = []
    for pin in pins:
        label = explain_pin(violation, pin, run, corner, resets, classes)
        if label is None:
            return None
        if label not in labels:
            labels.append(label)
    return "/".join(labels)


def read_violations(path, prefix):
    violations = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise SystemExit("gate-delay: FAIL, unread violation row: %s" % line.rstrip())
            instance = fields[1][len(prefix):] if fields[1].startswith(prefix) else fields[1]
            violations.append({"time": int(fields[0]), "instance": instance, "cell": fields[2],
                               "check": fields[3].lower(), "reference": int(fields[4]),
                               "data": int(fields[5]), "limit": int(fields[6]), "short": int(fields[7])})
    return violations


# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

def netlist_instances(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def sdf_outline(path, netlist):
    """Cells by kind, and the interconnect entries that name an instance the
    netlist does not hold."""
    kinds = {}
    missing = {}
    instance_pin = re.compile(r"^(.*)\.([^.]+)$")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE"):
                cell = stripped.split('"')[1]
                if cell.startswith("RM_IHPSG13_"):
                    kind = "memories"
                elif cell.startswith("sg13g2_IOPad"):
                    kind = "pads"
                elif cell == "racon_top":
                    kind = "top"
                else:
                    kind = "standard cells"
                kinds[kind] = kinds.get(kind, 0) + 1
            elif stripped.startswith("(INTERCONNECT"):
                destination = stripped.split()[2]
                if "." not in re.sub(r"\\\.", "", destination):
                    # A wire into an output port of the top, which the
                    # simulator leaves as it is; each must be zero
                    values = [float(value) for value in re.findall(r"[-0-9.]+(?=[:)])", stripped.split(None, 3)[3])]
                    key = "output ports" if not any(values) else "output ports with a delay"
                    missing[key] = missing.get(key, 0) + 1
                    continue
                for end in stripped.split()[1:3]:
                    plain = re.sub(r"\\\.", "\0", end)
                    match = instance_pin.match(plain)
                    if not match:
                        continue
                    instance = unescape(match.group(1).replace("\0", "\\."))
                    if instance not in netlist:
                        kind = "bond pads" if instance.startswith("IO_BOND_") else \
                            "antenna diodes" if instance.startswith("ANTENNA_") else instance
                        missing[kind] = missing.get(kind, 0) + 1
    return kinds, missing


def judge_annotation(line, missing):
    values = dict(re.findall(r"(\w+) (\S+)", line.replace("TIMED-SIM annotation ", "")))
    problems = []

    def pair(key):
        total, applied = values.get(key, "-/-").split("/")
        return int(total), int(applied)

    matched, cells = pair("cells")
    if matched != cells:
        problems.append("%d of %d cells matched" % (matched, cells))
    for key in ("paths", "checks"):
        total, applied = pair(key)
        if total != applied or total == 0:
            problems.append("%s %d of %d applied" % (key, applied, total))
    total, applied = pair("interconnect")
    outside = sum(count for kind, count in missing.items() if not kind.startswith("output ports"))
    expected = outside + missing.get("output ports", 0)
    if total - applied != expected or int(values.get("unresolved", -1)) != outside \
            or "output ports with a delay" in missing:
        problems.append("interconnect %d of %d applied, %d outside the netlist, %d into output ports"
                        % (applied, total, outside, expected - outside))
    for key in ("parse_errors", "skipped", "clamped", "partial", "default_paths"):
        if values.get(key) != "0":
            problems.append("%s %s" % (key, values.get(key)))
    return problems, values


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

JUDGE_ONLY = False


def timed_sim(command, file_list, top, sdf, violations, plusargs, log):
    if JUDGE_ONLY:
        with open(log) as handle:
            lines = handle.read().splitlines()
        code = int(next((line.split()[-1] for line in lines if line.startswith("TIMED-SIM exit ")), "1"))
        return code, lines, 0.0
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + [file_list, top, sdf, violations] + plusargs,
                                cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = handle.read().splitlines()
    return result.returncode, lines, time.time() - started


def write_list(path, lines):
    with open(path, "w") as handle:
        handle.write("// Written by scripts/gate_delay.py\n" + "\n".join(lines) + "\n")


def bench_list(sources, path):
    """A file list of the bench folder with its paths made absolute, since
    the lists name their files from the folder that holds rtl/ and tb/."""
    lines = []
    with open(os.path.join(sources, path)) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("-f "):
                lines += bench_list(sources, line[3:].strip())
            elif line.startswith(("$", "+", "/")):
                lines.append(line)
            else:
                lines.append(os.path.join(sources, line))
    return lines


def timed_models(pdk_root, sources):
    return [line.replace("$PDK_ROOT", pdk_root) for line in bench_list(sources, os.path.join("tb", "gate_delay.f"))
            if line.startswith("$PDK_ROOT")]


def chip_run(options, command, work):
    files = bench_list(options.sources, os.path.join("tb", "gate_delay.f"))
    extra = [line if line.startswith("+") else os.path.join(options.sources, line)
             for line in CHIP_EXTRA.get(options.run, [])]
    missing = [line for line in extra if not line.startswith("+") and not os.path.isfile(line)]
    if missing:
        return False, 1, [], 0.0, "racon_tb.dut.", ["bench files missing: %s" % ", ".join(missing)]
    models = sum(1 for line in files if line.startswith("$"))
    file_list = os.path.join(work, "files.f")
    write_list(file_list, files[:models] + extra + files[models:] + [os.path.abspath(options.netlist)])
    plusargs = CHIP_RUNS[options.run] + CHIP_COMMON
    code, lines, seconds = timed_sim(command, file_list, "racon_tb", options.sdf,
                                     os.path.join(work, "violations.tsv"), plusargs,
                                     os.path.join(work, "run.log"))
    bench = [line for line in lines if line.startswith("BENCH ")]
    passed = code == 0 and bench and bench[-1] == "BENCH PASS" and \
        not any(line.startswith("BENCH FAIL") for line in lines)
    return passed, code, lines, seconds, "racon_tb.dut.", bench[-2:] if bench else ["no BENCH line"]


def scan_run(options, command, work):
    pdk_root = os.environ["PDK_ROOT"]
    cells = {}
    scan_shift.read_liberty(os.path.join(pdk_root, scan_shift.STDCELL_LIB), cells)
    scan_shift.read_liberty(os.path.join(pdk_root, scan_shift.IO_LIB), cells)
    chains = scan_shift.Tracer(scan_shift.Netlist(options.netlist), cells).trace_all()
    file_list = os.path.join(work, "files.f")
    write_list(file_list, timed_models(pdk_root, options.sources) + [
        os.path.join(options.sources, "tb", "bist_enable_check.sv"),
        os.path.join(options.sources, "tb", "scan_shift_tb.sv"), os.path.abspath(options.netlist)])
    plusargs = ["+pattern_seed=1", "+captures=1", "+unload"]
    for index, chain in enumerate(chains):
        plusargs += ["+length%d=%d" % (index, len(chain["flops"])), "+invert%d=%d" % (index, chain["invert"])]

    # The capture is judged against the same patterns without delays
    reference = os.path.join(work, "zero_delay")
    os.makedirs(reference, exist_ok=True)
    reference_code, reference_lines, _ = timed_sim(command, file_list, "scan_shift_tb", "-",
                                                   os.path.join(reference, "violations.tsv"), plusargs,
                                                   os.path.join(reference, "run.log"))
    code, lines, seconds = timed_sim(command, file_list, "scan_shift_tb", options.sdf,
                                     os.path.join(work, "violations.tsv"), plusargs,
                                     os.path.join(work, "run.log"))

    unload = [line.split()[-1] for line in lines if line.startswith("SCAN-SHIFT UNLOAD")]
    reference_unload = [line.split()[-1] for line in reference_lines if line.startswith("SCAN-SHIFT UNLOAD")]
    summary = [line for line in lines if line.startswith("SCAN-SHIFT") and "UNLOAD" not in line]
    passed = code == 0 and reference_code == 0 and any(line.startswith("SCAN-SHIFT PASS") for line in lines)
    if len(unload) != len(chains) or len(reference_unload) != len(chains):
        summary.append("SCAN-SHIFT capture not unloaded (%d and %d chains)" % (len(unload), len(reference_unload)))
        return False, code, lines, seconds, "scan_shift_tb.dut.", summary
    with open(os.path.join(work, "unload.txt"), "w") as handle:
        handle.write("\n".join(unload) + "\n")

    # In the zero-delay run a memory's inputs change in the time step of its
    # clock, so what it reads during the shift is a race in the model. The
    # registers that take a memory's read data are therefore held against
    # the other corner's timed run instead, and every other one against the
    # zero-delay run.
    memory_fed = memory_data_registers(options.netlist)
    bits = 0
    unknown = 0
    raced = 0
    wrong = []
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        for position, (timed, zero) in enumerate(zip(unload[index], reference_unload[index])):
            flop = flops[len(flops) - 1 - position].name.lstrip("\\")
            bits += 1
            unknown += timed not in "01"
            if timed == zero:
                continue
            if flop in memory_fed:
                raced += 1
            else:
                wrong.append((index, flop, timed, zero))
    summary.append("SCAN-SHIFT capture: %d bits unloaded, %d unknown, %d differ from the zero-delay run, "
                   "%d of them on registers of memory read data" % (bits, unknown, raced + len(wrong), raced))
    for index, flop, timed, zero in wrong[:10]:
        summary.append("SCAN-SHIFT capture differs at chain %d %s: %s, zero-delay %s" % (index, flop, timed, zero))
    if wrong or unknown:
        passed = False
    other = [corner for corner in os.listdir(os.path.dirname(work)) if corner != options.corner
             and os.path.isfile(os.path.join(os.path.dirname(work), corner, "unload.txt"))]
    for corner in sorted(other):
        with open(os.path.join(os.path.dirname(work), corner, "unload.txt")) as handle:
            same = handle.read().split() == unload
        summary.append("SCAN-SHIFT capture %s the %s corner's" % ("equals" if same else "DIFFERS from", corner))
        passed = passed and same
    if not other:
        summary.append("SCAN-SHIFT capture not yet held against another corner")
    return passed, code, lines, seconds, "scan_shift_tb.dut.", summary


def memory_data_registers(path):
    """Flip-flops whose data input is a memory's read data, directly or
    through buffers and delay cells."""
    with open(path) as handle:
        text = handle.read()
    read_nets = set()
    through = {}
    registers = {}
    for block in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = block.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body)}
        if cell.startswith("RM_IHPSG13_"):
            for bus in re.finditer(r"\.[AB]_DOUT\(\{?([^)}]*)\}?\)", body):
                read_nets.update(net.strip().lstrip("\\") for net in bus.group(1).split(","))
        elif re.match(r"sg13g2_(buf|dlygate)", cell) and "A" in pins and "X" in pins:
            through[pins["X"]] = pins["A"]
        elif re.match(r"sg13g2_\w*df", cell) and "D" in pins:
            registers[name.lstrip("\\")] = pins["D"]
    fed = set()
    for name, net in registers.items():
        for _ in range(16):
            if net in read_nets:
                fed.add(name)
                break
            if net not in through:
                break
            net = through[net]
    return fed


def main():
    parser = argparse.ArgumentParser(description="Timed run of the final netlist")
    parser.add_argument("run", choices=sorted(CHIP_RUNS) + ["scan"])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", default=RECORD, help="run record whose class table judges the messages")
    parser.add_argument("--sources", default=ROOT, help="folder holding the bench's tb/, patched for an ECO")
    parser.add_argument("--judge", action="store_true", help="judge the logs of an earlier run again")
    options = parser.parse_args()
    options.sources = os.path.abspath(options.sources)
    global JUDGE_ONLY
    JUDGE_ONLY = options.judge

    name = "%s/%s" % (options.run, options.corner)
    command = os.environ.get("TIMED_SIM")
    if not command:
        print("gate-delay %s: FAIL, TIMED_SIM is not set; it must name the timed simulation command" % name)
        return 1
    for path in (options.sdf, options.netlist, options.record, os.path.join(options.sources, "tb", "gate_delay.f")):
        if not os.path.isfile(path):
            print("gate-delay %s: FAIL, %s is missing" % (name, path))
            return 1
    classes = read_classes(options.record)
    work = os.path.join(options.out, options.run, options.corner)
    os.makedirs(work, exist_ok=True)

    netlist = netlist_instances(options.netlist)
    kinds, missing = sdf_outline(options.sdf, netlist)

    if options.run == "scan":
        passed, code, lines, seconds, prefix, summary = scan_run(options, command, work)
    else:
        passed, code, lines, seconds, prefix, summary = chip_run(options, command, work)

    # Annotation
    annotation = [line for line in lines if line.startswith("TIMED-SIM annotation ") and " cells " in line]
    if not annotation:
        problems, values = ["no annotation reported"], {}
    else:
        problems, values = judge_annotation(annotation[0], missing)
    print("gate-delay %s: SDF %s" % (name, os.path.relpath(options.sdf, ROOT)))
    print("  cells in the SDF: %s" % ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())))
    print("  annotated: %s" % (annotation[0].replace("TIMED-SIM annotation ", "") if annotation else "nothing"))
    print("  interconnect not applied: %s"
          % (", ".join("%d to %s" % (count, kind) for kind, count in sorted(missing.items())) or "none"))
    for line in summary:
        print("  " + line)

    # Timing-check messages
    violation_file = os.path.join(work, "violations.tsv")
    violations = read_violations(violation_file, prefix) if os.path.isfile(violation_file) else None
    resets = [(match.group(1), match.group(2), float(match.group(3))) for line in lines
              for match in [re.match(r"RESET-PIN (\w+) (\S) at ([0-9.]+) ns", line)] if match]
    unexplained = []
    counts = {}
    if violations is None:
        problems.append("no violation report")
        violations = []
    if violations:
        checks = sdf_checks(options.sdf, {violation["instance"] for violation in violations})
    with open(os.path.join(work, "classified.tsv"), "w") as handle:
        handle.write("time_ns\tclass\tinstance\tcell\tcheck\tpins\tlimit_ps\tshort_ps\n")
        for violation in violations:
            violation["pins"] = pins_of(violation, checks)
            label = explain(violation, options.run, options.corner, resets, classes)
            counts[label or "UNEXPLAINED"] = counts.get(label or "UNEXPLAINED", 0) + 1
            if label is None:
                unexplained.append(violation)
            handle.write("%.3f\t%s\t%s\t%s\t%s\t%s\t%d\t%d\n" % (
                violation["time"] / 1000.0, label or "UNEXPLAINED", violation["instance"], violation["cell"],
                violation["check"], ",".join(violation["pins"]), violation["limit"], violation["short"]))
    print("  timing-check messages: %d (%s)" % (len(violations), ", ".join(
        "%s %d" % (label, count) for label, count in sorted(counts.items())) or "none"))
    for violation in unexplained[:10]:
        print("    UNEXPLAINED %.3f ns %s %s %s on %s, limit %d ps, short by %d ps" % (
            violation["time"] / 1000.0, violation["instance"], violation["cell"], violation["check"],
            ",".join(violation["pins"]), violation["limit"], violation["short"]))
    if len(unexplained) > 10:
        print("    ... %d more in %s" % (len(unexplained) - 10, os.path.relpath(work, ROOT)))

    # A listed miss is explained by the record and still fails the run
    misses = {row["class"] for row in classes if row["verdict"] == "miss"}
    missed = {label: count for label, count in counts.items()
              if any(part in misses for part in label.split("/"))}
    failures = []
    if missed:
        failures.append("listed misses: %s" % ", ".join("%s %d" % item for item in sorted(missed.items())))
    if not passed:
        failures.append("the bench failed (exit %s)" % code)
    if problems:
        failures.append("annotation: " + "; ".join(problems))
    if unexplained:
        failures.append("%d timing-check messages that the record does not explain" % len(unexplained))
    print("  wall time %.0f s, log %s" % (seconds, os.path.relpath(os.path.join(work, "run.log"), ROOT)))
    if failures:
        print("gate-delay %s: FAIL, %s" % (name, "; ".join(failures)))
        return 1
    print("gate-delay %s: PASS" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
