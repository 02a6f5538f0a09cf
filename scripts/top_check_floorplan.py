#!/usr/bin/env python3
"""Hold a placed top to its floorplan: outline, slice slots and orientation, M7 bands, grid, pin edges and chains."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from top_floorplan import outline, read_lef  # noqa: E402
import spares  # noqa: E402

TOLERANCE = 0.002
ORIENT = {"R0": "N", "MX": "FS"}
EDGES = {"enq": "west", "gnt": "west", "core_": "west", "xoff": "east", "ahb_": "north", "scan_": "south"}
CHAINS = {32: "core_clk", 33: "ahb_clk"}


# DEF READER

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section(text, "COMPONENTS"), re.M):
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)

    pins = {}
    for block in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        name = block.split()[0]
        if "USE SIGNAL" not in block and "USE CLOCK" not in block and "USE RESET" not in block:
            continue
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        if layer and place:
            pins[name] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)

    blockages = [(layer, *(float(value) / units for value in box)) for layer, *box in re.findall(
        r"- LAYER (\S+) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section(text, "BLOCKAGES"))]

    vias = {name: layer for name, layer in re.findall(r"^\s*- (\S+) .*?\+ LAYERS \S+ \S+ (\S+)", section(text, "VIAS"), re.M)}
    supply = []
    for layer, width, x1, y1, rest in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \)([^\n]*)", section(text, "SPECIALNETS")):
        via = re.match(r"\s*(\S+)\s*$", rest)
        if via and via.group(1) in vias:
            supply.append(("via", vias[via.group(1)], float(x1) / units, float(x1) / units))
            continue
        end = re.match(r"\s*\( (\S+) (\S+) \)", rest)
        x2 = x1 if not end or end.group(1) == "*" else end.group(1)
        half = float(width) / units / 2 if layer in ("M7",) else 0.0
        supply.append(("wire", layer, min(float(x1), float(x2)) / units - half, max(float(x1), float(x2)) / units + half))

    nets = {}
    signal_m7 = []
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        connections = body.split("+ ROUTED")[0]
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                         for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        # signal wires on M7 and the cuts that reach M7 from below, by x
        for layer, rest in re.findall(r"(?:ROUTED|NEW) (M\d+) ([^\n]*)", body):
            points = re.findall(r"\( (\S+) \S+(?: \S+)? \)", rest)
            xs = [float(x) / units for x in points if x != "*"]
            if layer == "M7":
                signal_m7 += [(name, x) for x in xs]
            elif re.search(r"\)\s*VIA67", rest) and xs:
                signal_m7.append((name, xs[-1]))
    return die, components, pins, blockages, supply, nets, signal_m7


# CHECKS

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the placed top")
    parser.add_argument("--lef", required=True, help="the slice's abstract that the top was placed with")
    parser.add_argument("--config", default="flow/hqs_top/config.mk", help="the top's settings, for its spare islands")
    args = parser.parse_args()
    settings = dict(re.findall(r"^export (SPARE_\w+) = (.*)$", open(args.config).read(), re.M))

    plan = outline(*read_lef(args.lef))
    die, components, pins, blockages, supply, nets, signal_m7 = read_def(args.def_path)
    faults = []

    def need(condition, text):
        if not condition:
            faults.append(text)

    # outline
    need(abs(die[2] - plan["die"][0]) < TOLERANCE and abs(die[3] - plan["die"][1]) < TOLERANCE,
         f"die {die[2]:.3f} x {die[3]:.3f} um, plan {plan['die'][0]:.3f} x {plan['die'][1]:.3f}")

    # slices
    slices = {name: place for name, place in components.items() if place[0] == "hqs_slice"}
    need(sorted(slices) == [f"u_slice{k}" for k in range(8)], f"slices {sorted(slices)}, not u_slice0 to u_slice7")
    for k, (x, y, orient) in enumerate(plan["slots"]):
        place = slices.get(f"u_slice{k}")
        if place:
            need(abs(place[1] - x) < TOLERANCE and abs(place[2] - y) < TOLERANCE,
                 f"u_slice{k} at ({place[1]:.3f}, {place[2]:.3f}), slot ({x:.3f}, {y:.3f})")
            need(place[3] == ORIENT[orient], f"u_slice{k} in {place[3]}, not {ORIENT[orient]}, so its pins miss the spine")

    # M7 reservation
    bands = sorted((round(left, 3), round(right, 3)) for layer, left, bottom, right, top in blockages
                   if layer == "M7" and bottom <= TOLERANCE and top >= die[3] - TOLERANCE)
    need(len(bands) == 4 and all(abs(a[0] - b[0]) < TOLERANCE and abs(a[1] - b[1]) < TOLERANCE
                                 for a, b in zip(bands, plan["bands"])),
         f"full-height M7 blockages {bands}, plan {plan['bands']}")
    reserved = sum(right - left for left, right in bands)
    need(abs(reserved - die[2] / 3) < 0.01, f"M7 reservation {reserved:.3f} um, not a third of {die[2]:.3f} um")
    landed = [(kind, layer, low) for kind, layer, low, high in supply
              if (kind == "wire" and layer == "M7" or kind == "via" and layer in ("M7", "M8"))
              and any(low < right and high > left for left, right in plan["bands"])]
    need(not landed, f"{len(landed)} supply wires or vias on M7 inside a band, such as {landed[:1]}")
    crossing = [(net, round(x, 3)) for net, x in signal_m7 if any(left < x < right for left, right in plan["bands"])]
    need(not crossing, f"{len(crossing)} signal wires or cuts on M7 inside a band, such as {crossing[:1]}")

    # pins
    width, height = die[2], die[3]
    for name, (layer, x, y) in pins.items():
        gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(gaps, key=gaps.get)
        wanted = next((side for prefix, side in EDGES.items() if name.startswith(prefix)), None)
        need(wanted is not None, f"pin {name} belongs to no edge")
        need(wanted is None or edge == wanted, f"pin {name} on the {edge} edge, not the {wanted}")
        need(layer in ("M4", "M5", "M6", "M7"), f"pin {name} on {layer}, outside M4 to M7")
        if name.startswith("ahb_"):
            need(x <= plan["west"][2], f"pin {name} at x {x:.3f}, east of the west column")
    need(len(pins) == 616, f"{len(pins)} signal pins, not 616")

    # chains
    # A chain may pass buffers and inverters, clock inverters among them, between two flops or a flop and a port.
    output_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if pin in ("QN", "Y"):
                output_net[inst] = net

    def reached(net):
        found, seen, todo = [], set(), [net]
        while todo:
            net = todo.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, []):
                master = components.get(inst, ("",))[0]
                if pin == "SI" or inst == "PIN" and pin.startswith("scan_out"):
                    found.append(inst if pin == "SI" else pin)
                elif pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", master):
                    todo.append(output_net.get(inst))
        return found

    # Chains 32 and 33 start at their scan inputs, and a segment of the top's flops follows each slice chain
    # from the slice's scan output.
    flops = {name for name, place in components.items() if place[0].startswith("SDFH")}
    chained = set()
    lengths = {}
    starts = [(chain, ("PIN", f"scan_in[{chain}]")) for chain in CHAINS]
    starts += [(chain, (f"u_slice{chain // 4}", f"scan_out[{chain % 4}]")) for chain in range(32)]
    for chain, term in starts:
        start = next((net for net, terms in nets.items() if term in terms), None)
        ends = reached(start)
        length = 0
        while len(ends) == 1 and ends[0] in flops and ends[0] not in chained:
            chained.add(ends[0])
            length += 1
            ends = reached(output_net.get(ends[0]))
        lengths[chain] = length
        need((length > 0 or chain not in CHAINS) and ends == [f"scan_out[{chain}]"],
             f"chain {chain} runs through {length} flops of the top and ends at {ends[:3]}, not scan_out[{chain}]")
    need(flops == chained, f"{len(flops - chained)} scan flops on no chain of the top")

    # spare islands: the count of the settings, the plan's mix, and every standard cell within reach
    if "SPARE_ISLANDS" not in settings or "SPARE_LIMIT" not in settings:
        sys.exit(f"top_check_floorplan: {args.config} sets no SPARE_ISLANDS or SPARE_LIMIT")
    spare_args = argparse.Namespace(islands=int(settings["SPARE_ISLANDS"]), reach=float(settings["SPARE_LIMIT"]),
                                    island_size=20.0, blocks=["hqs_slice"])
    faults += spares.check(spare_args, [(name, place[0], place[1], place[2]) for name, place in components.items()])

    for fault in faults:
        print(f"top_check_floorplan: {fault}")
    print(f"top_check_floorplan: {len(faults)} faults; die {width:.3f} x {height:.3f} um, "
          f"{len(pins)} pins, {len(flops)} scan flops, {lengths.get(32, 0)} and {lengths.get(33, 0)} in chains 32 and 33, "
          f"{min(lengths.get(chain, 0) for chain in range(32))} to {max(lengths.get(chain, 0) for chain in range(32))} after each slice chain")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
