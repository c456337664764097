#!/usr/bin/env python3

import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "l32", "config.mk")
BASE_LIST = os.path.join(ROOT, "views", "release_1_4", "cpe_slice_spare_cells.csv")
EDIT_COMMAND = "eco_move_pin"

CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
SCAN_IN_PORTS = "scan_in["
SCAN_OUT_PORTS = "scan_out["

# Pins of the kit's scan flop
DATA_PIN = "D"
SCAN_ENABLE_PIN = "SE"
SCAN_IN_PIN = "SI"
SCAN_OUTPUT_PIN = "QN"

# Cells that pass a scan bit on, and those that may drive a register's clock once the tree is built
SINGLE_STAGE = ("BUF", "INV", "HB")
CLOCK_TREE_CELLS = ("BUF", "ICG")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'MISS'} {name}: {detail}")
        if not ok:
            self.misses += 1


# SETTINGS
# The settings file includes the one that it builds on, through a path relative to its own folder. PROJECT_ROOT is
# set there with make functions, so it is given here.

def read_settings(path, settings=None):
    settings = settings if settings is not None else {"PROJECT_ROOT": ROOT}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#")[0]
        if not line.strip():
            continue
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            read_settings(os.path.join(os.path.dirname(path), included.group(1)), settings)
            continue
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*([:?+]?=)\s*(.*)", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = re.sub(r"\$\((\w+)\)", lambda word: settings.get(word.group(1), word.group(0)), value.strip())
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and name in settings:
            settings[name] += " " + value
        elif name != "PROJECT_ROOT":
            settings[name] = value
    return settings


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def signal_pins(master, direction):
    return [pin for pin, kind in master["pins"].items()
            if kind["direction"] == direction and kind["use"] not in ("POWER", "GROUND")]


def clock_pins(master):
    return [pin for pin, kind in master["pins"].items() if kind["use"] == "CLOCK"]


# DEF
# Statements are read in full in COMPONENTS and PINS, and in NETS up to the first '+', which leaves the wiring out.
# Any line outside the statements and sections listed here stops the check.

HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "HISTORY"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
                    "SPECIALNETS", "STYLES", "FILLS", "SCANCHAINS", "SLOTS", "PINPROPERTIES",
                    "COMPONENTMASKSHIFT"}
