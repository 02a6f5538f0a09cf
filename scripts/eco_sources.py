#!/usr/bin/env python3
"""Patched copy of the RTL and benches for an ECO, with design files that point at the copy.

The copy is built afresh in a scratch folder, and only files whose content changed are written into
the folder that make reads, so that an unchanged file keeps its date and its products stay built."""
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

    final = pathlib.Path(args.out)
    out = final.with_name(final.name + ".new")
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

    prefix = str(final).rstrip("/") + "/"
    for source, target in (("designs/hqs_slice.json", out / "designs/hqs_slice.json"),
                           ("design.json", out / "design.json")):
        design = json.load(open(source))
        design["files"] = rewrite(design["files"], prefix)
        design["bench"]["files"] = rewrite(design["bench"]["files"], prefix)
        design["bench"]["plusargs"] += plusargs.get(design["top"], [])
        with open(target, "w") as handle:
            json.dump(design, handle, indent=1)
            handle.write("\n")

    # Into the folder that make reads: changed and new files, and no file that the copy no longer has.
    built = {path.relative_to(out) for path in out.rglob("*") if path.is_file()}
    if final.exists():
        for path in final.rglob("*"):
            if path.is_file() and path.relative_to(final) not in built:
                path.unlink()
    written = 0
    for relative in sorted(built):
        source, target = out / relative, final / relative
        if target.is_file() and target.read_bytes() == source.read_bytes():
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        written += 1
    shutil.rmtree(out)
    print(f"eco_sources: {written} of {len(built)} files written to {final}")


if __name__ == "__main__":
    main()
