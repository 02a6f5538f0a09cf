#!/usr/bin/env python3
"""Compares two sets of hand-off views, each a folder with the manifest that make handoff wrote.

Every view named in either manifest must be in both, and each file must still have the checksum that
its manifest gives. A view with the same checksum stays as delivered; any other is to be taken again,
with a line on what changed in it: for an abstract its outline, pins and obstructions, for a timing
model its pins and its tables, for a netlist its ports, for constraints their commands."""

import argparse
import hashlib
import os
import re
import sys
from collections import Counter


class Fault(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(folder):
    path = os.path.join(folder, "manifest.txt")
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    rows = {}
    header = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == ["path", "bytes", "sha256", "commit"]:
            header = True
            continue
        if not header or len(fields) != 4 or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            raise Fault(f"{path}:{number}: unreadable line: {line}")
        rows[fields[0]] = fields[2]
    if not rows:
        raise Fault(f"{path} names no view")
    for name, digest in rows.items():
        view = os.path.join(folder, name)
        if not os.path.isfile(view):
            raise Fault(f"{view} is named in the manifest but missing")
        if sha256(view) != digest:
            raise Fault(f"{view} differs from its manifest's checksum")
    return rows


def lef_parts(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        raise Fault(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = re.sub(r"\s+", " ", match.group(2)).strip()
    if not pins:
        raise Fault(f"{path} has no PIN")
    obstructions = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    return size.groups(), pins, re.sub(r"\s+", " ", obstructions.group(1)).strip() if obstructions else ""


def lib_parts(path):
    text = open(path).read()
    pins = dict(re.findall(r"\b(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text))
    if not pins:
        raise Fault(f"{path} has no pin with a direction")
    tables = re.findall(r"values\s*\(([^;]*)\)", text)
    return pins, tables


def verilog_ports(path, module):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise Fault(f"{path} has no module {module}")
    return sorted(re.sub(r"\s+", "", port) for port in match.group(1).split(","))


def sdc_commands(path):
    return [line.strip() for line in open(path) if line.strip() and not line.lstrip().startswith("#")]


def difference(name, before, after):
    """A line on what changed in a view whose checksum changed."""
    if name.endswith(".lef"):
        size_a, pins_a, obs_a = lef_parts(before)
        size_b, pins_b, obs_b = lef_parts(after)
        moved = sorted(pin for pin in set(pins_a) & set(pins_b) if pins_a[pin] != pins_b[pin])
        parts = ["outline " + ("same" if size_a == size_b else f"{'x'.join(size_a)} to {'x'.join(size_b)}"),
                 f"pins {'same' if pins_a == pins_b else 'changed'} ({len(pins_b)}; "
                 f"{len(set(pins_b) - set(pins_a))} added, {len(set(pins_a) - set(pins_b))} gone, {len(moved)} redrawn)",
                 "obstructions " + ("same" if obs_a == obs_b else "changed")]
        return "; ".join(parts)
    if name.endswith(".lib"):
        pins_a, tables_a = lib_parts(before)
        pins_b, tables_b = lib_parts(after)
        changed = sum(1 for a, b in zip(tables_a, tables_b) if a != b) + abs(len(tables_a) - len(tables_b))
        return (f"pins {'same' if pins_a == pins_b else 'changed'} ({len(pins_b)}); "
                f"{changed} of {max(len(tables_a), len(tables_b))} tables changed")
    if name.endswith(".sdc"):
        a, b = sdc_commands(before), sdc_commands(after)
        if a == b:
            return "commands same, comments changed"
        changed = sum((Counter(b) - Counter(a)).values())
        # A port budget that counts from another reference register, with the same values.
        strip = lambda lines: [re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin REF", line) for line in lines]
        values = sum((Counter(strip(b)) - Counter(strip(a))).values())
        return (f"{changed} of {len(b)} commands new or changed, {changed - values} of them only in the "
                f"reference register that a port budget counts from")
    if name.endswith(".v"):
        module = os.path.basename(name).split(".")[0]
        same = verilog_ports(before, module) == verilog_ports(after, module)
        return f"ports {'same' if same else 'changed'}; cells and nets changed"
    return "content changed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the delivered views")
    parser.add_argument("--after", required=True, help="the new views")
    parser.add_argument("--out", help="the table to write")
    parser.add_argument("--new-views", action="store_true", help="views only in the new set are listed as new")
    args = parser.parse_args()
    try:
        before = read_manifest(args.before)
        after = read_manifest(args.after)
        faults = [f"{name} is only in {args.before}" for name in sorted(set(before) - set(after))]
        added = sorted(set(after) - set(before))
        if not args.new_views:
            faults += [f"{name} is only in {args.after}" for name in added]
        if faults:
            raise Fault("; ".join(faults))
        rows = []
        for name in sorted(before):
            if before[name] == after[name]:
                rows.append((name, "as delivered", "same checksum"))
            else:
                rows.append((name, "take again", difference(name, os.path.join(args.before, name),
                                                             os.path.join(args.after, name))))
        if args.new_views:
            rows += [(name, "new", "no view of this kind was delivered") for name in added]
    except (Fault, OSError, UnicodeDecodeError) as error:
        print(f"compare_views: FAIL: {error}")
        return 1
    lines = [f"{name}\t{verdict}\t{what}" for name, verdict, what in rows]
    retake = sum(1 for row in rows if row[1] == "take again")
    new = sum(1 for row in rows if row[1] == "new")
    lines.append(f"compare_views: {retake} of {len(rows)} views to take again, {new} new, "
                 f"{len(rows) - retake - new} as delivered")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as sink:
            sink.write("# Generated by scripts/compare_views.py: the delivered views against the new ones.\n" + text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
