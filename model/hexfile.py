# ============================================================================
# hexfile.py
# Writers for the test case files
# ============================================================================

import os

HEADER = "// Written by the reference model generator (python3 -m model.generate); do not edit"


def hex_field(value, bits):
    digits = (bits + 3) // 4
    return "{:0{}x}".format(value & ((1 << bits) - 1), digits)


def sample_word(sample):
    i, q = sample
    return hex_field(((q & 0xFFF) << 12) | (i & 0xFFF), 24)


def complex_line(value, bits):
    return hex_field(value[0], bits) + " " + hex_field(value[1], bits)


def write_lines(path, lines, notes=()):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for note in notes:
            handle.write("// " + note + "\n")
        for line in lines:
            handle.write(line + "\n")
