#!/usr/bin/env python3
# ============================================================================
# floorplan_faults.py
# Deliberate floorplan faults planted in a placed DEF
# ============================================================================
#
# python3 tests/cases/floorplan_faults.py placed.def faulty.def
#
# hist_ram is turned so that its pins face north, code_ram is moved to 10 um
# from hist_ram, and the first two south pads are swapped. The floorplan
# check must fail on each of the three.

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    hist_width = 702.83

    def placement(name):
        pattern = r"(- %s \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) )(\S+)" % name
        return re.search(pattern, text)

    hist_name = r"u_core\.hist_ram\.\S*u_macro"
    code_name = r"u_core\.code_ram\.\S*u_macro"
    hist = placement(hist_name)
    text = text[:hist.start(5)] + "FS" + text[hist.end(5):]

    hist = placement(hist_name)
    code = placement(code_name)
    moved = int(hist.group(2)) + round((hist_width + 10.0) * units)
    text = text[:code.start(2)] + str(moved) + text[code.end(2):]

    first = placement("u_pad_adc_iq")
    second = placement("u_pad_adc_data_11")
    first_x, second_x = first.group(2), second.group(2)
    text = text[:first.start(2)] + second_x + text[first.end(2):]
    second = placement("u_pad_adc_data_11")
    text = text[:second.start(2)] + first_x + text[second.end(2):]

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
