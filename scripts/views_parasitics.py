#!/usr/bin/env python3
# ============================================================================
# views_parasitics.py
# Sign-off's corner parasitics copied into the views
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import sys


def fail(text):
    sys.exit(f"views_parasitics: FAIL {text}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--corner", action="append", required=True, metavar="VIEW=SIGNOFF",
                    help="view corner and the sign-off corner whose parasitics it takes")
parser.add_argument("--output-dir", required=True)
arguments = parser.parse_args()

# Layout that sign-off read
report_path = os.path.join(arguments.signoff, "report.json")
if not os.path.isfile(report_path):
    fail(f"{report_path} is missing")
try:
    with open(report_path) as file:
        report = json.load(file)
    inputs = report["inputs"]
    top = report["top"]
except (ValueError, KeyError) as error:
    fail(f"{report_path} unparsed ({error})")
# A configuration with a frozen start also names the start's DEF, so the
# layout is the input of the same path, or the only one of its kind.
for suffix, path in ((".def", arguments.def_file), (".gds", arguments.gds)):
    recorded = {name: value for name, value in inputs.items() if name.endswith(suffix)}
    if not recorded:
        fail(f"{report_path} names no {suffix} input")
    same = [(name, value) for name, value in recorded.items() if os.path.normpath(name) == os.path.normpath(path)]
    if same:
        (name, value), = same
    elif len(recorded) == 1:
        (name, value), = recorded.items()
    else:
        fail(f"{path} is not the {suffix[1:].upper()} that sign-off read ({', '.join(sorted(recorded))})")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if digest(path) != value:
        fail(f"{path} is not the {suffix[1:].upper()} that sign-off read ({name}, {value[:12]})")

# One copy a corner
os.makedirs(arguments.output_dir, exist_ok=True)
for pair in arguments.corner:
    view, _, corner = pair.partition("=")
    if not view or not corner:
        fail(f"corner {pair} is not VIEW=SIGNOFF")
    source = os.path.join(arguments.signoff, "parasitics", f"{corner}.spef")
    if not os.path.isfile(source):
        fail(f"{source} is missing")
    with open(source) as file:
        header = [file.readline() for _ in range(16)]
    design = re.search(r'^\*DESIGN "([^"]+)"$', "".join(header), re.M)
    unit = re.search(r"^\*C_UNIT ([0-9.]+) PF$", "".join(header), re.M)
    if not header[0].startswith("*SPEF") or not design or not unit:
        fail(f"{source} has no SPEF header with a design and a capacitance unit")
    if design.group(1) != top:
        fail(f"{source} is for {design.group(1)}, not {top}")
    target = os.path.join(arguments.output_dir, f"{top}_{view}.spef")
    shutil.copyfile(source, target)
    with open(target) as file:
        nets = sum(line.startswith("*D_NET ") for line in file)
    if not nets:
        fail(f"{target} holds no net")
    print(f"views_parasitics: {view} from {corner}.spef, {nets} nets, C_UNIT {unit.group(1)} PF")
print(f"views_parasitics: PASS sign-off read {os.path.basename(arguments.def_file)} and "
      f"{os.path.basename(arguments.gds)} as they are now ({arguments.signoff})")
