#!/usr/bin/env python3
"""Hold hand-off SDC files to standing alone: no source, no environment variable, no path into the repository or /opt."""

import argparse
import os
import re
import sys

SOURCE = re.compile(r"(?:^|[;\[{])\s*source\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--repository", required=True, help="root of the checkout that wrote them")
    args = parser.parse_args()

    # The repository by its own path and through its build link, and each of its top folders as a relative path.
    roots = {os.path.abspath(args.repository), os.path.realpath(args.repository), "/opt/"}
    build = os.path.join(args.repository, "build")
    if os.path.exists(build):
        roots.add(os.path.realpath(build))
    folders = sorted(name for name in os.listdir(args.repository)
                     if os.path.isdir(os.path.join(args.repository, name)) and not name.startswith("."))
    relative = re.compile(r"(?<![\w/.$-])(?:\./|\.\./)*(?:" + "|".join(map(re.escape, folders)) + r")/")

    faults = []
    for path in args.sdc:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            faults.append(f"{path}: cannot be read ({error.strerror})")
            continue
        clocks = 0
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            clocks += text.startswith("create_clock")
            where = f"{path}:{number}"
            if SOURCE.search(text):
                faults.append(f"{where}: sources a file: {text[:80]}")
            if "env(" in text:
                faults.append(f"{where}: reads an environment variable: {text[:80]}")
            for root in roots:
                if root in text:
                    faults.append(f"{where}: names a path in {root}: {text[:80]}")
            if relative.search(text):
                faults.append(f"{where}: names a path in the repository: {text[:80]}")
        if clocks == 0:
            faults.append(f"{path}: creates no clock")

    for fault in faults:
        print(f"check_handoff_sdc: {fault}")
    print(f"check_handoff_sdc: {len(faults)} faults in {len(args.sdc)} files")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
