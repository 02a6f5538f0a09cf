#!/usr/bin/env python3
"""Keep-out of the slice's supply pins under the top's M7 band, from the top's own outline formula."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from top_floorplan import outline  # noqa: E402


def band_width(width, height):
    left, right = outline(width, height)["bands"][0]
    return right - left


def keepout(width, height, margin):
    return round(band_width(width, height) + 2 * margin, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, required=True, help="slice width, um")
    parser.add_argument("--height", type=float, required=True, help="slice height, um")
    parser.add_argument("--margin", type=float, required=True, help="extra clearance on each side of the band, um")
    args = parser.parse_args()
    print(f"{keepout(args.width, args.height, args.margin):.3f}")


if __name__ == "__main__":
    main()