READ_SECTIONS = {"COMPONENTS", "PINS", "NETS"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


def section_statements(lines, path, section):
    statements = []
    words = None
    for number, line in lines:
        tokens = line.split()
        if not tokens:
            continue
        if words is None:
            if tokens[:2] == ["END", section]:
                return statements
            if tokens[0] != "-":
                raise Unreadable(f"{path}:{number}: not read in {section}: {line.strip()}")
            words = []
            complete = True
        if complete:
            cut = tokens.index("+") if section == "NETS" and "+" in tokens else len(tokens)
            words += [token for token in tokens[:cut] if token != ";"]
            complete = cut == len(tokens)
        if tokens[-1] == ";":
            statements.append(words)
            words = None
    raise Unreadable(f"{path}: {section} has no end")


def read_component(words, path):
    component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise Unreadable(f"{path}: component {words[1]} not read at '{' '.join(words[index:index + 3])}'")
        keyword = words[index + 1]
        if keyword in PLACEMENTS:
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise Unreadable(f"{path}: component {words[1]} has no location")
            component.update(status=keyword, x=int(words[index + 3]), y=int(words[index + 4]),
                             orient=words[index + 6])
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif keyword == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        else:
            raise Unreadable(f"{path}: component {words[1]} has '+ {keyword}', which is not read")
    return component


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "ports": {}, "nets": {}}
    sections = set()
    with open(path) as source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if words == ["END", "DESIGN"]:
                sections.add("END DESIGN")
                break
            if keyword in READ_SECTIONS or keyword in SKIPPED_SECTIONS:
                statements = section_statements(lines, path, keyword)
                sections.add(keyword)
                if keyword in READ_SECTIONS and (len(words) != 3 or int(words[1]) != len(statements)):
                    raise Unreadable(f"{path}:{number}: {keyword} holds {len(statements)} statements")
                if keyword == "COMPONENTS":
                    for statement in statements:
                        design["components"][statement[1]] = read_component(statement, path)
                elif keyword == "PINS":
                    for statement in statements:
                        if "NET" not in statement:
                            raise Unreadable(f"{path}: pin {statement[1]} has no net")
                        net = statement[statement.index("NET") + 1]
                        design["ports"][statement[1]] = net
                elif keyword == "NETS":
                    for statement in statements:
                        body = statement[2:]
                        if len(body) % 4 or any(body[index] != "(" or body[index + 3] != ")"
                                                for index in range(0, len(body), 4)):
                            raise Unreadable(f"{path}: net {statement[1]} has connections that are not read")
                        design["nets"][statement[1]] = [(body[index + 1], body[index + 2])
                                                        for index in range(0, len(body), 4)]
            elif keyword in HEADER_STATEMENTS and words[-1] == ";":
                if keyword == "UNITS":
                    design["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    values = [int(word) for word in words[1:-1] if word not in "()"]
                    design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            else:
                raise Unreadable(f"{path}:{number}: not read: {line.strip()[:80]}")
    missing = [name for name in sorted(READ_SECTIONS | {"END DESIGN"}) if name not in sections]
    missing += [name.upper() for name in ("units", "die") if design[name] is None]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return design


# LATTICE
# The same rule as the layout's spare_lattice.tcl: rows at most pitch apart over each rectangle of the L-shaped
# core, points 2 x pitch apart along a row, every other row shifted by pitch.

def lattice(width, height, margin, pitch):
    notch_x = width / 2 - margin
    notch_y = height / 2 - margin
    points = []
    taken = set()
    for left, right, bottom, top in ((margin, notch_x, margin, height - margin),
                                     (notch_x, width - margin, margin, notch_y)):
        rows = math.ceil((top - bottom) / pitch - 1e-9)
        row_pitch = (top - bottom) / rows
        for row in range(rows + 1):
            y = bottom + row * row_pitch
            x = left + (row % 2) * pitch
            while x < right + pitch - 1e-6:
                point = (min(x, right), y)
                if f"{point[0]:.3f} {point[1]:.3f}" not in taken:
                    taken.add(f"{point[0]:.3f} {point[1]:.3f}")
                    points.append(point)
                x += 2 * pitch
    return points


# ECO EDITS
# The metal-only ECO names each edit on a line of its own, 'eco_move_pin INSTANCE/PIN NET', below a comment that
# says what it makes. Words are read as Tcl reads them, and one with a substitution is not read. DEF names carry
# backslashes before brackets that a Tcl word may not, so names are matched without their backslashes.

def tcl_words(line, where):
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
        elif line[index] == "{":
            close = line.find("}", index)
            if close < 0 or (close + 1 < len(line) and not line[close + 1].isspace()):
                raise Unreadable(f"{where}: braces not read")
            words.append(line[index + 1:close])
            index = close + 1
        else:
            word = ""
            while index < len(line) and not line[index].isspace():
                if line[index] == "\\" and index + 1 < len(line):
                    word += line[index + 1]
                    index += 2
                elif line[index] in "$[]{}\";":
                    raise Unreadable(f"{where}: substitution or quoting not read at '{line[index:index + 20]}'")
                else:
                    word += line[index]
                    index += 1
            words.append(word)
    return words


def read_edits(path):
    edits = []
    comment = ""
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            comment = ""
        elif text.startswith("#"):
            comment = text.lstrip("#").strip()
        else:
            words = tcl_words(text, f"{path}:{number}")
            if len(words) != 3 or words[0] != EDIT_COMMAND or "/" not in words[1]:
                raise Unreadable(f"{path}:{number}: not an edit line: {text[:80]}")
            instance, pin = words[1].rsplit("/", 1)
            edits.append({"line": number, "instance": instance, "pin": pin, "net": words[2], "comment": comment})
            comment = ""
    if not edits:
        raise Unreadable(f"{path}: no edit lines")
    return edits


def plain(name):
    return name.replace("\\", "")


def read_base_list(path):
    with open(path) as source:
        rows = list(csv.reader(line for line in source if not line.startswith("#")))
    if not rows or rows[0][:5] != ["name", "master", "x_um", "y_um", "orientation"]:
        raise Unreadable(f"{path}: not a spare-cell list")
    return {row[0]: row[1:5] for row in rows[1:]}


# CONNECTIVITY

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.net_of[connection] = net

    def master(self, component):
        return self.masters[self.design["components"][component]["master"]]

    def kind(self, component):
        return self.design["components"][component]["master"]

    def drivers(self, net):
        found = []
        for component, pin in self.design["nets"].get(net, []):
            if component == "PIN":
                found.append(("PIN", pin))
            elif self.master(component)["pins"].get(pin, {}).get("direction") == "OUTPUT":
                found.append((component, pin))
        return found

    def loads(self, net):
        found = []
        for component, pin in self.design["nets"].get(net, []):
            if component == "PIN" or self.master(component)["pins"].get(pin, {}).get("direction") == "INPUT":
                found.append((component, pin))
        return found

    def single_stage(self, component):
        master = self.master(component)
        return (self.kind(component).startswith(SINGLE_STAGE) and len(signal_pins(master, "INPUT")) == 1
                and len(signal_pins(master, "OUTPUT")) == 1)

    # The driver of a net behind any buffers or inverters
    def source(self, net, through):
        for _ in range(64):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None
            component, pin = drivers[0]
            if component == "PIN" or not self.kind(component).startswith(through) \
                    or not self.single_stage(component):
                return drivers[0]
            net = self.net_of.get((component, signal_pins(self.master(component), "INPUT")[0]))
        return None

    # Scan inputs and scan_out ports that a net reaches through buffers and inverters
    def scan_sinks(self, net, depth=0):
        found = []
        for component, pin in self.loads(net):
            if component == "PIN":
                if pin.startswith(SCAN_OUT_PORTS):
                    found.append(("PIN", pin))
            elif pin == SCAN_IN_PIN:
                found.append((component, pin))
            elif self.single_stage(component) and depth < 64:
                output = self.net_of.get((component, signal_pins(self.master(component), "OUTPUT")[0]))
                if output:
                    found += self.scan_sinks(output, depth + 1)
        return found

    # Whether the port reaches the net backwards through any cells, clock gates by their clock pin alone
    def reached_from_port(self, net, port):
        seen = set()
        nets = [net]
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.drivers(net):
                if component == "PIN":
                    if pin == port:
                        return True
                    continue
                master = self.master(component)
                inputs = clock_pins(master) or signal_pins(master, "INPUT")
                nets += [self.net_of[(component, name)] for name in inputs if (component, name) in self.net_of]
        return False


# CHECKS

def resolve_edits(design, masters, edits):
    components = {plain(name): name for name in design["components"]}
    nets = {plain(name): name for name in design["nets"]}
    edited = {}
    faults = []
    for edit in edits:
        where = f"line {edit['line']}"
        component = edit["instance"] if edit["instance"] in design["components"] \
            else components.get(plain(edit["instance"]))
        if component is None:
            faults.append(f"{where}: no instance {edit['instance']}")
            continue
        if edit["pin"] not in masters[design["components"][component]["master"]]["pins"]:
            faults.append(f"{where}: {design['components'][component]['master']} has no pin {edit['pin']}")
            continue
        if (component, edit["pin"]) in edited:
            faults.append(f"{where}: {component}/{edit['pin']} edited twice")
        if not edit["comment"]:
            faults.append(f"{where}: no comment above the edit")
        net = edit["net"] if edit["net"] in design["nets"] else nets.get(plain(edit["net"]), edit["net"])
        edited[(component, edit["pin"])] = (net, edit)
    return edited, faults


def check(design, masters, settings, clock_tree, report, edits=None, base=None):
    units = design["units"]
    prefix = settings["SPARE_PREFIX"]
    group_masters = sorted(settings["SPARE_GROUP"].split() + [settings["SPARE_TIE"]])
    tie_master = settings["SPARE_TIE"]
    netlist = Netlist(design, masters)
    components = design["components"]

    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        raise Unreadable(f"masters not in the LEF: {', '.join(unknown[:4])}")
    edited, edit_faults = resolve_edits(design, masters, edits) if edits is not None else ({}, [])

    groups = defaultdict(list)
    misnamed = []
    for name in components:
        if name.startswith(prefix):
            match = re.fullmatch(rf"{re.escape(prefix)}(\d+)_([a-z0-9_]+)", name)
            if match:
                groups[int(match.group(1))].append(name)
            else:
                misnamed.append(name)
    report.result("names", not misnamed and bool(groups),
                  f"{sum(len(cells) for cells in groups.values())} cells named {prefix}<group>_<role>"
                  + (f", not so: {', '.join(misnamed[:4])}" if misnamed else ""))

    # Groups
    x0, y0, x1, y1 = design["die"]
    points = lattice((x1 - x0) / units, (y1 - y0) / units, float(settings["CORE_MARGIN"]),
                     float(settings["SPARE_PITCH"]))
    indices = sorted(groups)
    complete = indices == list(range(len(points)))
    report.result("groups", complete, f"{len(groups)} groups numbered from 0, against {len(points)} lattice points")

    wrong = [index for index in indices if sorted(components[name]["master"] for name in groups[index])
             != group_masters]
    report.result("masters", not wrong, f"{len(indices) - len(wrong)} groups of exactly {len(group_masters)} cells"
                  + (f", wrong in groups {wrong[:6]}" if wrong else ""))

    # Ties and open outputs
    untied = []
    shared = []
    driven = []
    flops = []
    for index in indices:
        ties = [name for name in groups[index] if components[name]["master"] == tie_master]
        tie_net = None
        if len(ties) == 1:
            tie_net = netlist.net_of.get((ties[0], signal_pins(netlist.master(ties[0]), "OUTPUT")[0]))
        members = set(groups[index])
        if tie_net:
            shared += [f"{component}/{pin}" for component, pin in design["nets"][tie_net]
                       if component not in members and (component, pin) not in edited]
        for name in groups[index]:
            master = netlist.master(name)
            if name in ties:
                continue
            if clock_pins(master):
                flops.append(name)
                inputs = [DATA_PIN]
            else:
                inputs = signal_pins(master, "INPUT")
                for pin in signal_pins(master, "OUTPUT"):
                    if (name, pin) in edited:
                        continue
                    net = netlist.net_of.get((name, pin))
                    if net and len(design["nets"][net]) > 1:
                        driven.append(f"{name}/{pin} on {net}")
            for pin in inputs:
                if (name, pin) in edited:
                    continue
                net = netlist.net_of.get((name, pin))
                if tie_net is None or net != tie_net:
                    untied.append(f"{name}/{pin} on {net or 'no net'}")
    excepted = ", edited pins excepted" if edits is not None else ""
    report.result("ties", not untied, f"every logic input and flop D on its group's tie{excepted}"
                  + (f", not so: {', '.join(untied[:4])} ({len(untied)})" if untied else ""))
    report.result("tie nets", not shared, f"no pin outside the group on a tie net{excepted}"
                  + (f", but {', '.join(shared[:4])} ({len(shared)})" if shared else ""))
    report.result("outputs", not driven, f"combinational spare outputs open{excepted}"
                  + (f", but {', '.join(driven[:4])} ({len(driven)})" if driven else ""))

    # Spare flops: scan enable, clock and chain
    enable = []
    clock = []
    chain_in = []
    chain_out = []
    for name in flops:
        net = netlist.net_of.get((name, SCAN_ENABLE_PIN))
        source = netlist.source(net, ("BUF", "HB")) if net else None
        if source != ("PIN", SCAN_ENABLE_PORT):
            enable.append(name)

        pin = clock_pins(netlist.master(name))[0]
        net = netlist.net_of.get((name, pin))
        drivers = netlist.drivers(net) if net else []
        driver = drivers[0][0] if len(drivers) == 1 else "PIN"
        if driver == "PIN" or netlist.master(driver)["class"] in ("CORE TIELOW", "CORE TIEHIGH"):
            good = False
        elif clock_tree and not netlist.kind(driver).startswith(CLOCK_TREE_CELLS):
            good = False
        else:
            good = netlist.reached_from_port(net, CLOCK_PORT)
        if not good:
            clock.append(f"{name} on {net or 'no net'}")

        net = netlist.net_of.get((name, SCAN_IN_PIN))
        source = netlist.source(net, SINGLE_STAGE) if net else None
        if not source or not (source[0] == "PIN" and source[1].startswith(SCAN_IN_PORTS)
                              or source[0] != "PIN" and source[1] == SCAN_OUTPUT_PIN
                              and SCAN_IN_PIN in netlist.master(source[0])["pins"]):
            chain_in.append(name)
        net = netlist.net_of.get((name, SCAN_OUTPUT_PIN))
        if not net or not netlist.scan_sinks(net):
            chain_out.append(name)
    report.result("scan enable", not enable, f"{len(flops) - len(enable)} spare flops on {SCAN_ENABLE_PORT}"
                  + (f", not so: {', '.join(enable[:4])}" if enable else ""))
    tree = "a buffer or clock gate of the tree" if clock_tree else "a cell"
    report.result("clock", not clock, f"spare flops clocked from {CLOCK_PORT} through {tree}"
                  + (f", not so: {', '.join(clock[:4])}" if clock else ""))
    report.result("chain", not chain_in and not chain_out,
                  f"{len(flops) - len(set(chain_in + chain_out))} spare flops between a scan output and a scan input"
                  + (f", SI not so: {', '.join(chain_in[:4])}" if chain_in else "")
                  + (f", QN not so: {', '.join(chain_out[:4])}" if chain_out else ""))

    # Placement
    spares = [name for index in indices for name in groups[index]]
    loose = [name for name in spares if components[name]["status"] != "FIXED"]
    report.result("fixed", not loose, f"{len(spares) - len(loose)} of {len(spares)} spare cells FIXED"
                  + (f", not so: {', '.join(loose[:4])}" if loose else ""))

    def box(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / units, component["y"] / units
        return x, y, x + width, y + height

    placed = all(components[name]["x"] is not None for name in spares)
    centres = {}
    for index in indices if placed else []:
        boxes = [box(name) for name in groups[index]]
        centres[index] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    spare_set = set(spares)
    cells = [name for name, component in components.items()
             if name not in spare_set and masters[component["master"]]["class"].startswith("CORE")
             and not masters[component["master"]]["class"].startswith(PHYSICAL_CLASSES)]
    unplaced = [name for name in cells if components[name]["x"] is None]
    reach = float(settings["SPARE_REACH"])
    worst = (0.0, None, None)
    if centres and cells and not unplaced:
        points = list(centres.items())
        for name in cells:
            left, bottom, right, top = box(name)
            x, y = (left + right) / 2, (bottom + top) / 2
            distance, index = min((abs(x - gx) + abs(y - gy), index) for index, (gx, gy) in points)
            if distance > worst[0]:
                worst = (distance, name, index)
        report.result("reach", worst[0] <= reach, f"worst {worst[0]:.2f} um against {reach:g} um, cell {worst[1]}, "
                      f"group {worst[2]}")
    else:
        report.result("reach", False, f"not measured: {len(cells)} standard cells, {len(unplaced)} unplaced, "
                      f"{len(centres)} placed groups")

    used = {component for component, _ in edited if component in spare_set}
    used_groups = {index for index in indices if used & set(groups[index])}
    if edits is not None:
        check_use(design, netlist, spares, edited, edit_faults, base, report)

    area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
               for name in spares)
    print(f"figures: groups {len(groups)}, cells {len(spares)}, area {area:.1f} um2, worst reach {worst[0]:.2f} um"
          + (f", used cells {len(used)}, used groups {len(used_groups)}" if edits is not None else ""))
    return groups


# The ECO's edits against the DEF, and every spare cell against release 1.4's list
def check_use(design, netlist, spares, edited, edit_faults, base, report):
    components = design["components"]
    report.result("edits", not edit_faults, f"{len(edited)} pins edited, each below a comment and on a pin that the "
                  "DEF holds" + (f", not so: {', '.join(edit_faults[:4])} ({len(edit_faults)})" if edit_faults else ""))

    moved = [f"{component}/{pin} on {netlist.net_of.get((component, pin), 'no net')}, not {net}"
             for (component, pin), (net, _) in edited.items() if netlist.net_of.get((component, pin)) != net]
    report.result("connections", not moved, "every edited pin on the net that its edit names"
                  + (f", not so: {', '.join(moved[:4])} ({len(moved)})" if moved else ""))

    units = design["units"]
    changed = [f"{name} not in the DEF" for name in sorted(set(base) - set(spares))]
    changed += [f"{name} not in release 1.4" for name in sorted(set(spares) - set(base))]
    for name in sorted(set(base) & set(spares)):
        component = components[name]
        now = [component["master"], "" if component["x"] is None else f"{component['x'] / units:.3f}",
               "" if component["y"] is None else f"{component['y'] / units:.3f}", component["orient"] or ""]
        if now != base[name]:
            changed.append(f"{name} {' '.join(now)}, was {' '.join(base[name])}")
    report.result("place", not changed, f"{len(spares)} spare cells with release 1.4's master, place and orientation"
                  + (f", not so: {', '.join(changed[:4])} ({len(changed)})" if changed else ""))


# With the ECO's edits, the list gives each used cell's function, from the comment above its first edit
def write_list(path, definition, design, groups, uses=None, edit_path=None):
    units = design["units"]
    with open(path, "w") as out:
        out.write(f"# spare cells, written by scripts/spare_cells.py from {definition}"
                  + (f" and {edit_path}" if uses is not None else "") + "\n")
        out.write("name,master,x_um,y_um,orientation,group" + (",use" if uses is not None else "") + "\n")
        for index in sorted(groups):
            for name in sorted(groups[index]):
                component = design["components"][name]
                x = "" if component["x"] is None else f"{component['x'] / units:.3f}"
                y = "" if component["y"] is None else f"{component['y'] / units:.3f}"
                use = ""
                if uses is not None:
                    text = uses.get(name, "")
                    use = "," + ('"' + text.replace('"', '""') + '"' if re.search(r'[,"]', text) else text)
                out.write(f"{name},{component['master']},{x},{y},{component['orient'] or ''},{index}{use}\n")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a placed or routed DEF.")
    parser.add_argument("definition", help="DEF of the block")
    parser.add_argument("--settings", default=SETTINGS, help="the layout's settings file")
    parser.add_argument("--lef", nargs="*", help="cell LEF files (the platform's lef folder by default)")
    parser.add_argument("--clock-tree", action="store_true",
                        help="the clock tree is built, so spare flops hang on a buffer or clock gate of it")
    parser.add_argument("--list", metavar="FILE", help="write the list of spare cells as CSV")
    parser.add_argument("--used", metavar="EDITS", help="the ECO's edit script, which names the spare cells used")
    parser.add_argument("--base-list", default=BASE_LIST, help="release 1.4's spare-cell list, read with --used")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        needed = ["SPARE_PREFIX", "SPARE_GROUP", "SPARE_TIE", "SPARE_PITCH", "SPARE_REACH", "CORE_MARGIN"]
        missing = [name for name in needed if not settings.get(name)]
        if missing:
            raise Unreadable(f"{arguments.settings}: no {', '.join(missing)}")
        lefs = arguments.lef or sorted(glob.glob(os.path.join(settings.get("PLATFORM_DIR", ""), "lef", "*.lef")))
        if not lefs:
            raise Unreadable("no LEF files")
        masters = read_lef(lefs)
        design = read_def(arguments.definition)
        edits = base = uses = None
        if arguments.used:
            edits = read_edits(arguments.used)
            base = read_base_list(arguments.base_list)
        groups = check(design, masters, settings, arguments.clock_tree, report, edits, base)
        if edits is not None:
            names = {plain(name): name for name in design["components"]}
            uses = {}
            for edit in edits:
                name = names.get(plain(edit["instance"]), edit["instance"])
                if name.startswith(settings["SPARE_PREFIX"]):
                    uses.setdefault(name, edit["comment"])
        if arguments.list:
            write_list(arguments.list, arguments.definition, design, groups, uses, arguments.used)
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        report.result("read", False, f"{type(error).__name__}: {error}")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
