#!/usr/bin/env python3
import argparse
import re
import sys

# Kit cells end in _ASAP7_75t_ and their flavour: L (LVT), R (RVT), SL (SLVT), SRAM.
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)
SKIPPED = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    counts = {}
    for master, flavour in CELL.findall(text):
        if master.startswith(SKIPPED):
            continue
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt_mix: FAIL no kit cells found in {arguments.netlist}")
        return 1

    share = 100.0 * counts.get("SL", 0) / total
    flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"check_vt_mix: {arguments.netlist}: {total} cells ({flavours}), SLVT {share:.1f}%")
    if counts.get("R", 0) or counts.get("SRAM", 0):
        print("check_vt_mix: FAIL the netlist uses a flavour other than LVT and SLVT")
        return 1
    if share > arguments.max_slvt_pct:
        print(f"check_vt_mix: FAIL SLVT share {share:.1f}% over {arguments.max_slvt_pct}%")
        return 1
    print("check_vt_mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
