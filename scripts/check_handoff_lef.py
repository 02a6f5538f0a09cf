#!/usr/bin/env python3
"""Hold the top's abstract to its M7 bands: no M7 obstruction or pin inside a band, and every M7 wire obstructed."""

import argparse
import re
import sys

TOLERANCE = 0.0005              # um, below the DEF grid


# LAYOUT

def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not units or not area:
        sys.exit(f"check_handoff_lef: no units or die area in {path}")
    units = float(units.group(1))
    x0, y0, x1, y1 = (float(value) / units for value in area.groups())

    # full-height M7 blockages, in the abstract's coordinates
    bands = []
    for layer, *box in re.findall(r"- LAYER (\S+) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                  def_section(text, "BLOCKAGES")):
        left, bottom, right, top = (float(value) / units for value in box)
        if layer == "M7" and bottom <= y0 + TOLERANCE and top >= y1 - TOLERANCE:
            bands.append((left - x0, right - x0))

    # end points of every M7 signal wire
    points = []
    for statement in re.findall(r"(?:ROUTED|NEW) M7\b([^\n]*)", def_section(text, "NETS")):
        x = y = None
        for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.split("RECT")[0]):
            x = x if px == "*" else float(px) / units - x0
            y = y if py == "*" else float(py) / units - y0
            points.append((x, y))
    return (x1 - x0, y1 - y0), sorted(bands), points


# ABSTRACT

def read_lef(path, macro):
    """Shapes on each layer of the macro's obstructions and of its pins, as (layer, x1, y1, x2, y2)."""
    obstructions, pins = [], []
    inside = part = layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        if inside is None:
            if words[:2] == ["MACRO", macro]:
                inside = True
            continue
        if words[:2] == ["END", macro]:
            return obstructions, pins
        if words[0] in ("OBS", "PORT"):
            part, layer = words[0], None
        elif words[0] == "END" and part:
            part = None
        elif part and words[0] == "LAYER":
            layer = words[1]
        elif part and words[0] in ("RECT", "POLYGON"):
            coordinates = words[1:words.index(";")] if ";" in words else []
            if coordinates[:1] == ["MASK"]:
                coordinates = coordinates[2:]
            values = [float(word) for word in coordinates]
            xs, ys = values[0::2], values[1::2]
            if layer is None or len(values) < 4 or len(xs) != len(ys):
                sys.exit(f"check_handoff_lef: {path}:{number}: shape without a layer or a whole line of points")
            (obstructions if part == "OBS" else pins).append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif part and words[0] not in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS"):
            sys.exit(f"check_handoff_lef: {path}:{number}: unread line in {part}: {line.strip()}")
    sys.exit(f"check_handoff_lef: no complete MACRO {macro} in {path}")


# CHECKS

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract under test")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout that it was written from")
    parser.add_argument("--macro", default="hqs_top")
    parser.add_argument("--bands", type=int, required=True, help="number of M7 bands the layout must hold")
    args = parser.parse_args()

    die, bands, points = read_def(args.def_path)
    obstructions, pins = read_lef(args.lef, args.macro)
    faults = []

    if len(bands) != args.bands:
        faults.append(f"{len(bands)} full-height M7 blockages in {args.def_path}, not {args.bands}")

    # A band is full height, so a shape overlaps it wherever its x range does.
    def in_band(shape):
        return any(shape[1] < right - TOLERANCE and shape[3] > left + TOLERANCE for left, right in bands)

    m7 = [shape for shape in obstructions if shape[0] == "M7"]
    closing = [shape for shape in m7 if in_band(shape)]
    if closing:
        faults.append(f"{len(closing)} M7 obstructions overlap a band, such as {closing[0][1:]}")
    pinned = [shape for shape in pins if shape[0] == "M7" and in_band(shape)]
    if pinned:
        faults.append(f"{len(pinned)} M7 pin shapes inside a band, such as {pinned[0][1:]}")

    # Without this an empty abstract would pass.
    covered = m7 + [shape for shape in pins if shape[0] == "M7"]
    open_points = [(x, y) for x, y in points
                   if not any(s[1] - TOLERANCE <= x <= s[3] + TOLERANCE and s[2] - TOLERANCE <= y <= s[4] + TOLERANCE
                              for s in covered)]
    if not points:
        faults.append(f"no M7 signal wire in {args.def_path}, so the abstract's M7 cannot be judged")
    if open_points:
        faults.append(f"{len(open_points)} of {len(points)} M7 wire points lie under no M7 obstruction, "
                      f"such as {tuple(round(value, 3) for value in open_points[0])}")

    for fault in faults:
        print(f"check_handoff_lef: {fault}")
    reserved = sum(right - left for left, right in bands)
    print(f"check_handoff_lef: {len(faults)} faults; {len(bands)} bands of {reserved:.3f} um in a die "
          f"{die[0]:.3f} um wide; {len(m7)} M7 obstructions cover {len(points)} M7 wire points")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
