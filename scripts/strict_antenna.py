#!/usr/bin/env python3
# ============================================================================
# strict_antenna.py
# Antenna deck that counts a diode only below it
# ============================================================================
"""Write a stricter copy of the kit's antenna deck.

The kit's deck lets any diode on a net protect the gate, even one that only
a higher metal joins, so a long lower-metal wire into a pad's core-side pin
or a memory pin passes while it is being etched. The copy drops the net-wide
diode flag and counts each layer's area only where no diode is joined up to
that layer. Every edit must match exactly once, or the copy is not written.
"""

import argparse
import os
import sys

EDITS = [
    # Net-wide diode flag: never set
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # Each layer's net evaluation also sees the diode layer
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }"),
    # A layer's area counts only while no diode is joined below it
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]

SCRIPT_DIR_LINE = "script_dir = File.expand_path(File.dirname(__FILE__))"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--deck", required=True, help="the kit's antenna.drc")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.deck).read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit("strict_antenna: '%s' found %d times in %s" % (old, count, args.deck))
        text = text.replace(old, new)

    # The copy reads the kit's rule files from the kit's folder
    if text.count(SCRIPT_DIR_LINE) != 1:
        sys.exit("strict_antenna: no single script_dir line in %s" % args.deck)
    deck_dir = os.path.dirname(os.path.abspath(args.deck))
    text = text.replace(SCRIPT_DIR_LINE, "script_dir = '%s'" % deck_dir)

    with open(args.output, "w") as handle:
        handle.write(text)
    print("strict_antenna: wrote %s" % args.output)


if __name__ == "__main__":
    main()
