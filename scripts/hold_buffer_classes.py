#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys

MODES = ("func", "shift")

# CLASSES
CLASSES = (
    ("scan_top_links", "scan link between two top flops"),
    ("scan_slice_out", "scan link from a slice scan_out to a top flop"),
    ("scan_slice_in", "scan link into a slice scan_in"),
    ("scan_ports", "scan link from a scan_in port or to a scan_out port"),
    ("scan_enable", "scan_en to a scan or clock gate enable"),
    ("func_top", "functional path between top flops or into a clock gate"),
    ("func_slice_out", "functional path from a slice output"),
    ("func_slice_in", "functional path into a slice input"),
    ("func_port_in", "functional path from an input port"),
    ("func_port_out", "functional path to an output port"),
)


def number(text):
    return None if text in ("", "-") else float(text)


def classify(path):
    start_kind, start_pin = path["start_kind"].split("/", 1)
    end_kind, end_pin = path["end_kind"].split("/", 1)
    scan_start = start_pin.startswith("scan_out") if start_kind == "slice" else start_pin.startswith("scan_in")
    if start_kind == "port" and start_pin == "scan_en":
        return "scan_enable"
    if end_kind == "flop" and end_pin == "SI":
        if start_kind == "flop":
            return "scan_top_links"
        if start_kind == "slice" and scan_start:
            return "scan_slice_out"
        if start_kind == "port" and scan_start:
            return "scan_ports"
        return None
    if end_kind == "slice" and end_pin.startswith("scan_in"):
        return "scan_slice_in"
    if end_kind == "port" and end_pin.startswith("scan_out"):
        return "scan_ports"
    if end_kind in ("flop", "gate") and end_pin == "SE":
        return None
    if end_kind == "slice":
        return "func_slice_in"
    if start_kind == "slice" and not scan_start:
        return "func_slice_out"
    if start_kind == "port" and not scan_start:
        return "func_port_in" if end_kind in ("flop", "gate") else None
    if end_kind == "port":
        return "func_port_out"
    if start_kind == "flop" and end_kind in ("flop", "gate") and end_pin in ("D", "ENA"):
        return "func_top"
    return None


def read_buffers(table):
    buffers = []
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            paths = {}
            for mode in MODES:
                path = {key[len(mode) + 1:]: value for key, value in row.items() if key.startswith(mode + "_")}
                if number(path.get("slack", "-")) is None:
                    continue
                for key in ("slack", "added", "launch", "capture", "crpr", "distance"):
                    path[key] = number(path[key])
                path["count"] = int(path["count"])
                path["without"] = path["slack"] - path["added"]
                path["skew"] = None
                if path["launch"] is not None and path["capture"] is not None:
                    path["skew"] = path["capture"] + path["crpr"] - path["launch"]
                paths[mode] = path
            buffers.append({"name": row["buffer"], "paths": paths})
    return buffers


