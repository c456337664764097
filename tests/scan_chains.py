#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from check_floorplan import read_lef  # noqa: E402
from netlist import NetlistError, read_netlist  # noqa: E402

FLAVOURS = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


# CONNECTIVITY

def union_find(aliases):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for first, second in aliases:
        parent[find(first)] = find(second)
    return find


def trace_chains(design, masters, chains):
    find = union_find(design["aliases"])
    drivers = {}
    for name, (master, pins) in design["instances"].items():
        if master not in masters:
            raise NetlistError(f"no LEF for {master} ({name})")
        directions = masters[master]["pins"]
        for pin, nets in pins.items():
            direction = directions.get(pin) or directions.get(f"{pin}[0]")
            if direction is None:
                raise NetlistError(f"{master} has no pin {pin}")
            if direction == "OUTPUT":
                for net in map(find, nets):
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    drivers[net] = (name, pin)

    def single_stage(master):
        directions = list(masters[master]["pins"].values())
        return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1

    port_bits = {}
    for port, (direction, width) in design["ports"].items():
        if width is None:
            port_bits[find(port)] = port
        else:
            for bit in range(min(width), max(width) + 1):
                port_bits[find(f"{port}[{bit}]")] = f"{port}[{bit}]"

    # Each chain is followed back from its scan_out bit, so every net on the way has exactly one driver.
    results = []
    chained = set()
    for chain in range(chains):
        net = find(f"scan_out[{chain}]")
        length = 0
        inverted = 0
        fault = None
        seen = set()
        while True:
            if net in port_bits and net not in drivers:
                if port_bits[net] != f"scan_in[{chain}]":
                    fault = f"reaches {port_bits[net]}"
                break
            if net not in drivers:
                fault = f"net {net} has no driver"
                break
            name, pin = drivers[net]
            if name in seen:
                fault = f"loops at {name}"
                break
            seen.add(name)
            master, pins = design["instances"][name]
            if master.startswith("SDFH") and pin == "QN":
                if name in chained:
                    fault = f"shares {name} with another chain"
                    break
                chained.add(name)
                length += 1
                inverted ^= 1
                net = find(pins["SI"][0])
            elif single_stage(master):
                if master.startswith(("INV", "CKINV")):
                    inverted ^= 1
                input_pin = [pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT"][0]
                net = find(pins[input_pin][0])
            else:
                fault = f"driven by {master} {name}/{pin}"
                break
        results.append((chain, length, inverted, fault))
    flops = [name for name, (master, _) in design["instances"].items() if master.startswith("SDFH")]
    return results, len(flops), len(flops) - len(chained)


# SIMULATION COPY

def model_modules(paths):
    modules = set()
    for path in paths:
        modules.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return modules


# The kit has Verilog models for its RVT cells only, so the copy puts every cell on the RVT model of the same
# function.
def write_rvt_copy(source, target, models):
    missing = set()
    pattern = re.compile(r"^(\s*)(\w+)(\s)")
    with open(source) as netlist, open(target, "w") as copy:
        for line in netlist:
            match = pattern.match(line)
            if match and "_ASAP7_75t_" in match.group(2):
                master = FLAVOURS.sub(r"\1R", match.group(2))
                if master not in models:
                    missing.add(master)
                line = match.group(1) + master + line[match.end(2):]
            copy.write(line)
    return missing


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist for the flush bench.")
    parser.add_argument("--lef-dir", required=True, help="LEF folder of the derived platform")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the kit's cells")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--copy", required=True, help="netlist copy for simulation")
    parser.add_argument("--arguments", required=True, help="simulator arguments with the chains' lengths")
    parser.add_argument("netlist")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(args.lef_dir, "fakeregfile_*.lef")))
    masters, _ = read_lef(lefs)
    try:
        design = read_netlist(args.netlist)
        results, flops, unchained = trace_chains(design, masters, args.chains)
    except (NetlistError, IndexError, ValueError) as error:
        print(f"FAIL netlist not read: {error}")
        return 2

    misses = 0
    lines = []
    for chain, length, inverted, fault in results:
        status = "ok" if fault is None and 0 < length <= args.limit else "MISS"
        print(f"{status:5} chain {chain}: {length} scan flops, output {'inverted' if inverted else 'upright'}"
              + (f", {fault}" if fault else ""))
        if fault is None:
            lines.append(f"+length{chain}={length} +inverted{chain}={inverted}")
        misses += status == "MISS"
    print(f"{'ok' if unchained == 0 else 'MISS':5} scan flops on no chain: {unchained} of {flops}")
    misses += unchained != 0

    missing = write_rvt_copy(args.netlist, args.copy, model_modules(args.models))
    if missing:
        print(f"FAIL cells without a model: {' '.join(sorted(missing))}")
        return 2
    with open(args.arguments, "w") as handle:
        handle.write("\n".join(lines + [f"+chains={args.chains}", f"+limit={args.limit}", f"+flops={flops}"]) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
