#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from check_floorplan import read_lef  # noqa: E402
from netlist import NetlistError, read_netlist  # noqa: E402

REGISTER = re.compile(r"^(S?DFFHQN|SDFH)x\d+_ASAP7_75t_")
CONSTANT = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_")


def fail(message):
    print(f"eco cones: {message}", file=sys.stderr)
    sys.exit(1)


# NETLIST
# Every net of the revision-1 netlist with its driver and its loads; assigns join nets into one.

def connectivity(design, masters):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for first, second in design["aliases"]:
        parent[find(first)] = find(second)

    drivers = {}
    for port, (direction, width) in design["ports"].items():
        if direction != "input":
            continue
        bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            drivers[find(bit)] = ("port", bit)
    for name, (master, pins) in design["instances"].items():
        if master not in masters:
            fail(f"no LEF for {master} ({name})")
        for pin, nets in pins.items():
            if masters[master]["pins"].get(pin) == "OUTPUT":
                for net in map(find, nets):
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = ("cell", name, pin)
    return find, drivers


# CONES
# The fan-in of each target register's D pin, back to register outputs, input ports and constants. Every other
# cell on the way is combinational and joins the cone.

def extract(design, masters, find, drivers, targets):
    cells = set()
    leaves = {}
    outputs = {}
    pending = []
    for target in targets:
        master, pins = design["instances"][target]
        if "D" not in pins or len(pins["D"]) != 1:
            fail(f"target {target} has no single D connection")
        net = find(pins["D"][0])
        outputs[target] = net
        pending.append(net)

    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            leaves[net] = ("constant", net)
            continue
        driver = drivers.get(net)
        if driver is None:
            fail(f"net {net} in a cone has no driver")
        if driver[0] == "port":
            leaves[net] = ("port", driver[1])
            continue
        name, pin = driver[1], driver[2]
        master = design["instances"][name][0]
        if REGISTER.match(master):
            leaves[net] = ("register", name, pin)
            continue
        if CONSTANT.match(master) or master.startswith("ICG") or master.startswith("fakeregfile"):
            leaves[net] = ("cell", name, pin)
            continue
        cells.add(name)
        for input_pin, nets in design["instances"][name][1].items():
            if masters[master]["pins"].get(input_pin) == "INPUT":
                pending.extend(map(find, nets))
    return cells, leaves, outputs


def port_name(text):
    return "p_" + re.sub(r"[^A-Za-z0-9_]", "_", text)


def write_cone(path, module, design, masters, find, cells, leaves, outputs):
    names = {}
    inputs = []
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "constant":
            continue
        source = leaf[1] if leaf[0] == "port" else f"{leaf[1]}/{leaf[2]}"
        names[net] = port_name(source)
        inputs.append((names[net], leaf))
    ports = []
    for target, net in sorted(outputs.items()):
        ports.append((port_name(f"{target}/D"), target, net))

    wires = {}

    def net_text(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in names:
            return names[net]
        if net not in wires:
            wires[net] = f"n{len(wires)}"
        return wires[net]

    body = []
    for name in sorted(cells):
        master, pins = design["instances"][name]
        connections = []
        for pin, nets in sorted(pins.items()):
            if masters[master]["pins"].get(pin) not in ("INPUT", "OUTPUT"):
                continue
            if len(nets) != 1:
                fail(f"bus pin {pin} on {name}")
            connections.append(f".{pin}({net_text(find(nets[0]))})")
        body.append(f"  {master} c{len(body)} ({', '.join(connections)});")
    for port, target, net in ports:
        body.append(f"  assign {port} = {net_text(net)};")

    with open(path, "w") as out:
        out.write(f"module {module} (\n")
        declarations = [f"  input {name}" for name, leaf in inputs]
        declarations += [f"  output {port}" for port, target, net in ports]
        out.write(",\n".join(declarations) + "\n);\n")
        for net in sorted(wires.values(), key=lambda text: int(text[1:])):
            out.write(f"  wire {net};\n")
        out.write("\n".join(body) + "\nendmodule\n")

    return {
        "module": module,
        "inputs": {name: list(leaf) for name, leaf in inputs},
        "outputs": {port: target for port, target, net in ports},
        "cells": len(cells),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="revision-1 netlist of the whole design")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--targets", required=True, help="file of regular expressions for register names, one per line")
    parser.add_argument("--module", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--map", required=True)
    arguments = parser.parse_args()

    masters, layers = read_lef(arguments.lef)
    try:
        design = read_netlist(arguments.netlist)
    except NetlistError as error:
        fail(str(error))
    find, drivers = connectivity(design, masters)

    patterns = []
    for line in open(arguments.targets):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    if not patterns:
        fail(f"{arguments.targets} names no register")

    registers = [name for name, (master, pins) in design["instances"].items() if REGISTER.match(master)]
    targets = []
    for pattern in patterns:
        matched = [name for name in registers if re.fullmatch(pattern, name)]
        if not matched:
            fail(f"pattern {pattern} matches no register")
        targets.extend(matched)
    targets = sorted(set(targets))

    cells, leaves, outputs = extract(design, masters, find, drivers, targets)
    summary = write_cone(arguments.verilog, arguments.module, design, masters, find, cells, leaves, outputs)
    summary["targets"] = targets
    with open(arguments.map, "w") as out:
        json.dump(summary, out, indent=1, sort_keys=True)
    print(f"eco cones: {arguments.module} has {len(targets)} targets, {len(cells)} cells and "
          f"{len(summary['inputs'])} inputs")


if __name__ == "__main__":
    main()
