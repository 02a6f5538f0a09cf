#!/usr/bin/env python3
"""A copy of a routed DEF that keeps every component and only the nets whose wires a metal fix changed,
so that a picture of it shows the fix's wires alone."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes", required=True, help="the ECO stage's changes.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names, section = set(), None
    for line in open(args.changes):
        if not line.startswith(" "):
            section = line.split()[0] if line.split() else None
        elif section == "wires_changed":
            names.add(line.strip())
    if not names:
        sys.exit(f"fix_def: {args.changes} lists no changed wire")

    text = open(args.def_path).read()
    special = re.search(r"\nSPECIALNETS \d+ ;.*?END SPECIALNETS\n", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)END NETS\n", text, re.S)
    if not nets:
        sys.exit(f"fix_def: {args.def_path} has no NETS section")
    kept = []
    for match in re.finditer(r"\n(\s*- (\S+).*?;)", nets.group(1), re.S):
        if match.group(2).replace("\\", "") in names:
            kept.append(match.group(1))
    if len(kept) != len(names):
        sys.exit(f"fix_def: {len(names)} changed nets listed, {len(kept)} found in {args.def_path}")
    body = f"\nNETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"
    out = text[:nets.start()] + body + text[nets.end():]
    if special:
        out = out.replace(special.group(0), "\n")
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"fix_def: {len(kept)} nets kept in {args.out}")


if __name__ == "__main__":
    main()
