#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time

import scan_shift_sim as level
from scan_shift_sim import name_of

CHAINS = 34
SLICE_CHAINS = 4
SLICES = 8
SLICE_MODULE = "hqs_slice"
CLOCKS = ("core_clk", "ahb_clk")
CLOCK_GATE = re.compile(r"^ICG")
PIN = re.compile(r"\.\s*(\\\S+|\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)")


class ScanFault(Exception):
    pass


def expected_clock(chain):
    return "ahb_clk" if chain == 33 else "core_clk"


def expected_slice(chain):
    return (f"u_slice{chain // SLICE_CHAINS}", chain % SLICE_CHAINS) if chain < SLICES * SLICE_CHAINS else None


def is_synchronizer(flop):
    return "_sync." in flop


# NETLISTS

def slice_ports(text):
    ports = {}
    for msb, lsb, names in re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name_of(name)] = (int(msb), int(lsb)) if msb else None
    return ports


def indices(span):
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def raw_bits(expression):
    # Escaped names keep their closing space, so that they can be written back as read.
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in re.findall(r"\\\S+\s|[^,\s][^,]*", expression[1:-1] + " "):
            bits += raw_bits(part) if not part.startswith("\\") else [part]
        return bits
    if expression.startswith("\\"):
        return [expression + " "]
    match = re.fullmatch(r"([A-Za-z_]\w*)\s*\[(\d+):(\d+)\]", expression)
    if match:
        return [f"{match.group(1)}[{index}]" for index in indices((int(match.group(2)), int(match.group(3))))]
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[match.group(2)])
        return [f"1'b{value >> bit & 1}" for bit in range(width - 1, -1, -1)]
    return [expression]


