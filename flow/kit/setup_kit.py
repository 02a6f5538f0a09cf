#!/usr/bin/env python3
import argparse
import gzip
import os
import shutil
import sys

WITHDRAWN = "fakeram_256x64"


def mentions(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return WITHDRAWN.encode() in handle.read()


def main():
    parser = argparse.ArgumentParser(description="Run-time copy of the ASAP7 platform without fakeram_256x64")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--dest", required=True)
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.source, "config.mk")):
        sys.exit(f"setup_kit: no platform at {args.source}")

    # COPY WITHOUT THE MACRO'S VIEWS
    if os.path.exists(args.dest):
        shutil.rmtree(args.dest)
    dropped = []

    def skip(folder, names):
        gone = [name for name in names if name.startswith(WITHDRAWN + ".")]
        dropped.extend(os.path.join(folder, name) for name in gone)
        return gone

    shutil.copytree(args.source, args.dest, ignore=skip, symlinks=False)

    # TEXT THAT STILL NAMES IT
    edited = []
    for folder, _, names in os.walk(args.dest):
        for name in names:
            path = os.path.join(folder, name)
            if path.endswith(".gz") or not mentions(path):
                continue
            with open(path, encoding="utf-8", errors="surrogateescape") as handle:
                lines = handle.readlines()
            kept = [line for line in lines if WITHDRAWN not in line]
            with open(path, "w", encoding="utf-8", errors="surrogateescape") as handle:
                handle.writelines(kept)
            edited.append(path)

    # NOTHING LEFT
    left = [os.path.join(folder, name) for folder, _, names in os.walk(args.dest)
            for name in names if mentions(os.path.join(folder, name))]
    if left or not dropped:
        sys.exit("setup_kit: %s still present in %s" % (WITHDRAWN, ", ".join(left) or "the source, views not found"))

    for path in dropped:
        print(f"setup_kit: dropped {os.path.relpath(path, args.source)}")
    for path in edited:
        print(f"setup_kit: removed the lines naming {WITHDRAWN} from {os.path.relpath(path, args.dest)}")
    print(f"setup_kit: platform copied to {args.dest}")


if __name__ == "__main__":
    main()
