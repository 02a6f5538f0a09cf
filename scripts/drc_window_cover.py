#!/usr/bin/env python3
"""Count the DRC windows that one or more draws of sign-off's deck covered, from the clipped window GDS files."""

import argparse
import glob
import os
import sys

import klayout.db as kdb


def windows(folder):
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
    if len(found) != len(paths):
        sys.exit(f"drc_window_cover: {len(paths)} files in {folder} give {len(found)} distinct windows")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--total", type=int, required=True, help="the level's windows, as sign-off's note gives them")
    parser.add_argument("draws", nargs="+", help="sign-off output folders, one for each draw")
    args = parser.parse_args()
    covered = set()
    for folder in args.draws:
        drawn = windows(folder)
        new = len(drawn - covered)
        covered |= drawn
        print(f"drc_window_cover: {folder}: {len(drawn)} windows, {new} not in an earlier draw")
    if len(covered) > args.total:
        sys.exit(f"drc_window_cover: {len(covered)} windows counted, more than the {args.total} of the level")
    print(f"drc_window_cover: {len(covered)} of {args.total} windows ({100.0 * len(covered) / args.total:.1f}%) in at least one draw")


if __name__ == "__main__":
    main()
