#!/usr/bin/env python3
"""Functional patch of a routed level: the fan-in cones of changed and new registers, as layout edits."""
import argparse
import fnmatch
import gzip
import hashlib
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|hqs_slice$)")
CLOCK_GATE = re.compile(r"^ICG")
# Pins that carry no function of the register: clocks, and the scan pins that layout adds.
CONE_PINS = {"D", "ENA"}


# LIBERTY
def read_liberty(paths):
    directions = {}
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression.strip(), f"{cell}/{pin}", "eval")
    return directions, functions


# NETLIST
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[{}(),.;\[\]:]")


def name_of(token):
    return token[1:].strip() if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.cells = {}        # instance: (master, {pin: net})
        self.ports = {}        # port: direction
        self.buses = {}        # port or wire: (msb, lsb)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.parse(statement)

    @staticmethod
    def statements(body):
        start = 0
        depth = 0
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                index = end
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            elif char == ";" and depth == 0:
                yield body[start:index].strip()
                start = index + 1
            index += 1

    def bits(self, tokens):
        """Bit names of one connection: a net, a bus, a part select, a constant or a concatenation."""
        if not tokens:
            return []
        if tokens[0] == "{":
            result = []
            group = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    result += self.bits(group)
                    group = []
                else:
                    group.append(token)
            return result + self.bits(group)
        token = tokens[0]
        match = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), 2 if match.group(2) == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = name_of(token)
        if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) >= 6 and tokens[1] == "[" and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if name in self.buses and not re.search(r"\[\d+\]$", name):
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def parse(self, statement):
        tokens = [token if token.startswith("\\") else token for token in TOKEN.findall(statement + " ")]
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            names = tokens[1:]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for token in names:
                if token == ",":
                    continue
                name = name_of(token)
                if width:
                    self.buses[name] = width
                if head != "wire":
                    if width:
                        msb, lsb = width
                        step = -1 if msb >= lsb else 1
                        for bit in range(msb, lsb + step, step):
                            self.ports[f"{name}[{bit}]"] = head
                    else:
                        self.ports[name] = head
            return
        if head == "assign":
            raise SystemExit(f"assign statements are not handled: {statement[:80]}")
        master = head
        instance = name_of(tokens[1])
        pins = {}
        index = tokens.index("(", 2) + 1
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                end = index + 2
                group = []
                while True:
                    token = tokens[end]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            end += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    group.append(token)
                    end += 1
                connected = self.bits(group)
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    width = len(connected)
                    for position, net in enumerate(connected):
                        pins[f"{pin}[{width - 1 - position}]"] = net
                index = end + 1
            else:
                index += 1
        self.cells[instance] = (master, pins)


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}       # net: (instance, pin) or ("port", name)
        self.loads = {}
        for instance, (master, pins) in netlist.cells.items():
            cell_pins = directions.get(master)
            if cell_pins is None:
                raise SystemExit(f"no Liberty view of {master} ({instance})")
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = cell_pins.get(pin, cell_pins.get(base))
                if direction is None:
                    raise SystemExit(f"{master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)

    def is_sequential(self, instance):
        return bool(SEQUENTIAL.match(self.netlist.cells[instance][0]))

    def leaf(self, net):
        """The boundary that a net stands for, or None where a gate of the cone drives it."""
        if net.startswith("1'b"):
            return ("constant", net)
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return source
        instance, pin = source
        if self.is_sequential(instance):
            return ("register", instance, pin)
        return None


def biased_random(words):
    """Random lanes in groups that are mostly 0, even or mostly 1, so that wide decodes are reached."""
    groups = 8
    width = 64 * words // groups
    value = 0
    for group in range(groups):
        depth = 1 + group // 2
        lanes = (1 << width) - 1
        for _ in range(depth):
            lanes &= random.getrandbits(width)
        if group % 2:
            lanes = ~lanes & ((1 << width) - 1)
        value |= lanes << (group * width)
    return value


def simulate(graph, functions, registers, boundary_values, words=64):
    """Next-state values of each register's cone pins over random boundary values, 64 bits a word."""
    memo = {}
    mask = (1 << (64 * words)) - 1

    def boundary_value(boundary):
        if boundary[0] == "constant":
            return mask if boundary[1].endswith("1") else 0
        if boundary not in boundary_values:
            boundary_values[boundary] = biased_random(words)
        return boundary_values[boundary]

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            boundary = graph.leaf(current)
            if boundary is not None:
                memo[current] = boundary_value(boundary)
                stack.pop()
                continue
            instance, pin = graph.driver[current]
            master, pins = graph.netlist.cells[instance]
            inputs = {name: net_name for name, net_name in pins.items() if graph.driver.get(net_name) != (instance, name)}
            missing = [net_name for net_name in inputs.values() if net_name not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get((master, pin))
            if function is None:
                raise SystemExit(f"no function for {master}/{pin}")
            memo[current] = eval(function, {}, {name: memo[net_name] for name, net_name in inputs.items()}) & mask
            stack.pop()
        return memo[net]

    return {register: {pin: value(net) for pin, net in graph.netlist.cells[register][1].items() if pin in CONE_PINS}
            for register in registers}


def signatures(graph, registers):
    """A hash of each register's next-state cone, in cell types and boundary names only."""
    memo = {}

    def net_hash(net):
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            boundary = graph.leaf(current)
            if boundary is not None:
                memo[current] = hashlib.sha1(repr(boundary).encode()).hexdigest()
                continue
            instance, pin = graph.driver[current]
            master, pins = graph.netlist.cells[instance]
            inputs = sorted((name, value) for name, value in pins.items()
                            if name != pin and graph.driver.get(value, (None, None))[1] != name)
            missing = [value for _, value in inputs if value not in memo]
            if missing and not expanded:
                stack.append((current, True))
                stack.extend((value, False) for value in missing)
                continue
            text = master + ":" + pin + "(" + ",".join(f"{name}={memo[value]}" for name, value in inputs) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
        return memo[net]

    result = {}
    for register in registers:
        master, pins = graph.netlist.cells[register]
        result[register] = {pin: net_hash(net) for pin, net in pins.items() if pin in CONE_PINS}
    return result


def cone(graph, nets):
    """Gates of the cones behind the given nets, and the boundaries that they read."""
    gates = []
    seen = set()
    boundaries = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        boundary = graph.leaf(net)
        if boundary is not None:
            boundaries.add(net)
            continue
        instance, pin = graph.driver[net]
        if instance in seen:
            continue
        seen.add(instance)
        gates.append(instance)
        master, pins = graph.netlist.cells[instance]
        for name, value in pins.items():
            if graph.driver.get(value) != (instance, name):
                stack.append(value)
    return gates, boundaries


def tcl_name(name):
    return "{" + name + "}"


def database_name(name):
    """An instance name as the layout database holds one read from an escaped netlist identifier: its
    brackets are escaped, so that the parasitics written for the cell find it again by name."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released routed database")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="layout edits to write")
    parser.add_argument("--report", required=True, help="what changed, as JSON")
    parser.add_argument("--prefix", default="eco_grant_count")
    parser.add_argument("--changed", help="patterns of registers whose cones change in ways that random inputs miss")
    args = parser.parse_args()

    directions, functions = read_liberty(args.libs)
    released = Graph(Netlist(args.released), directions)
    patched = Graph(Netlist(args.patched), directions)
    layout = Graph(Netlist(args.layout), directions)

    # CHANGED REGISTERS
    patched_registers = [name for name in patched.netlist.cells if patched.is_sequential(name)]
    released_registers = {name for name in released.netlist.cells if released.is_sequential(name)}
    new_registers = [name for name in patched_registers if name not in released_registers]
    gone = sorted(released_registers - set(patched_registers))
    if gone:
        sys.exit(f"{len(gone)} registers of the release are gone, such as {gone[0]}")
    missing = [name for name in released_registers if name not in layout.netlist.cells]
    if missing:
        sys.exit(f"{len(missing)} released registers are not in the layout, such as {missing[0]}")
    kept = [name for name in patched_registers if name in released_registers]
    # A register whose cone gives other values on random inputs has changed. One that gives the same
    # values is taken as unchanged, which sign-off's equivalence proof of the patched layout then settles.
    random.seed(1)
    boundary_values = {}
    before = simulate(released, functions, kept, boundary_values)
    after = simulate(patched, functions, kept, boundary_values)
    changed = {name for name in kept if before[name] != after[name]}

    # Random inputs seldom reach a decode of one address, so a register whose cone reads a new register
    # has changed too, and the ECO lists the registers behind a changed decode.
    for name in kept:
        master, pins = patched.netlist.cells[name]
        _, inputs = cone(patched, [net for pin, net in pins.items() if pin in CONE_PINS])
        if any(patched.leaf(net)[0] == "register" and patched.leaf(net)[1] in new_registers for net in inputs):
            changed.add(name)
    listed = []
    if args.changed:
        for line in open(args.changed):
            pattern = line.split("#")[0].strip()
            if pattern:
                matches = [name for name in kept if fnmatch.fnmatchcase(name, pattern)]
                if not matches:
                    sys.exit(f"{args.changed}: {pattern} matches no register")
                listed += matches
    changed = sorted(changed | set(listed))

    # CONES
    targets = {}
    for register in changed + new_registers:
        master, pins = patched.netlist.cells[register]
        targets[register] = {pin: net for pin, net in pins.items() if pin in CONE_PINS}
    gates, boundaries = cone(patched, [net for pins in targets.values() for net in pins.values()])

    # BOUNDARIES IN THE LAYOUT
    mapped = {}
    for net in sorted(boundaries):
        boundary = patched.leaf(net)
        if boundary[0] == "register":
            _, instance, pin = boundary
            if instance in new_registers:
                continue
            cell = layout.netlist.cells.get(instance)
            if cell is None or pin not in cell[1]:
                sys.exit(f"{instance}/{pin} is not in the layout")
            mapped[net] = ("net", cell[1][pin])
        elif boundary[0] == "port":
            mapped[net] = ("port", boundary[1])
        elif boundary[0] == "constant":
            mapped[net] = ("constant", boundary[1])
        else:
            sys.exit(f"cone input {net} has no driver")

    # EDITS
    names = {}
    counter = 0

    def new_net(net):
        nonlocal counter
        if net in mapped:
            return None
        if net not in names:
            counter += 1
            names[net] = f"{args.prefix}_net_{counter}"
        return names[net]

    lines = ["# Generated by scripts/eco_patch.py from the released and the patched netlists."]
    lines.append("set eco_cells {}")
    lines.append("set eco_nets {}")
    lines.append("set eco_registers {}")
    lines.append("set eco_old_nets {}")
    for position, gate in enumerate(sorted(gates)):
        master, pins = patched.netlist.cells[gate]
        lines.append(f"eco_cell {tcl_name(args.prefix + '_cell_' + str(position))} {master}")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_pin {pin} {eco_target(net, mapped, new_net)}")
    for register in new_registers:
        master, pins = patched.netlist.cells[register]
        lines.append(f"eco_register {tcl_name(database_name(register))} {master}")
        for pin, net in sorted(pins.items()):
            if pin == "SE":
                lines.append("eco_scan_enable")
            elif pin == "CLK" and patched.driver.get(net, (None,))[0] == "port":
                lines.append("eco_clock")
            else:
                lines.append(f"eco_pin {pin} {eco_target(net, mapped, new_net)}")
    for register in changed:
        for pin, net in sorted(targets[register].items()):
            lines.append(f"eco_reconnect {tcl_name(register)} {pin} {eco_target(net, mapped, new_net)}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    report = {
        "changed_registers": changed,
        "new_registers": new_registers,
        "cone_gates": len(gates),
        "cone_inputs": len(boundaries),
        "new_nets": len(names),
    }
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"eco_patch: {len(changed)} changed and {len(new_registers)} new registers, "
          f"{len(gates)} gates in their cones, {len(names)} new nets")


def eco_target(net, mapped, new_net):
    """A net of the layout as the edit script names it: an existing net, a port, a constant or a new net."""
    if net in mapped:
        kind, value = mapped[net]
        return f"{kind} {tcl_name(value)}"
    return f"new {tcl_name(new_net(net))}"


if __name__ == "__main__":
    main()
