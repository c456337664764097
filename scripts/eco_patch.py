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

REGISTER = re.compile(r"^DFFHQN(x\d+_ASAP7_75t_[A-Z]+)$")


def fail(message):
    print(f"eco patch: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.$\[\]/]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


# NEW REGISTERS
# Registers that the revision-1 netlist has and the routed release 1.0 netlist lacks. Each becomes the scan flop
# of the same drive, as the flow's scan swap makes them.

def new_registers(revision1, routed):
    registers = []
    for name, (master, pins) in sorted(revision1["instances"].items()):
        match = REGISTER.match(master)
        if not match or name in routed["instances"]:
            continue
        registers.append((name, f"SDFH{match.group(1)}"))
    return registers


# CONES
# Cells of each cone get the cone's prefix, and so do its inner nets. A port of the cone stands for a register's
# output (its QN net in the layout) or for a target register's D pin.

def cone_edits(cone, mapping, masters, prefix):
    design = read_netlist(cone)
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for first, second in design["aliases"]:
        parent[find(first)] = find(second)

    sources = {}
    for port, leaf in mapping["inputs"].items():
        if leaf[0] != "register" or leaf[2] != "QN":
            fail(f"{cone}: input {port} is not a register's QN ({leaf})")
        sources[find(port)] = leaf[1]
    for port in design["ports"]:
        if design["ports"][port][0] == "input" and find(port) not in sources:
            fail(f"{cone}: input {port} is not in the cone's map")

    def reference(net):
        net = find(net)
        if net in sources:
            return ["qn", sources[net]]
        if net in ("1'b0", "1'b1"):
            fail(f"{cone}: constant {net} on a cell pin")
        return ["net", f"{prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"]

    cells = []
    connections = []
    for name, (master, pins) in sorted(design["instances"].items()):
        if master not in masters:
            fail(f"{cone}: no LEF for {master}")
        cell = f"{prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', name)}"
        cells.append((cell, master))
        for pin, nets in sorted(pins.items()):
            if len(nets) != 1:
                fail(f"{cone}: bus pin {pin} on {name}")
            connections.append((cell, pin, *reference(nets[0])))

    targets = []
    for port, target in sorted(mapping["outputs"].items()):
        if port not in design["ports"]:
            fail(f"{cone}: output {port} is missing from the synthesized cone")
        targets.append((target, *reference(port)))
    if len(targets) != len(mapping["targets"]):
        fail(f"{cone}: {len(targets)} outputs for {len(mapping['targets'])} targets")
    return cells, connections, targets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision1", required=True, help="revision-1 netlist of the whole design")
    parser.add_argument("--routed", required=True, help="routed release 1.0 netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cone", action="append", nargs=3, metavar=("NETLIST", "MAP", "PREFIX"), required=True)
    parser.add_argument("--output", required=True, help="patch as Tcl lists")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    masters, layers = read_lef(arguments.lef)
    try:
        revision1 = read_netlist(arguments.revision1)
        routed = read_netlist(arguments.routed)
    except NetlistError as error:
        fail(str(error))

    registers = new_registers(revision1, routed)
    if not registers:
        fail("the revision-1 netlist has no register that the routed netlist lacks")
    register_names = {name for name, master in registers}

    cells, connections, targets = [], [], []
    for netlist, mapping_file, prefix in arguments.cone:
        mapping = json.load(open(mapping_file))
        try:
            cone_cells, cone_connections, cone_targets = cone_edits(netlist, mapping, masters, prefix)
        except NetlistError as error:
            fail(f"{netlist}: {error}")
        cells += cone_cells
        connections += cone_connections
        targets += cone_targets

    # Every source register is in the layout or new, and every new register gets its D pin from a cone.
    for cell, pin, kind, name in connections:
        if kind == "qn" and name not in routed["instances"] and name not in register_names:
            fail(f"source register {name} is neither in the layout nor new")
    driven = {target for target, kind, name in targets}
    for name in register_names - driven:
        fail(f"new register {name} gets no D pin from a cone")
    changed = sorted(driven - register_names)
    for name in changed:
        if name not in routed["instances"]:
            fail(f"target register {name} is not in the layout")

    with open(arguments.output, "w") as out:
        out.write("# Written by scripts/eco_patch.py from the synthesized cones; not edited by hand.\n")
        out.write("set eco_registers {\n")
        for name, master in registers:
            out.write(f"  {{{tcl_word(name)} {master}}}\n")
        out.write("}\nset eco_cells {\n")
        for name, master in cells:
            out.write(f"  {{{name} {master}}}\n")
        out.write("}\nset eco_connections {\n")
        for cell, pin, kind, name in connections:
            out.write(f"  {{{cell} {pin} {kind} {tcl_word(name)}}}\n")
        out.write("}\nset eco_targets {\n")
        for target, kind, name in targets:
            out.write(f"  {{{tcl_word(target)} {kind} {tcl_word(name)}}}\n")
        out.write("}\n")

    summary = {
        "registers_added": len(registers),
        "cells_added": len(cells),
        "targets_changed": len(changed),
        "targets_new": len(register_names),
        "changed_registers": changed,
    }
    with open(arguments.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco patch: {len(registers)} new registers, {len(cells)} new cells, {len(changed)} registers with a new "
          f"D cone")


if __name__ == "__main__":
    main()
