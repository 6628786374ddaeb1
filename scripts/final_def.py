#!/usr/bin/env python3
# ============================================================================
# final_def.py
# Port layer and net names of the final DEF
# ============================================================================
"""Write the final DEF for sign-off from the router's DEF.

Signal ports stand on the bond pads, whose pins cover Metal2 to TopMetal2.
The router places the port shapes on TopMetal2, above the signal layers, so
they are moved to the bond pad's Metal5 shape at the same place. Nets that
share a name with an instance (buffer trees and clock-gate copies) are
renamed with a _net suffix, because netlist readers refuse the clash.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port-layer", default="Metal5")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")

    # Instance names
    components = set()
    section = None
    for line in lines:
        if line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section == "components":
            match = re.match(r"^\s*-\s+(\S+)\s", line)
            if match:
                components.add(match.group(1))
    if not components:
        sys.exit("final_def: no COMPONENTS section in %s" % args.source)

    # Ports and nets
    moved = 0
    renamed = 0
    kind = None
    out = []
    for line in lines:
        if line.startswith(("PINS ", "NETS ")):
            section = line.split()[0]
        elif line.startswith(("END PINS", "END NETS")):
            section = None
        elif section == "PINS":
            if line.strip().startswith("- "):
                kind = "supply" if ("USE POWER" in line or "USE GROUND" in line) else "signal"
            if kind == "signal" and "+ LAYER TopMetal2" in line:
                line = line.replace("+ LAYER TopMetal2", "+ LAYER " + args.port_layer)
                moved += 1
        elif section == "NETS":
            match = re.match(r"^(\s*-\s+)(\S+)(\s.*)?$", line)
            if match and match.group(2) in components:
                line = match.group(1) + match.group(2) + "_net" + (match.group(3) or "")
                renamed += 1
        out.append(line)

    open(args.target, "w").write("\n".join(out))
    print("final_def: %d port shapes moved to %s, %d nets renamed" % (moved, args.port_layer, renamed))


if __name__ == "__main__":
    main()
