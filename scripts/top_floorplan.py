#!/usr/bin/env python3
"""Outline of hqs_top from the slice's LEF: die, slice slots, spine, west column, M7 bands and pin spans."""

import argparse
import re
import sys

SITE = 0.054                    # ASAP7 placement site width
ROW = 0.270                     # row height
GRID = 0.432                    # common multiple of the site and the M5 pitch, so slice pins stay on track

EDGE = 1.08                     # core margin at every die edge
CHANNEL = 4.32                  # plain channel between neighbouring slices
SPINE = 24.03                   # logic channel between the rows, 89 rows
WEST = 32.40                    # west column, including the channel to slices 0 and 4
PIN_STEP = 0.216                # pin pitch along the west and east edges, over M4 and M6 together


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    units = -(-round(value * 1000) // round(step * 1000))
    return round(units * step, 3)


def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit(f"top_floorplan: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))

    # signal pins must all sit on the south edge
    lows = []
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
            lows.append(float(rect.group(2)))
    if not lows:
        sys.exit(f"top_floorplan: no signal pins in {path}")
    if max(lows) > 1.0:
        sys.exit(f"top_floorplan: slice pins reach {max(lows):.3f} um above the south edge")
    return width, height


def outline(width, height):
    pitch = snap_up(width + CHANNEL, GRID)
    first = snap_up(EDGE + WEST, GRID)
    spine = round(snap_up(height + SPINE, ROW) - height, 3)
    core_right = round(first + 3 * pitch + width, 3)
    core_top = round(EDGE + 2 * height + spine, 3)
    die = (round(core_right + EDGE, 3), round(core_top + EDGE, 3))

    slots = []
    for k in range(8):
        x = round(first + (k % 4) * pitch, 3)
        if k < 4:
            slots.append((x, round(core_top - height, 3), "R0"))
        else:
            slots.append((x, EDGE, "MX"))

    south_top = EDGE + height
    north_bottom = die[1] - EDGE - height
    band = die[0] / 12
    bands = []
    for column in range(4):
        centre = slots[column][0] + width / 2
        bands.append((round(centre - band / 2, 3), round(centre + band / 2, 3)))

    return {
        "die": die,
        "core": (EDGE, EDGE, round(die[0] - EDGE, 3), round(die[1] - EDGE, 3)),
        "slice": (width, height),
        "slots": slots,
        "spine": (EDGE, round(south_top, 3), round(die[0] - EDGE, 3), round(north_bottom, 3)),
        "west": (EDGE, EDGE, round(first - pitch + width, 3), round(die[1] - EDGE, 3)),
        "channel": round(pitch - width, 3),
        "bands": bands,
        "centre": round((south_top + north_bottom) / 2, 3),
    }


def tcl(plan):
    lines = ["set top_plan [dict create \\"]
    lines.append(f"  die {{{plan['die'][0]} {plan['die'][1]}}} \\")
    lines.append(f"  core {{{' '.join(map(str, plan['core']))}}} \\")
    lines.append(f"  slice {{{plan['slice'][0]} {plan['slice'][1]}}} \\")
    lines.append(f"  spine {{{' '.join(map(str, plan['spine']))}}} \\")
    lines.append(f"  west {{{' '.join(map(str, plan['west']))}}} \\")
    lines.append(f"  channel {plan['channel']} \\")
    lines.append(f"  centre {plan['centre']} \\")
    lines.append(f"  pin_step {PIN_STEP} \\")
    lines.append("  slots {" + " ".join(f"{{{x} {y} {o}}}" for x, y, o in plan["slots"]) + "} \\")
    lines.append("  bands {" + " ".join(f"{{{a} {b}}}" for a, b in plan["bands"]) + "}]")
    return "\n".join(lines) + "\n"


def arithmetic(plan):
    width, height = plan["slice"]
    die_width, die_height = plan["die"]
    band = plan["bands"][0][1] - plan["bands"][0][0]
    rows = [
        f"slice                {width:.3f} x {height:.3f} um",
        f"width                {EDGE} + {plan['slots'][0][0] - EDGE:.3f} + 4 x {width:.3f} + 3 x {plan['channel']:.3f} + {EDGE} -> {die_width:.3f} um",
        f"height               {EDGE} + 2 x {height:.3f} + {plan['spine'][3] - plan['spine'][1]:.3f} + {EDGE} -> {die_height:.3f} um",
        f"aspect               {die_width / die_height:.3f}",
        f"die area             {die_width * die_height:.0f} um2, slices {8 * width * height:.0f} um2",
        f"M7 band              {band:.3f} um each, {4 * band:.3f} um of {die_width:.3f} ({4 * band / die_width:.1%})",
    ]
    for column, (left, right) in enumerate(plan["bands"]):
        rows.append(f"  band {column}             x {left:.3f} to {right:.3f}")
    rows.append(f"spine centre line    y {plan['centre']:.3f}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the slice's abstract")
    parser.add_argument("--tcl", help="plan for the floorplan scripts")
    parser.add_argument("--make", help="DIE_AREA and CORE_AREA for the flow")
    args = parser.parse_args()

    plan = outline(*read_lef(args.lef))
    if args.tcl:
        open(args.tcl, "w").write(tcl(plan))
    if args.make:
        die = plan["die"]
        with open(args.make, "w") as handle:
            handle.write(f"export DIE_AREA = 0 0 {die[0]} {die[1]}\n")
            handle.write(f"export CORE_AREA = {' '.join(map(str, plan['core']))}\n")
            handle.write(f"export MACRO_ROWS_HALO_X = {plan['channel'] / 2:.3f}\n")
    print(arithmetic(plan))


if __name__ == "__main__":
    main()
