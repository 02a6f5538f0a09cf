#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from slice_band import keepout  # noqa: E402
import spares  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SUPPLY = ("VDD", "VSS")


# READERS

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False, "spacer": False}
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif name and words[:3] == ["CLASS", "CORE", "SPACER"]:
                    masters[name]["spacer"] = True
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                    masters[name]["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in masters[name]["pins"]:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set(), "wire_layers": set()}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = [value / design["units"] for value in die]

    def section(name):
        match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status, "x": int(x) / design["units"],
                                          "y": int(y) / design["units"], "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", statement):
            design["components"][statement.split()[1]] = {"master": statement.split()[2], "status": "UNPLACED"}

    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1)
        ports = []
        for port in re.split(r"\+\s+PORT", statement):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layer and place:
                x1, y1, x2, y2 = (int(value) / design["units"] for value in layer.groups()[1:])
                px, py = (int(value) / design["units"] for value in place.groups())
                ports.append({"layer": layer.group(1), "box": (px + x1, py + y1, px + x2, py + y2)})
        design["pins"][name] = {"net": match.group(2), "ports": ports,
                                "supply": bool(re.search(r"USE\s+(POWER|GROUND)", statement))}

    for statement in section("BLOCKAGES").split(";"):
        match = re.search(r"PLACEMENT.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        # the end caps of the rows may stand in a soft blockage
        if match and "SOFT" not in statement:
            design["blockages"].append(tuple(int(value) / design["units"] for value in match.groups()))

    design["special_layers"] = set(re.findall(r"\b(M\d|Pad)\b", section("SPECIALNETS")))
    design["straps"] = []
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)",
            section("SPECIALNETS")):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2, half = (int(value) / design["units"] for value in (x1, y1, x2, y2, int(width) / 2))
        if x1 == x2:
            design["straps"].append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    nets = section("NETS")
    for statement in nets.split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        head = statement.split("+")[0]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)", statement))
    return design


# GEOMETRY

def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(point, size, orient):
    x, y = point
    width, height = size
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x)}[orient]


def pin_edge(component, masters):
    # outward normal of the edge that holds every signal pin, as placed
    master = masters[component["master"]]
    width, height = master["size"]
    orient = component["orient"]
    if orient not in ("N", "S", "FN", "FS", "W", "E"):
        return None
    placed_width, placed_height = (height, width) if orient in ("W", "E") else (width, height)
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            corners = [transform(point, (width, height), orient) for point in ((x1, y1), (x2, y2))]
            xs = [point[0] for point in corners]
            ys = [point[1] for point in corners]
            if min(xs) <= 0.001:
                sides.add((-1, 0))
            elif max(xs) >= placed_width - 0.001:
                sides.add((1, 0))
            elif min(ys) <= 0.001:
                sides.add((0, -1))
            elif max(ys) >= placed_height - 0.001:
                sides.add((0, 1))
            else:
                sides.add(None)
    return sides.pop() if len(sides) == 1 else None


def overlaps(first, second, margin=0.001):
    return (min(first[2], second[2]) > max(first[0], second[0]) + margin
            and min(first[3], second[3]) > max(first[1], second[1]) + margin)


