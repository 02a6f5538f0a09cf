#!/usr/bin/env python3
"""Compares two GDS files record by record, leaving out only the dates in the library and structure
headers (BGNLIB, BGNSTR), which every write stamps anew. Exits 1 when anything else differs."""

import struct
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def records(path):
    data = open(path, "rb").read()
    position, out = 0, []
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_compare: {path}: a record header is cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_compare: {path}: unreadable record at byte {position}")
        body = data[position + 4:position + length]
        out.append((kind, b"" if kind >> 8 in DATED else body))
        position += length
        if kind >> 8 == 0x04:  # ENDLIB
            break
    if not out or out[-1][0] >> 8 != 0x04:
        sys.exit(f"gds_compare: {path}: no ENDLIB record")
    return out


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py A.gds B.gds")
    first, second = records(sys.argv[1]), records(sys.argv[2])
    if first == second:
        print(f"gds_compare: same apart from header dates ({len(first)} records)")
        return 0
    for number, (a, b) in enumerate(zip(first, second)):
        if a != b:
            print(f"gds_compare: FAIL: record {number} differs")
            return 1
    print(f"gds_compare: FAIL: {len(first)} records against {len(second)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