def span(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return f"{min(values):.1f}..{max(values):.1f} median {statistics.median(values):.1f} ps"


def example(key, path):
    skew = "-" if path["skew"] is None else f"{path['skew']:.1f}"
    return (f"HOLD_EXAMPLE {key} {path['start']} -> {path['end']} buffers {path['count']} "
            f"added {path['added']:.1f} slack {path['slack']:.1f} without {path['without']:.1f} skew {skew} ps "
            f"apart {path['distance']:.1f} um gates {path['start_gate']} | {path['end_gate']}")


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of the routed top by the paths that they fix.")
    parser.add_argument("--table", required=True, help="one row a hold buffer, as the router's script writes it")
    parser.add_argument("--margin", type=float, default=15.0, help="hold margin of the layout's repair, ps")
    arguments = parser.parse_args()

    # PLACE EACH BUFFER
    # A buffer takes the class of its worst path in the mode where that path would hold least once the
    # hold buffers on it are taken away.
    members = {key: [] for key, label in CLASSES}
    unplaced = []
    for buffer in read_buffers(arguments.table):
        if not buffer["paths"]:
            unplaced.append(f"{buffer['name']} (no hold path in either mode)")
            continue
        mode = min(buffer["paths"], key=lambda name: (buffer["paths"][name]["without"], MODES.index(name)))
        path = buffer["paths"][mode]
        key = classify(path)
        if key is None:
            unplaced.append(f"{buffer['name']} ({path['start_kind']} to {path['end_kind']})")
            continue
        buffer["path"] = path
        buffer["needed"] = [name for name in MODES if name in buffer["paths"]
                            and buffer["paths"][name]["without"] < arguments.margin]
        buffer["below"] = path["without"] < 0
        members[key].append(buffer)

    if unplaced:
        for line in unplaced[:20]:
            print(f"HOLD_UNPLACED {line}")
        print(f"hold buffer classes: FAIL {len(unplaced)} hold buffers fit no class")
        return 1

    # COUNTS
    # A buffer is needed in a mode when its path there would hold by less than the margin without the
    # hold buffers on it. Clock gates and clock buffers apart are counted between two top flops.
    total = {"buffers": 0, "endpoints": set(), "below": 0}
    for key, label in CLASSES:
        group = members[key]
        if not group:
            continue
        paths = [buffer["path"] for buffer in group]
        endpoints = {path["end"] for path in paths}
        need = {"both": 0, "func": 0, "shift": 0, "none": 0}
        for buffer in group:
            needed = buffer["needed"]
            need["both" if len(needed) == 2 else needed[0] if needed else "none"] += 1
        flops = [path for path in paths if path["start_kind"].startswith("flop/") and path["end_kind"].startswith("flop/")]
        gates = sum(1 for path in flops if path["start_gate"] != path["end_gate"])
        leaves = sum(1 for path in flops if path["start_leaf"] != path["end_leaf"])
        slices = sum(1 for path in paths if "slice" in (path["start_gate"], path["end_gate"]))
        below = sum(1 for buffer in group if buffer["below"])
        print(f"HOLD_CLASS {key} buffers {len(group)} endpoints {len(endpoints)} "
              f"need both {need['both']} func {need['func']} shift {need['shift']} none {need['none']} "
              f"below_zero {below} gates_apart {gates} leaves_apart {leaves} slice_end {slices} "
              f"skew {span(path['skew'] for path in paths)} without {span(path['without'] for path in paths)}: {label}")
        total["buffers"] += len(group)
        total["endpoints"] |= endpoints
        total["below"] += below
    print(f"HOLD_TOTAL buffers {total['buffers']} endpoints {len(total['endpoints'])} "
          f"below_zero {total['below']} margin {arguments.margin:g} ps")

    # SCAN LINKS BY CHAIN
    for key in ("scan_top_links", "scan_slice_out"):
        counts = {}
        for buffer in members[key]:
            chain = buffer["path"]["end_chain"]
            name = "slice chains" if chain.isdigit() and int(chain) < 32 else f"chain {chain}"
            counts[name] = counts.get(name, 0) + 1
        if counts:
            print(f"HOLD_CHAINS {key} " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))

    # EXAMPLES
    # The endpoint at the median of the added delay, the one that would miss hold by most without its
    # buffers, and the one with the most buffers.
    for key, label in CLASSES:
        by_end = {}
        for buffer in members[key]:
            by_end.setdefault(buffer["path"]["end"], []).append(buffer)
        if not by_end:
            continue
        ends = sorted(by_end.values(), key=lambda group: group[0]["path"]["added"])
        chosen = [ends[len(ends) // 2],
                  min(ends, key=lambda group: group[0]["path"]["without"]),
                  max(ends, key=lambda group: group[0]["path"]["count"])]
        shown = []
        for group in chosen:
            if group[0]["path"]["end"] in shown:
                continue
            shown.append(group[0]["path"]["end"])
            print(example(key, group[0]["path"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
