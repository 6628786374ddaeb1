#!/usr/bin/env python3
# ============================================================================
# layout_digest.py
# Digests of a released layout's DEF and GDS
# ============================================================================
#
# The DEF is taken byte for byte. The GDS is taken record by record with
# the dates of the library and of each cell left out, since the writer
# stamps them with the time of the run.

import argparse
import hashlib
import struct
import sys

DATED_RECORDS = (0x01, 0x05)


def def_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: record header cut short at byte %d" % (path, position))
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError("%s: record of %d bytes at byte %d" % (path, length, position))
        if kind in DATED_RECORDS:
            digest.update(data[position + 2:position + 4])
        else:
            digest.update(data[position + 2:position + length])
        records += 1
        position += length
        if kind == 0x04:
            break
    if records == 0 or kind != 0x04:
        raise ValueError("%s: no end of library record" % path)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="release, as named in the list")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--list", required=True, help="digests of the released layouts")
    parser.add_argument("--write", action="store_true", help="write this release's line into the list")
    options = parser.parse_args()

    try:
        line = "%-8s def %s gds %s" % (options.name, def_digest(options.def_path), gds_digest(options.gds))
    except (OSError, ValueError) as error:
        print("layout_digest: FAIL, %s" % error)
        return 2

    if options.write:
        kept = []
        try:
            kept = [text.rstrip("\n") for text in open(options.list)
                    if text.strip() and text.split()[0] != options.name]
        except FileNotFoundError:
            kept = ["# written by scripts/layout_digest.py --write from the signed-off layouts"]
        with open(options.list, "w") as handle:
            handle.write("\n".join(kept + [line]) + "\n")
        print("layout_digest: %s written to %s" % (options.name, options.list))
        return 0

    wanted = [text.split() for text in open(options.list) if text.strip() and not text.startswith("#")]
    wanted = [fields for fields in wanted if fields[0] == options.name]
    if len(wanted) != 1 or len(wanted[0]) != 5:
        print("layout_digest: FAIL, %s has no single line for %s" % (options.list, options.name))
        return 2
    fields = line.split()
    status = 0
    for index, kind in ((2, "DEF"), (4, "GDS")):
        if fields[index] == wanted[0][index]:
            print("layout_digest: %s %s equals the released one (%s)" % (options.name, kind, fields[index][:16]))
        else:
            print("layout_digest: FAIL, %s %s differs from the released one (%s, released %s)"
                  % (options.name, kind, fields[index][:16], wanted[0][index][:16]))
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