def read_top(path, ports):
    # Bus pins of a slice may be written as one concatenation or as one escaped name a bit.
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M)
    if not module:
        raise ScanFault(f"no module in {path}")
    instances = {}
    aliases = {}
    raw = {}
    for statement in module.group(0).split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            aliases[name_of(match.group(1))] = name_of(match.group(2))
            continue
        match = re.match(r"([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name = match.group(1), name_of(match.group(2))
        connections = {}
        for pin, expression in PIN.findall(match.group(3)):
            pin = name_of(pin)
            bits = raw_bits(expression)
            if not bits:
                continue
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if master == SLICE_MODULE and ports.get(pin):
                if len(bits) != len(indices(ports[pin])):
                    raise ScanFault(f"pin {pin} of {name} has {len(bits)} bits connected, not {len(indices(ports[pin]))}")
                connections.update({f"{pin}[{index}]": bit for index, bit in zip(indices(ports[pin]), bits)})
            elif len(bits) == 1 and (master != SLICE_MODULE or pin in ports or (bus and ports.get(bus.group(1)))):
                connections[pin] = bits[0]
            else:
                raise ScanFault(f"pin {pin} of {name} ({master}) cannot be read: {expression}")
        instances[name] = (master, {pin: name_of(bit) for pin, bit in connections.items()})
        if master == SLICE_MODULE:
            raw[name] = connections
    return module.group(1), text, instances, aliases, raw


def written(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def slice_statement(master, name, connections, ports):
    # Every bus pin is written back as one concatenation, which the simulator connects bit by bit.
    wires = []
    pins = []
    for port, span in ports.items():
        if span is None:
            if port in connections:
                pins.append(f".{port}({connections[port]})")
            continue
        bits = [connections.get(f"{port}[{index}]") for index in indices(span)]
        if not any(bits):
            continue
        for position, index in enumerate(indices(span)):
            if bits[position] is None:
                bits[position] = written(f"{name}.open_{port}[{index}]")
                wires.append(f" wire {bits[position]};")
        pins.append(f".{port}({{{', '.join(bits)}}})")
    return "\n".join(wires + [f" {master} {written(name)}(" + ",\n    ".join(pins) + ");"])


def rewrite_slices(text, raw, ports, cut=None):
    for name, connections in raw.items():
        master = f"{SLICE_MODULE}_cut" if name == cut else SLICE_MODULE
        statement = re.compile(rf"^[ \t]*{SLICE_MODULE}\s+{re.escape(written(name).strip())}\s*\(.*?\);", re.S | re.M)
        text, count = statement.subn(lambda _: slice_statement(master, name, connections, ports), text, count=1)
        if count != 1:
            raise ScanFault(f"the statement of {name} cannot be found in the top's netlist")
    return text


# CHAINS

def scan_drivers(instances):
    driver = {}
    for name, (master, pins) in instances.items():
        if level.SCAN_FLOP.match(master) and "QN" in pins:
            driver[pins["QN"]] = (name, "SI", "flop", True)
        elif (level.BUFFER.match(master) or level.INVERTER.match(master)) and "Y" in pins and "A" in pins:
            driver[pins["Y"]] = (name, "A", "cell", bool(level.INVERTER.match(master)))
        elif master == SLICE_MODULE:
            for chain in range(SLICE_CHAINS):
                if f"scan_out[{chain}]" in pins:
                    driver[pins[f"scan_out[{chain}]"]] = (name, f"scan_in[{chain}]", "slice", chain)
    return driver


def trace_top(chain, instances, aliases, driver, slice_chains):
    # The walk starts at the scan output and steps back, over a whole slice chain at a slice's scan output.
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    slices = []
    inversions = 0
    steps = 0
    while True:
        net = aliases.get(net, net)
        if net == start:
            break
        steps += 1
        if re.fullmatch(r"scan_in\[\d+\]", net):
            raise ScanFault(f"chain {chain} leads back to {net}, not to {start}, through {len(flops)} flops")
        if net not in driver or steps > len(instances):
            raise ScanFault(f"chain {chain} is broken at net {net} of the top, {len(flops)} flops from scan_out[{chain}]")
        name, pin, kind, detail = driver[net]
        if kind == "flop":
            flops.append((None, name))
            inversions += 1
        elif kind == "cell":
            inversions += detail
        else:
            inner, inverts = slice_chains[detail]
            flops += [(name, flop) for flop in reversed(inner)]
            slices.append((name, detail))
            inversions += inverts
        net = instances[name][1][pin]
    return flops[::-1], inversions % 2, slices[::-1]


def clock_drivers(instances):
    driver = {}
    for name, (master, pins) in instances.items():
        if CLOCK_GATE.match(master) and "GCLK" in pins and "CLK" in pins:
            driver[pins["GCLK"]] = (pins["CLK"], False)
        elif (level.BUFFER.match(master) or level.INVERTER.match(master)) and "Y" in pins and "A" in pins:
            driver[pins["Y"]] = (pins["A"], bool(level.INVERTER.match(master)))
    return driver


def clock_source(net, driver, aliases, ports):
    inverted = False
    for _ in range(len(driver) + 1):
        net = aliases.get(net, net)
        if net in ports:
            return net, inverted
        if net not in driver:
            return None, inverted
        net, inverts = driver[net]
        inverted ^= inverts
    return None, inverted


def flop_clock(flop, top, slice_netlist):
    instance, name = flop
    top_instances, top_aliases, top_driver = top
    if instance is None:
        return clock_source(top_instances[name][1].get("CLK", ""), top_driver, top_aliases, CLOCKS)
    slice_instances, slice_aliases, slice_driver = slice_netlist
    port, inverted = clock_source(slice_instances[name][1].get("CLK", ""), slice_driver, slice_aliases, ("core_clk",))
    if port is None:
        return None, inverted
    port, outside = clock_source(top_instances[instance][1].get("core_clk", ""), top_driver, top_aliases, CLOCKS)
    return port, inverted ^ outside


def shown(flop):
    instance, name = flop
    return name if instance is None else f"{instance}/{name}"


# CUT

def cut_netlists(flop, top_text, top_instances, slice_text, slice_instances):
    # A flop inside a slice is cut in a copy of the slice that only its own instance takes, so every
    # other chain through the same slice chain must still shift.
    instance, name = flop
    if instance is None:
        return level.cut_chain(top_text, top_instances, name), slice_text
    copy = re.sub(rf"^module\s+{SLICE_MODULE}\b", f"module {SLICE_MODULE}_cut", slice_text, count=1, flags=re.M)
    return top_text, slice_text + "\n" + level.cut_chain(copy, slice_instances, name)


# RUN

def run(args):
    for path in [args.netlist, args.slice_netlist, args.bench, *args.libs, *args.models]:
        if not os.path.exists(path):
            raise ScanFault(f"{path} not found")
    os.makedirs(args.out, exist_ok=True)
    faults = []

    # SLICE CHAINS
    slice_text, slice_instances, slice_aliases = level.read_netlist(args.slice_netlist)
    slice_chains = level.trace_chains(slice_instances, slice_aliases, SLICE_CHAINS)
    slice_flops = {name for name, (master, _) in slice_instances.items() if level.SCAN_FLOP.match(master)}
    on_chains = {flop for flops, _ in slice_chains for flop in flops}
    if slice_flops - on_chains:
        faults.append(f"{len(slice_flops - on_chains)} scan flops of the slice are on no chain, "
                      f"such as {sorted(slice_flops - on_chains)[0]}")

    # TOP CHAINS
    ports = slice_ports(slice_text)
    top_name, top_text, top_instances, top_aliases, raw = read_top(args.netlist, ports)
    if top_name != "hqs_top":
        raise ScanFault(f"{args.netlist} holds {top_name}, not hqs_top")
    driver = scan_drivers(top_instances)
    chains = [trace_top(chain, top_instances, top_aliases, driver, slice_chains) for chain in range(CHAINS)]
    top_flops = {name for name, (master, _) in top_instances.items() if level.SCAN_FLOP.match(master)}
    on_chains = {name for flops, _, _ in chains for instance, name in flops if instance is None}
    if top_flops - on_chains:
        faults.append(f"{len(top_flops - on_chains)} scan flops of the top are on no chain, "
                      f"such as {sorted(top_flops - on_chains)[0]}")
    slices = sorted(name for name, (master, _) in top_instances.items() if master == SLICE_MODULE)
    if slices != sorted(f"u_slice{index}" for index in range(SLICES)):
        faults.append(f"the top holds {len(slices)} slices: {', '.join(slices)}")

    # STRUCTURE
    top = (top_instances, top_aliases, clock_drivers(top_instances))
    inside = (slice_instances, slice_aliases, clock_drivers(slice_instances))
    for chain, (flops, inverts, passes) in enumerate(chains):
        expected = expected_slice(chain)
        if passes != ([expected] if expected else []):
            route = ", ".join(f"{instance} chain {index}" for instance, index in passes) or "no slice"
            faults.append(f"chain {chain} runs through {route}, not "
                          f"{f'{expected[0]} chain {expected[1]}' if expected else 'the top alone'}")
        clocks = {}
        for flop in flops:
            port, inverted = flop_clock(flop, top, inside)
            clocks.setdefault((port, inverted), []).append(flop)
        domain = "/".join(sorted({port or "no clock port" for port, _ in clocks})) or "no clock"
        route = f", through {passes[0][0]} chain {passes[0][1]}" if len(passes) == 1 else ""
        print(f"top_scan_shift_sim: chain {chain}: {len(flops)} flops on {domain}{route}, "
              f"output {'inverted' if inverts else 'as shifted in'}")
        if not flops:
            faults.append(f"chain {chain} holds no flop")
            continue
        if len(clocks) > 1 or (expected_clock(chain), False) not in clocks:
            found = "; ".join(f"{len(members)} on {port or 'no clock port'}{' inverted' if inverted else ''}"
                              f" ({shown(members[0])})" for (port, inverted), members in clocks.items())
            faults.append(f"chain {chain} must shift on {expected_clock(chain)} alone: {found}")

        # The top's chains are stitched by place, and their last flop must not be a synchronizer stage.
        stages = [f"{position + 1} ({shown(flop)})" for position, flop in enumerate(flops) if is_synchronizer(flop[1])]
        if stages:
            print(f"top_scan_shift_sim: chain {chain}: synchronizer stages at flops {', '.join(stages)}")
        if not passes:
            print(f"top_scan_shift_sim: chain {chain}: first flop {shown(flops[0])}, last flop {shown(flops[-1])}")
        if is_synchronizer(flops[-1][1]):
            faults.append(f"chain {chain} ends on the synchronizer stage {shown(flops[-1])}")

    # NETLISTS FOR THE SIMULATOR
    top_text = level.strip_physical(top_text)
    slice_text = level.strip_physical(slice_text)
    cut = None
    if args.cut is not None:
        flops = chains[args.cut][0]
        if not flops:
            raise ScanFault(f"chain {args.cut} has no flop to cut at")
        flop = flops[len(flops) // 2]
        cut = flop[0]
        top_text, slice_text = cut_netlists(flop, top_text, top_instances, slice_text, slice_instances)
        print(f"top_scan_shift_sim: chain {args.cut} cut at the scan input of {shown(flop)}, flop {len(flops) // 2 + 1}")
    top_text = rewrite_slices(top_text, raw, ports, cut)
    netlists = [os.path.join(args.out, "slice.v"), os.path.join(args.out, "top.v")]
    for path, text in zip(netlists, [slice_text, top_text]):
        with open(path, "w") as handle:
            handle.write(text)

    models = level.cell_models(args.libs, args.out)
    masters = {master for master, _ in [*top_instances.values(), *slice_instances.values()]
               if not level.PHYSICAL.match(master)}
    missing = sorted(masters - level.defined_modules([models, *args.models, netlists[0]]))
    if missing:
        raise ScanFault(f"no model for {', '.join(missing)}")

    # SIMULATION
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([models, *map(os.path.abspath, args.models), *netlists, os.path.abspath(args.bench)]) + "\n")
    plusargs = [f"+bits={args.bits}"]
    for chain, (flops, inverts, _) in enumerate(chains):
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inverts}"]
    bench_top = os.path.splitext(os.path.basename(args.bench))[0]
    started = time.monotonic()
    # The simulator runs in a process group of its own, so that a time-out ends its build jobs too.
    simulation = subprocess.Popen(["bash", level.SIMULATE, files, bench_top, os.path.join(args.out, "obj"), str(args.threads),
                                   *plusargs], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                  start_new_session=True)
    try:
        output, _ = simulation.communicate(timeout=args.limit)
        code = simulation.returncode
    except subprocess.TimeoutExpired:
        os.killpg(simulation.pid, signal.SIGKILL)
        output, _ = simulation.communicate()
        code = None
    with open(os.path.join(args.out, "sim.log"), "w") as handle:
        handle.write(output)
    print(f"top_scan_shift_sim: simulator build and run took {time.monotonic() - started:.0f} s")
    if code is None:
        raise ScanFault(f"the simulation ran past {args.limit} s, log in {args.out}/sim.log")

    # RESULTS
    results = {}
    for chain, length, compared, wrong in re.findall(r"^chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) wrong$",
                                                     output, re.M):
        results[int(chain)] = (int(length), int(compared), int(wrong))
    failed = []
    for chain, (flops, _, _) in enumerate(chains):
        if chain not in results:
            failed.append(chain)
            print(f"chain {chain}: {len(flops)} flops, no result from the simulation")
            continue
        length, compared, wrong = results[chain]
        good = length == len(flops) and compared >= args.bits and wrong == 0
        failed += [] if good else [chain]
        print(f"chain {chain}: {len(flops)} flops, {compared} bits compared, {wrong} wrong, {'pass' if good else 'FAIL'}")
    if code != 0 or "SCAN PASS" not in output.splitlines():
        faults.append(f"the simulation ended with exit code {code}, log in {args.out}/sim.log")
    if failed:
        faults.insert(0, f"{len(failed)} of {CHAINS} chains do not shift ({', '.join(map(str, failed))})")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of the top and its slices")
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--models", nargs="+", required=True, help="models of the clock gate and the SRAMs")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bits", type=int, default=256)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=3600, help="seconds for the simulator's build and run")
    parser.add_argument("--cut", type=int, choices=range(CHAINS), metavar="CHAIN",
                        help="cut this chain in the middle, in a copy of the netlists")
    args = parser.parse_args()

    # The slice's tracer stops with a message of its own, which counts as a failure here.
    try:
        faults = run(args)
    except ScanFault as fault:
        faults = [str(fault)]
    except SystemExit as stop:
        faults = [str(stop.code)]
    except (OSError, subprocess.CalledProcessError) as error:
        faults = [str(error)]
    for fault in faults[1:]:
        print(f"top_scan_shift_sim: {fault}")
    if faults:
        print(f"SCAN FAIL: {faults[0]}")
        sys.exit(1)
    print(f"SCAN PASS: {CHAINS} of {CHAINS} chains shift")


if __name__ == "__main__":
    main()