# CHECKS

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed slice")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="a routed layout: fill and decap cells (LEF class CORE SPACER) are left out of utilization")
    args = parser.parse_args()

    for path in (args.def_path, args.config, args.lef_dir):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: {path} not found")
    settings = read_settings(args.config)
    masters = read_lef(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    design = read_def(args.def_path)
    faults = []
    results = []

    def need(name):
        if name not in settings:
            sys.exit(f"check_floorplan: {args.config} sets no {name}")
        return settings[name]

    missing = sorted({part["master"] for part in design["components"].values()} - set(masters))
    if missing:
        sys.exit(f"check_floorplan: no LEF for {', '.join(missing)}")
    unplaced = [name for name, part in design["components"].items() if part["status"] == "UNPLACED"]
    if unplaced:
        faults.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
        for name in unplaced:
            del design["components"][name]

    die = design["die"]
    core = [float(value) for value in need("CORE_AREA").split()]
    macros = {name: part for name, part in design["components"].items() if masters[part["master"]]["block"]}
    cells = {name: part for name, part in design["components"].items() if not masters[part["master"]]["block"]}
    spacers = {name for name, part in cells.items() if masters[part["master"]]["spacer"]}
    if args.routed:
        if not spacers:
            faults.append("a routed layout with no fill or decap cell")
        cells = {name: part for name, part in cells.items() if name not in spacers}
    elif spacers:
        faults.append(f"{len(spacers)} fill or decap cells in a placed layout; a routed one needs --routed")

    # Utilization
    macro_area = sum(math.prod(masters[part["master"]]["size"]) for part in macros.values())
    cell_area = sum(math.prod(masters[part["master"]]["size"]) for part in cells.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (macro_area + cell_area) / core_area
    target = float(need("SLICE_UTILIZATION"))
    low, high = (float(value) for value in need("SLICE_UTILIZATION_BAND").split())
    results.append(f"utilization {utilization:.1f}% ({cell_area:.0f} um2 cells and taps, {macro_area:.0f} um2 macros, "
                   f"{core_area:.0f} um2 core), target {target:g}%")
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.1f}% outside {low:g} to {high:g}%")

    # Macros: count, orientation and pin channels
    if len(macros) != int(need("SLICE_MACRO_COUNT")):
        faults.append(f"{len(macros)} macros, expected {need('SLICE_MACRO_COUNT')}")
    boxes = {name: placed_box(part, masters) for name, part in macros.items()}
    channel = float(need("QUEUE_CHANNEL_MIN"))
    front_min = float(need("PIN_FRONT_MIN"))
    strap_layer = need("STRAP_LAYER")
    clearance = float(need("STRAP_PIN_CLEARANCE"))
    for name, part in sorted(macros.items()):
        box = boxes[name]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"{name} outside the core")
        normal = pin_edge(part, masters)
        if normal is None:
            faults.append(f"{name} in {part['orient']} has no single pin edge")
            continue
        # the pin edge faces open core, not the die's edge
        front = {(1, 0): core[2] - box[2], (-1, 0): box[0] - core[0], (0, 1): core[3] - box[3], (0, -1): box[1] - core[1]}[normal]
        results.append(f"macro {name} {part['master']} {part['orient']} pins face {normal}, {front:.1f} um of core in front")
        if front < front_min:
            faults.append(f"{name} turns its pins to the edge of the core ({part['orient']}, {front:.1f} um)")
        # the space in front of the pin edge, up to the next macro
        for other, other_box in boxes.items():
            if other == name:
                continue
            if normal[0]:
                beside = min(box[3], other_box[3]) > max(box[1], other_box[1])
                gap = (other_box[0] - box[2]) if normal[0] > 0 else (box[0] - other_box[2])
            else:
                beside = min(box[2], other_box[2]) > max(box[0], other_box[0])
                gap = (other_box[1] - box[3]) if normal[1] > 0 else (box[1] - other_box[3])
            if beside and 0 <= gap < channel:
                faults.append(f"{name} has {gap:.2f} um in front of its pins before {other}, under {channel:g}")
        # a strap over the pin edge lands its via on the SRAM's supply bar beside the pins
        if normal[0]:
            edge = box[2] if normal[0] > 0 else box[0]
            zone = (edge - clearance, edge) if normal[0] > 0 else (edge, edge + clearance)
            for layer, x1, y1, x2, y2 in design["straps"]:
                if layer == strap_layer and min(x2, zone[1]) > max(x1, zone[0]) and min(y2, box[3]) > max(y1, box[1]):
                    faults.append(f"{strap_layer} strap at x {x1:.3f} to {x2:.3f} within {clearance:g} um of the pin edge of {name}")
        for other, other_box in boxes.items():
            if other > name and overlaps(box, other_box):
                faults.append(f"{name} overlaps {other}")

    # Keep-outs: halos, blockages and the reserved band over the supply pins
    halo_x, halo_y = (float(value) for value in need("MACRO_HALO").split())
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
    keepouts += design["blockages"]
    if len(design["blockages"]) < int(need("SLICE_BLOCKAGES")):
        faults.append(f"{len(design['blockages'])} placement blockages, expected {need('SLICE_BLOCKAGES')}")
    intruders = [name for name, part in cells.items()
                 if any(overlaps(placed_box(part, masters), keepout) for keepout in keepouts)]
    if intruders:
        faults.append(f"{len(intruders)} cells inside macro halos or blockages, such as {intruders[0]}")
    band = keepout(die[2] - die[0], die[3] - die[1], float(need("SUPPLY_PIN_MARGIN")))
    band_box = ((die[2] - band) / 2, (die[2] + band) / 2)
    supply_layer = need("SUPPLY_PIN_LAYER")
    supply_shapes = 0
    wrong_layer = []
    in_band = []
    for name, pin in design["pins"].items():
        if not pin["supply"]:
            continue
        for port in pin["ports"]:
            supply_shapes += 1
            if port["layer"] != supply_layer:
                wrong_layer.append(f"{name} on {port['layer']}")
            if min(port["box"][2], band_box[1]) > max(port["box"][0], band_box[0]) + 0.001:
                in_band.append(f"{name} at x {port['box'][0]:.2f}")
    results.append(f"{supply_shapes} supply pin shapes on {supply_layer}, band and margin from x {band_box[0]:.3f} to {band_box[1]:.3f}")
    if wrong_layer:
        faults.append(f"{len(wrong_layer)} supply pin shapes off {supply_layer}, such as {wrong_layer[0]}")
    if in_band:
        faults.append(f"{len(in_band)} supply pin shapes in the reserved band, such as {in_band[0]}")
    if not supply_shapes:
        faults.append("no supply pins")

    # Pin sides
    span = [float(value) for value in need("SIGNAL_PIN_SPAN").split()]
    clock_x = float(need("CLOCK_PIN_X"))
    top_layer = need("MAX_ROUTING_LAYER")
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if not pin["ports"]:
            faults.append(f"pin {name} is not placed")
            continue
        for port in pin["ports"]:
            x1, y1, x2, y2 = port["box"]
            if y1 > die[1] + 0.001:
                faults.append(f"pin {name} is not on the south edge")
            if LAYERS.index(port["layer"]) > LAYERS.index(top_layer):
                faults.append(f"pin {name} on {port['layer']}, above {top_layer}")
            if name == "core_clk":
                if abs((x1 + x2) / 2 - clock_x) > 0.05:
                    faults.append(f"core_clk at x {(x1 + x2) / 2:.3f}, not {clock_x}")
            elif not span[0] <= (x1 + x2) / 2 <= span[1]:
                faults.append(f"pin {name} at x {(x1 + x2) / 2:.2f} outside {span[0]:g} to {span[1]:g}")

    # Routing layers
    if top_layer != "M6" or settings.get("MIN_ROUTING_LAYER") != "M2":
        faults.append(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {top_layer}, not M2 to M6")
    above = sorted(layer for layer in design["special_layers"] | design["wire_layers"]
                   if LAYERS.index(layer) > LAYERS.index(top_layer))
    if above:
        faults.append(f"wires on {', '.join(above)}, above {top_layer}")

    # Scan chains, traced back from every scan input through buffers
    driver = {}
    net_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if pin in design["pins"] and not design["pins"][pin]["supply"] and not pin.startswith("scan_out"):
                    driver[net] = (instance, pin)
            elif masters[design["components"][instance]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (instance, pin)

    # buffers and inverters, which repair puts anywhere, are passed through by their one input
    def single_input(master):
        pins = [(name, pin["direction"]) for name, pin in masters[master]["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
        inputs = [name for name, direction in pins if direction == "INPUT"]
        return inputs[0] if len(inputs) == 1 and len(pins) == 2 else None

    def trace(instance, pin):
        for _ in range(64):
            net = net_of.get((instance, pin))
            if net not in driver:
                return None
            instance, pin = driver[net]
            through = None if instance == "PIN" else single_input(design["components"][instance]["master"])
            if through is None:
                return (instance, pin)
            pin = through
        return None

    flops = sorted(name for name, part in cells.items() if part["master"].startswith("SDF"))
    plain = sorted(name for name, part in cells.items() if re.match(r"(DFF|DHL|DLL)", part["master"]))
    if plain:
        faults.append(f"{len(plain)} registers without scan, such as {plain[0]}")
    following = {}
    for flop in flops:
        start = trace(flop, "SI")
        if start is None or not (start[0] == "PIN" and start[1].startswith("scan_in") or start[1] == "QN"):
            faults.append(f"{flop}/SI is driven by {start}, not by a scan chain")
        elif start in following:
            faults.append(f"{start[0]} feeds two scan inputs")
        else:
            following[start] = flop
        if trace(flop, "SE") != ("PIN", "scan_en"):
            faults.append(f"{flop}/SE is not driven from scan_en")
    chains = int(need("SCAN_CHAINS"))
    lengths = []
    for chain in range(chains):
        here = ("PIN", f"scan_in[{chain}]")
        length = 0
        while here in following and length <= len(flops):
            here = (following[here], "QN")
            length += 1
        end = trace("PIN", f"scan_out[{chain}]")
        if end != here:
            faults.append(f"chain {chain} ends at {here[0]}, but scan_out[{chain}] is driven from {end}")
        lengths.append(length)
    results.append(f"{chains} scan chains of {', '.join(map(str, lengths))} flops, {len(flops)} scan flops in all")
    if sum(lengths) != len(flops):
        faults.append(f"the chains hold {sum(lengths)} of {len(flops)} scan flops")
    if lengths and max(lengths) - min(lengths) > max(2, len(flops) // 100):
        faults.append(f"chains unbalanced: {lengths}")

    # Spare islands: the plan's count and mix, and every standard cell within reach of one
    spare_args = argparse.Namespace(islands=int(need("SPARE_ISLANDS")), reach=float(need("SPARE_LIMIT")),
                                    island_size=20.0, blocks=[m for m, master in masters.items() if master["block"]])
    spare_parts = [(name.replace("\\", ""), part["master"], part["x"], part["y"])
                   for name, part in design["components"].items()]
    faults += spares.check(spare_args, spare_parts)

    for line in results:
        print(f"check_floorplan: {line}")
    for fault in faults[:40]:
        print(f"check_floorplan: FAIL {fault}")
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
