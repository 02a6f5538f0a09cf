#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.path.join(ROOT, "tools", "scan_sim.sh")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


# NETLIST

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"scan_shift_sim: no module in {path}")
    instances = {}
    aliases = {}
    for statement in module.group(0).split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            aliases[name_of(match.group(1))] = name_of(match.group(2))
            continue
        match = re.match(r"([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*)\)$", statement, re.S)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            pins = {pin: name_of(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S)}
            instances[name_of(match.group(2))] = (match.group(1), pins)
    return text, instances, aliases


def name_of(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def trace_chains(instances, aliases, chains):
    # Each chain is walked back from its scan output through buffers, inverters and scan flops.
    driver = {}
    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master) and "QN" in pins:
            driver[pins["QN"]] = (name, "SI", True, True)
        elif (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins and "A" in pins:
            driver[pins["Y"]] = (name, "A", False, bool(INVERTER.match(master)))
    found = []
    for chain in range(chains):
        net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        flops = []
        inversions = 0
        while net != f"scan_in[{chain}]":
            net = aliases.get(net, net)
            if net == f"scan_in[{chain}]":
                break
            if net not in driver or len(flops) > len(instances):
                sys.exit(f"scan_shift_sim: chain {chain} is broken at net {net}, {len(flops)} flops from scan_out[{chain}]")
            name, pin, is_flop, inverts = driver[net]
            flops += [name] if is_flop else []
            inversions += inverts
            net = instances[name][1][pin]
        found.append((flops[::-1], inversions % 2))
    return found


def cut_chain(text, instances, flop):
    # The flop's scan input is tied low, which cuts its chain there.
    master, pins = instances[flop]
    escaped = "\\" + flop + " " if not re.fullmatch(r"[A-Za-z_]\w*", flop) else flop
    start = text.index(f"{master} {escaped}")
    end = text.index(";", start)
    statement = text[start:end]
    net = pins["SI"]
    written = "\\" + net + " " if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else net
    cut = re.sub(r"\.SI\(\s*" + re.escape(written.strip()) + r"\s*\)", ".SI(1'b0)", statement)
    if cut == statement:
        sys.exit(f"scan_shift_sim: no scan input found on {flop}")
    return text[:start] + cut + text[end:]


def strip_physical(text):
    return re.sub(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$\n?", "", text, flags=re.M)


# CELL MODELS

def cell_models(libs, folder):
    # The cells' functions come from the kit's Liberty, which has no model of the clock gate.
    plain = []
    for lib in libs:
        target = os.path.join(folder, os.path.basename(lib).removesuffix(".gz"))
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rb") as source, open(target, "wb") as sink:
            sink.write(source.read())
        plain.append(target)
    models = os.path.join(folder, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path};" for path in plain)
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], check=True)
    return models


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


# RUN

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--models", nargs="+", required=True, help="models of the clock gate and the SRAMs")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--bits", type=int, default=256)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cut", type=int, help="cut this chain in the middle, in a copy of the netlist")
    args = parser.parse_args()

    for path in [args.netlist, args.bench, *args.libs, *args.models]:
        if not os.path.exists(path):
            sys.exit(f"scan_shift_sim: {path} not found")
    os.makedirs(args.out, exist_ok=True)

    text, instances, aliases = read_netlist(args.netlist)
    chains = trace_chains(instances, aliases, args.chains)
    for chain, (flops, inverts) in enumerate(chains):
        print(f"scan_shift_sim: chain {chain}: {len(flops)} flops, output {'inverted' if inverts else 'as shifted in'}")

    text = strip_physical(text)
    if args.cut is not None:
        flops = chains[args.cut][0]
        flop = flops[len(flops) // 2]
        text = cut_chain(text, instances, flop)
        print(f"scan_shift_sim: chain {args.cut} cut at the scan input of {flop}, flop {len(flops) // 2 + 1}")
    netlist = os.path.join(args.out, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)

    models = cell_models(args.libs, args.out)
    masters = {master for master, _ in instances.values() if not PHYSICAL.match(master)}
    missing = sorted(masters - defined_modules([models, *args.models]))
    if missing:
        sys.exit(f"scan_shift_sim: no model for {', '.join(missing)}")

    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([models, *map(os.path.abspath, args.models), netlist, os.path.abspath(args.bench)]) + "\n")
    plusargs = [f"+bits={args.bits}"]
    for chain, (flops, inverts) in enumerate(chains):
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inverts}"]
    top = os.path.splitext(os.path.basename(args.bench))[0]
    run = subprocess.run(["bash", SIMULATE, files, top, os.path.join(args.out, "obj"), str(args.threads), *plusargs],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.out, "sim.log"), "w") as handle:
        handle.write(run.stdout)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("chain ", "SCAN "))]
    print("\n".join(lines))
    if run.returncode != 0 or "SCAN PASS" not in lines:
        sys.exit(f"scan_shift_sim: FAIL, exit code {run.returncode}, log in {args.out}/sim.log")
    print("scan_shift_sim: PASS")


if __name__ == "__main__":
    main()
