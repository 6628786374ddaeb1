#!/usr/bin/env python3
# ============================================================================
# eco_frozen.py
# The ECO layout's exceptions to its frozen start, as a sign-off fragment
# ============================================================================
#
# The ECO script lists every cell that it added, moved, resized and removed
# (eco_layout.txt in the ECO's build folder). Sign-off's frozen check fails
# on a start cell that is gone from its place and on a register that joins
# the clock tree, so the fragment excepts the removed cells and the new
# registers by name, and the cells of an earlier change that repair was
# allowed to move. A cell resized in place is no change to the placement.
# It is written to a file that the ECO configuration includes, and make
# compares it with the committed copy after each ECO layout.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="eco_layout.txt of the ECO layout")
    parser.add_argument("--out", required=True, help="fragment to write")
    parser.add_argument("--free", help="cells of an earlier change that repair may resize or move")
    parser.add_argument("--target", default="make eco-layout", help="make target named in the header")
    options = parser.parse_args()

    free = set()
    if options.free:
        with open(options.free) as handle:
            free = {line.strip().replace("\\", "") for line in handle if line.strip()}

    registers = []
    removed = []
    changed = []
    counts = {}
    with open(options.report) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if len(fields) == 2 and fields[0] in ("added", "moved", "resized", "removed", "rerouted"):
                kind, name = fields
                name = name.replace("\\", "")
                if kind == "added" and "$_" in name:
                    registers.append(name)
                elif kind == "removed":
                    removed.append(name)
                elif kind == "moved" and name in free:
                    changed.append(name)
                elif kind in ("moved", "resized"):
                    # A release cell that moved or changed size is not excepted:
                    # the layout must leave them as they are.
                    pass
                continue
            if fields[0] in ("cells_added", "cells_moved", "cells_resized", "cells_removed",
                             "nets_rerouted", "setup_worst_ns", "hold_worst_ns", "limit_violations"):
                counts[fields[0]] = fields[1:]
                continue
            print("eco_frozen: FAIL, line %d of %s is not understood: %s" % (number, options.report, line.rstrip()))
            return 2
    for key in ("cells_added", "cells_removed"):
        if key not in counts:
            print("eco_frozen: FAIL, %s has no %s line" % (options.report, key))
            return 2
    if int(counts["cells_removed"][0]) != len(removed):
        print("eco_frozen: FAIL, %s counts %s removed cells and lists %d"
              % (options.report, counts["cells_removed"][0], len(removed)))
        return 2
    if not registers:
        print("eco_frozen: FAIL, %s lists no new register" % options.report)
        return 2

    names = sorted(registers) + sorted(removed) + sorted(set(changed))
    with open(options.out, "w") as handle:
        handle.write("# written by scripts/eco_frozen.py from %s (%s);\n" % (options.report, options.target))
        handle.write("# the %d new registers of the ECO join the clock tree, and the %d cells of the\n"
                     % (len(registers), len(removed)))
        handle.write("# replaced cones that nothing else read are removed\n")
        if changed:
            handle.write("# %d cells of the earlier change were moved by setup repair\n"
                         % len(set(changed)))
        handle.write("[frozen]\nexcept = [\n")
        for name in names:
            handle.write('  "%s",\n' % name)
        handle.write("]\n")
    print("eco_frozen: %d new registers and %d removed cells written to %s"
          % (len(registers), len(removed), options.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
