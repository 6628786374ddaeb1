#!/usr/bin/env python3
# ============================================================================
# entry_fault.py
# A timing-check message planted in a finished timed run
# ============================================================================
#
# python3 tests/cases/gate_delay/entry_fault.py --run RUN_DIR --sdf SDF \
#     --instance NAME --out FAULT_DIR
#
# Copies the log and the messages of a finished chip run and adds one setup
# message on the data pin of NAME, a core register, 20 ns after the first
# fall of core_rst_n, inside the reset-entry window. The limit is the
# instance's own setup limit on D in the SDF, so that the runner names the
# pin. Judged again (scripts/gate_delay.py --judge), the run must fail on
# that message unless a class of the record covers NAME.

import argparse
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import gate_delay  # noqa: E402

PREFIX = "racon_tb.dut."
DELAY_NS = 20.0


def main():
    parser = argparse.ArgumentParser(description="Plant a timing-check message in a finished timed run")
    parser.add_argument("--run", required=True, help="folder of a finished chip run (run.log, violations.tsv)")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    log = os.path.join(options.run, "run.log")
    messages = os.path.join(options.run, "violations.tsv")
    for path in (log, messages, options.sdf):
        if not os.path.isfile(path):
            sys.exit("entry_fault: %s is missing" % path)
    falls = []
    with open(log) as handle:
        for line in handle:
            match = re.match(r"RESET-PIN core_rst_n 0 at ([0-9.]+) ns", line)
            if match:
                falls.append(float(match.group(1)))
    if not falls:
        sys.exit("entry_fault: %s shows no fall of core_rst_n" % log)

    checks = gate_delay.sdf_checks(options.sdf, {options.instance}).get(options.instance, [])
    limits = [limit for kind, pin, limit in checks if kind == "setup" and pin == "D"]
    if not limits:
        sys.exit("entry_fault: no setup limit on D of %s in %s" % (options.instance, options.sdf))
    limit = int(round(max(limits)))

    with open(messages) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    cells = [row[2] for row in rows if row[1] == PREFIX + options.instance]
    cell = cells[0] if cells else "planted"
    kind = next((row[3] for row in rows if row[3].lower() == "setup"), "SETUP")
    at = int(round((falls[0] + DELAY_NS) * 1000.0))
    planted = [str(at), PREFIX + options.instance, cell, kind, str(at), str(at - limit + 50), str(limit), "50"]
    rows.append(planted)
    rows.sort(key=lambda row: int(row[0]))

    os.makedirs(options.out, exist_ok=True)
    shutil.copy(log, os.path.join(options.out, "run.log"))
    with open(os.path.join(options.out, "violations.tsv"), "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print("entry_fault: setup message on D of %s at %.3f ns, %.1f ns after core_rst_n fell, limit %d ps"
          % (options.instance, at / 1000.0, DELAY_NS, limit))


if __name__ == "__main__":
    main()
