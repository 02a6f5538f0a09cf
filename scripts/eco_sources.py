#!/usr/bin/env python3
"""Patched copy of the RTL and benches for an ECO, with design files that point at the copy."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def rewrite(paths, prefix):
    return [prefix + path if path.startswith(("rtl/", "tb/")) else path for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="folder of the ECO's patches")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    (out / "designs").mkdir(parents=True)
    shutil.copytree("rtl", out / "rtl")
    shutil.copytree("tb", out / "tb")

    patches = sorted(pathlib.Path(args.eco).glob("*.patch"))
    if not patches:
        sys.exit(f"no patch in {args.eco}")
    for patch in patches:
        subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out),
                        "-i", str(patch.resolve())], check=True)
    stray = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
    if stray:
        sys.exit(f"patch left {stray[0]}")

    # The ECO's bench cases join the released ones.
    plusargs_file = pathlib.Path(args.eco) / "plusargs.json"
    plusargs = json.load(open(plusargs_file)) if plusargs_file.exists() else {}

    prefix = str(out).rstrip("/") + "/"
    for source, target in (("designs/hqs_slice.json", out / "designs/hqs_slice.json"),
                           ("design.json", out / "design.json")):
        design = json.load(open(source))
        design["files"] = rewrite(design["files"], prefix)
        design["bench"]["files"] = rewrite(design["bench"]["files"], prefix)
        design["bench"]["plusargs"] += plusargs.get(design["top"], [])
        with open(target, "w") as handle:
            json.dump(design, handle, indent=1)
            handle.write("\n")


if __name__ == "__main__":
    main()
