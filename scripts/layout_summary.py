#!/usr/bin/env python3
# ============================================================================
# layout_summary.py
# Figures of one layout run, added to the run table
# ============================================================================

import argparse
import datetime
import os
import re
import sys


def last(pattern, path, group=1):
    """The last match of a pattern in a file, or None."""
    if not os.path.exists(path):
        return None
    found = None
    for match in re.finditer(pattern, open(path, errors="replace").read(), re.M):
        found = match.group(group)
    return found


def stage_reached(results):
    stages = [("gds", "6_final.gds"), ("final", "6_final.odb"), ("route", "5_route.odb"),
              ("global route", "5_1_grt.odb"), ("cts", "4_cts.odb"), ("place", "3_place.odb")]
    for name, file in stages:
        if os.path.exists(os.path.join(results, file)):
            return name
    return "none"


def main():
    parser = argparse.ArgumentParser(description="Summary of a layout run")
    parser.add_argument("--build", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--seconds", type=int, default=0)
    args = parser.parse_args()

    figures = {"stage": stage_reached(args.results)}

    # Timing of every scene and the area, from the routed layout
    timing = os.path.join(args.build, "final_timing.txt")
    scenes = {}
    if os.path.exists(timing):
        for line in open(timing):
            fields = line.split()
            if len(fields) == 5 and re.match(r"-?\d", fields[1]):
                scenes[fields[0]] = [float(value) for value in fields[1:]]
            elif len(fields) == 2 and fields[0].endswith(("_um2", "_pct", "_cells")):
                figures[fields[0]] = fields[1]

    # Global route: the final congestion table of the last route
    grt_log = os.path.join(args.logs, "5_1_grt.log")
    figures["overflow"] = last(r"^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)", grt_log)
    route_log = os.path.join(args.logs, "5_2_route.log")
    figures["router_violations"] = last(r"Number of violations = (\d+)", route_log)
    figures["antenna_nets"] = last(r"Found (\d+) net violations", route_log)

    # Own checks
    for corner in ("slow", "typ", "fast"):
        figures[f"skew_{corner}"] = last(r"^skew\s+([\d.]+)", os.path.join(args.build, f"skew_{corner}.txt"))
    checks = os.path.join(args.build, "layout_checks.log")
    figures["grid"] = last(r"check_topmetal2_spacing: .* (\d+) violations", checks)
    figures["density"] = last(r"check_density: (pass|FAIL \d+ violations)", checks)

    # Run time of the stages, and of the whole run where it is known
    stage_seconds = 0
    for name in sorted(os.listdir(args.logs)) if os.path.isdir(args.logs) else []:
        text = open(os.path.join(args.logs, name), errors="replace").read()
        for hours, minutes, seconds in re.findall(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)", text):
            stage_seconds += int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    figures["stage_seconds"] = f"{stage_seconds:.0f}"
    figures["run_seconds"] = str(args.seconds)

    summary = os.path.join(args.build, "layout_summary.txt")
    with open(summary, "w") as out:
        out.write("# written by scripts/layout_summary.py\n")
        out.write(f"run {datetime.datetime.now().isoformat(timespec='seconds')}\n\n")
        out.write(f"{'scene':12s} {'setup_worst':>12s} {'setup_tns':>10s} {'hold_worst':>12s} {'hold_tns':>10s}\n")
        for scene, values in scenes.items():
            out.write(f"{scene:12s} {values[0]:12.3f} {values[1]:10.3f} {values[2]:12.3f} {values[3]:10.3f}\n")
        out.write("\n")
        for key, value in figures.items():
            out.write(f"{key:20s} {value if value is not None else 'missing'}\n")
    print(open(summary).read())

    # One row a run in the table
    table = os.path.join(args.build, "layout_runs.txt")
    columns = ["date", "stage", "setup_wns_slow", "setup_tns_slow", "hold_wns_fast", "overflow",
               "router_drc", "skew_slow", "utilization_pct", "run_s"]
    if not os.path.exists(table):
        with open(table, "w") as out:
            out.write("# written by scripts/layout_summary.py\n")
            out.write(" ".join(f"{column:>15s}" for column in columns) + "\n")
    setup = min((values[0] for name, values in scenes.items() if name.endswith("slow")), default=None)
    setup_tns = sum(values[1] for name, values in scenes.items() if name.endswith("slow")) if scenes else None
    hold = min((values[2] for name, values in scenes.items()), default=None)
    row = [datetime.date.today().isoformat(), figures["stage"], setup, setup_tns, hold, figures["overflow"],
           figures["router_violations"], figures["skew_slow"], figures.get("utilization_pct"), args.seconds]
    with open(table, "a") as out:
        out.write(" ".join(f"{str(value if value is not None else '-'):>15s}" for value in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
