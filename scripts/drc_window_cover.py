#!/usr/bin/env python3
"""Count the DRC windows that one or more draws of sign-off's deck covered, from the clipped window GDS files."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as kdb


def windows(folder, places=None):
    found = set()
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not paths:
        sys.exit(f"drc_window_cover: no window GDS in {folder}/drc")
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"drc_window_cover: {path} has {len(tops)} top cells")
        # The same window clips the same shapes in every draw, so the bounding box and count of each
        # layer's shapes name it.
        key = []
        for index in layout.layer_indexes():
            shapes = kdb.Region(tops[0].begin_shapes_rec(index))
            if not shapes.is_empty():
                box = shapes.bbox()
                key.append((str(layout.get_info(index)), box.left, box.bottom, box.right, box.top, shapes.count()))
        if not key:
            sys.exit(f"drc_window_cover: {path} is empty")
        found.add(tuple(sorted(key)))
        if places is not None:
            # The layers' bounding boxes in microns, from which the window's place follows.
            dbu = layout.dbu
            places[tuple(sorted(key))] = [(k[1] * dbu, k[2] * dbu, k[3] * dbu, k[4] * dbu) for k in key]
    if len(found) != len(paths):
        sys.exit(f"drc_window_cover: {len(paths)} files in {folder} give {len(found)} distinct windows")
    return found


def macro_boxes(def_path, lef_dir):
    """The die and the placed boxes of the macros (LEF class BLOCK) of a DEF, in microns."""
    sizes, blocks, name = {}, set(), None
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    sizes = {name: size for name, size in sizes.items() if name in blocks}
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"drc_window_cover: {def_path} has no units or die area")
    scale = float(units.group(1))
    boxes = []
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                                 text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    if not boxes:
        sys.exit(f"drc_window_cover: no macro of {lef_dir} placed in {def_path}")
    return [int(value) / scale for value in die.groups()], boxes


def fix_points(def_path, changes):
    """Points every half micron along the routed wires, in microns, of the nets whose wires a fix changed."""
    names, section = set(), None
    for line in open(changes):
        if not line.startswith(" "):
            section = line.split()[0] if line.split() else None
        elif section == "wires_changed":
            names.add(line.strip())
    if not names:
        sys.exit(f"drc_window_cover: {changes} lists no changed wire")
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("END NETS", start)]
    points, found = [], set()
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", body, re.S):
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        for statement in re.findall(r"(?:ROUTED|NEW) \S+ ([^\n]*)", match.group(2)):
            previous = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                if previous is None and (x == "*" or y == "*"):
                    continue
                x = previous[0] if x == "*" else int(x) / scale
                y = previous[1] if y == "*" else int(y) / scale
                if previous is not None:
                    steps = max(1, int(2 * (abs(x - previous[0]) + abs(y - previous[1]))))
                    for step in range(steps + 1):
                        points.append((previous[0] + (x - previous[0]) * step / steps,
                                       previous[1] + (y - previous[1]) * step / steps))
                else:
                    points.append((x, y))
                previous = (x, y)
    missing = names - found
    if missing:
        sys.exit(f"drc_window_cover: {sorted(missing)[0]} is not routed in {def_path}")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--total", type=int, required=True, help="the level's windows, as sign-off's note gives them")
    parser.add_argument("draws", nargs="+", help="sign-off output folders, one for each draw")
    parser.add_argument("--def", dest="def_path", help="the level's DEF, to say how much of each window no draw "
                        "covered lies over macros")
    parser.add_argument("--lef-dir", help="LEF folder of the macros, with --def")
    parser.add_argument("--fix", help="a metal fix's change report: say which windows that hold its changed "
                        "wires in the --def layout the draws covered")
    args = parser.parse_args()
    if args.fix and not args.def_path:
        sys.exit("drc_window_cover: --fix needs --def")
    covered = set()
    places = {} if args.def_path else None
    for folder in args.draws:
        drawn = windows(folder, places)
        new = len(drawn - covered)
        covered |= drawn
        print(f"drc_window_cover: {folder}: {len(drawn)} windows, {new} not in an earlier draw")
    if len(covered) > args.total:
        sys.exit(f"drc_window_cover: {len(covered)} windows counted, more than the {args.total} of the level")
    print(f"drc_window_cover: {len(covered)} of {args.total} windows ({100.0 * len(covered) / args.total:.1f}%) in at least one draw")
    if args.def_path:
        if not args.lef_dir:
            sys.exit("drc_window_cover: --def needs --lef-dir")
        (x0, y0, x1, y1), boxes = macro_boxes(args.def_path, args.lef_dir)
        # The deck's windows split the die evenly into windows of about 10 um.
        columns, rows = math.ceil((x1 - x0) / 10), math.ceil((y1 - y0) / 10)
        if columns * rows != args.total:
            sys.exit(f"drc_window_cover: a grid of {columns} x {rows} windows is not the {args.total} given")
        width, height = (x1 - x0) / columns, (y1 - y0) / rows
        seen = set()
        for layers in places.values():
            # On each axis, the widest extent of a layer that the window clipped (less than one and a half
            # windows) spans the window and its margin, so its middle is the window's.
            xs = [(b[2] - b[0], (b[0] + b[2]) / 2) for b in layers if b[2] - b[0] < 1.5 * width]
            ys = [(b[3] - b[1], (b[1] + b[3]) / 2) for b in layers if b[3] - b[1] < 1.5 * height]
            if not xs or not ys:
                sys.exit("drc_window_cover: a window with no clipped layer on one axis")
            middle_x, middle_y = max(xs)[1], max(ys)[1]
            column, row = int((middle_x - x0) // width), int((middle_y - y0) // height)
            if (column, row) in seen or not (0 <= column < columns and 0 <= row < rows):
                sys.exit(f"drc_window_cover: a window at ({middle_x:.1f}, {middle_y:.1f}) falls on a cell of the "
                         "grid that another window took, or off it")
            seen.add((column, row))
        shares = []
        grid = {}
        for column in range(columns):
            for row in range(rows):
                if (column, row) in seen:
                    grid[column, row] = "#"
                    continue
                cell = (x0 + column * width, y0 + row * height, x0 + (column + 1) * width, y0 + (row + 1) * height)
                over = sum(max(0.0, min(cell[2], b[2]) - max(cell[0], b[0])) * max(0.0, min(cell[3], b[3]) - max(cell[1], b[1]))
                           for b in boxes)
                shares.append(over / (width * height))
                grid[column, row] = "m" if shares[-1] >= 0.5 else "."
        if args.fix:
            fix_cells = set()
            for x, y in fix_points(args.def_path, args.fix):
                fix_cells.add((min(columns - 1, int((x - x0) // width)), min(rows - 1, int((y - y0) // height))))
            missed = sorted(fix_cells - seen)
            print(f"drc_window_cover: fix: {len(fix_cells)} windows hold changed wires, "
                  f"{len(fix_cells) - len(missed)} drawn, {len(missed)} not drawn")
            for column, row in missed:
                print(f"drc_window_cover: fix: window ({column}, {row}) at x {x0 + column * width:.1f} to "
                      f"{x0 + (column + 1) * width:.1f} um, y {y0 + row * height:.1f} to {y0 + (row + 1) * height:.1f} um not drawn")
            for cell in fix_cells:
                if cell not in seen:
                    grid[cell] = "F"
        # The die's windows, north at the top: # drawn, m never drawn and at least half over macros, . never
        # drawn, F never drawn and holding a changed wire of the fix.
        for row in reversed(range(rows)):
            print("drc_window_cover: map " + "".join(grid[column, row] for column in range(columns)))
        print(f"drc_window_cover: of the {len(shares)} windows that no draw covered, "
              f"{sum(1 for share in shares if share >= 0.5)} lie at least half over macros and "
              f"{sum(1 for share in shares if share == 0)} over none")


if __name__ == "__main__":
    main()
