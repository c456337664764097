#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CUT_LAYERS = ["V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
MIN_CHANNEL_UM = 5.0
DENSITY_SPREAD = 0.10

# The routed layout fills every gap with fillers and decaps, so both stay out of the area figures.
FILL_CELLS = ("FILLER", "DECAP")


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, ok=True):
        mark = "ok" if ok else "MISS"
        print(f"{mark:5} {name}: {value}")
        if not ok:
            self.misses += 1


# SETTINGS

# A settings file of a later release includes the one that it builds on, through a path relative to its own folder.
def read_settings(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        if line.lstrip().startswith("include"):
            raise ValueError(f"include not understood in {path}: {line.strip()}")
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)", line)
        if match:
            if "+=" in line.split("#")[0] and match.group(1) in settings:
                settings[match.group(1)] += " " + match.group(2).strip()
            else:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# LEF

def read_lef(paths):
    masters = {}
    layers = []
    for path in paths:
        name = None
        pins = {}
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and pin is None and len(words) == 2:
                layers.append(words[1])
            elif words[0] == "MACRO":
                name, pins = words[1], {}
            elif words[0] == "SIZE" and name:
                masters[name] = {"size": (float(words[1]), float(words[3])), "pins": pins}
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters, layers


def read_technology(path):
    widths = {}
    vias = {}
    layer = via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif words[0] == "LAYER" and via:
            vias[via].add(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] in (layer, via):
            layer = via = None
    return widths, vias


# DEF

def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path, tech_vias=None):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in row.groups())
        design["rows"].append((x, y, x + count * step))

    # Unplaced components (as in a floorplan) have no position.
    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        name, master = statement.split()[1:3]
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        else:
            design["components"][name] = (master, None, None, None)

    design["pins"] = {}
    design["pin_layers"] = set()
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        for layer in re.findall(r"\+ LAYER (\S+)", statement):
            design["pin_layers"].add(layer)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        shapes = [tuple(int(v) for v in s) for s in
                  re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        if place:
            x, y = int(place.group(1)), int(place.group(2))
            design["pins"][name] = [(x + a, y + b, x + c, y + d) for a, b, c, d in shapes] or [(x, y, x, y)]

    design["vias"] = {}
    for statement in statements(text, "VIAS"):
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if layers:
            design["vias"][name] = layers.groups()
        else:
            design["vias"][name] = tuple(sorted(set(re.findall(r"\+ RECT (\S+)", statement))))

    # Shapes of special nets as (net, layer, box) and vias as (net, via, x, y).
    design["special_shapes"] = []
    design["special_vias"] = []
    for statement in statements(text, "SPECIALNETS"):
        net = statement.split()[1]
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = segment.split()
            layer, width = words[0], int(words[1])
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            via = re.search(r"\)\s+(\w+)\s*$", segment.strip())
            coordinates = []
            for x, y in points:
                last = coordinates[-1] if coordinates else (0, 0)
                coordinates.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if via and via.group(1) in design["vias"] or (via and len(coordinates) == 1):
                x, y = coordinates[0]
                design["special_vias"].append((net, via.group(1), x, y))
            elif len(coordinates) >= 2:
                # Special wires end flush with their points and spread half their width across.
                half = width // 2
                for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                    across_x = half if x1 == x2 else 0
                    across_y = half if y1 == y2 else 0
                    box = (min(x1, x2) - across_x, min(y1, y2) - across_y,
                           max(x1, x2) + across_x, max(y1, y2) + across_y)
                    design["special_shapes"].append((net, layer, box))
        for layer, a, b, c, d in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            design["special_shapes"].append((net, layer, (int(a), int(b), int(c), int(d))))

    design["nets"] = {}
    design["net_layers"] = set()
    design["wires"] = []
    design["net_vias"] = []
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            design["net_layers"].add(layer)
        if re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement):
            read_wiring(name, statement, design, tech_vias or {})
    design["routed"] = bool(design["wires"] or design["net_vias"])
    return design


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# Regular wiring as (net, layer, centre line) and vias as (net, via, x, y). After a via the path goes on in the
# via's other metal, which is why the vias' layers are needed here.
def read_wiring(net, statement, design, tech_vias):
    wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement, maxsplit=1)[1]
    wiring = re.split(r"\+ [A-Z]", wiring)[0]
    for path in re.split(r"\bNEW\b", wiring):
        tokens = re.findall(r"[()]|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                index += 2
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    design["wires"].append((net, layer, (min(last[0], x), min(last[1], y),
                                                         max(last[0], x), max(last[1], y))))
                last = (x, y)
                index = end + 1
            elif token == "RECT":
                a, b, c, d = (int(value) for value in tokens[index + 2:index + 6])
                design["wires"].append((net, layer, (last[0] + a, last[1] + b, last[0] + c, last[1] + d)))
                index += 7
            elif token == "VIRTUAL":
                last = (int(tokens[index + 2]), int(tokens[index + 3]))
                index += 5
            else:
                design["net_vias"].append((net, token, last[0], last[1]))
                layers = design["vias"].get(token) or tech_vias.get(token, ())
                others = [other for other in layers if other in ROUTING_LAYERS and other != layer]
                layer = others[0] if len(others) == 1 else f"after {token}"
                index += 2 if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS else 1


# GEOMETRY

def overlaps_notch(box, notch):
    return box[2] > notch[0] and box[3] > notch[1] and box[0] < notch[2] and box[1] < notch[3]


def component_box(component, masters, units):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bit_name(bus, index):
    return f"{bus}[{index}]"


# CHECKS

def check_utilization(report, design, floorplan, masters, settings):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    margin = float(settings["CORE_MARGIN"])
    core = (width - 2 * margin) * (height - 2 * margin) - width * height / 4
    report.figure("die", f"{width:.3f} x {height:.3f} um, L-shaped core {core:.1f} um2")

    def area(source, taps):
        total = 0.0
        for master, *_ in source["components"].values():
            if master not in masters:
                continue
            if not taps and master.startswith("TAPCELL"):
                continue
            if master.startswith(FILL_CELLS):
                continue
            size = masters[master]["size"]
            total += size[0] * size[1]
        return total

    target = float(settings["CORE_UTILIZATION_TARGET"])
    if floorplan:
        start = 100 * area(floorplan, False) / core
        report.figure("starting utilization (floorplan, cells and macros over the L)",
                      f"{start:.2f}% against {target:.0f}%", abs(start - target) <= 1.0)
    placed = 100 * area(design, True) / core
    report.figure("placed utilization (taps and repair included)", f"{placed:.2f}%", placed < 100)


def check_notch(report, design, masters, widths):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    notch = ((x0 + x1) / 2, (y0 + y1) / 2, x1, y1)
    cells = [name for name, component in design["components"].items()
             if component[0] in masters and component[1] is not None
             and overlaps_notch(component_box(component, masters, units), notch)]
    report.figure("cells in the notch", len(cells), not cells)
    rows = [row for row in design["rows"] if overlaps_notch((row[0], row[1], row[2], row[1] + 1), notch)]
    report.figure("rows in the notch", len(rows), not rows)
    pins = [name for name, boxes in design["pins"].items() if any(overlaps_notch(box, notch) for box in boxes)]
    report.figure("pins in the notch", len(pins), not pins)
    straps = [shape for shape in design["special_shapes"] if overlaps_notch(shape[2], notch)]
    vias = [via for via in design["special_vias"] if overlaps_notch((via[2], via[3], via[2], via[3]), notch)]
    report.figure("supply wires and vias in the notch", len(straps) + len(vias), not straps and not vias)
    report.figure("signal wiring layers", sorted(design["net_layers"]) or "none (unrouted)")
    if design["routed"]:
        # Regular wires spread half the layer's width to each side and past each end point.
        inside = set()
        for net, layer, box in design["wires"]:
            half = round(widths.get(layer, 0.0) * units / 2)
            if overlaps_notch((box[0] - half, box[1] - half, box[2] + half, box[3] + half), notch):
                inside.add(net)
        inside.update(via[0] for via in design["net_vias"]
                      if overlaps_notch((via[2], via[3], via[2], via[3]), notch))
        report.figure("signal nets with wires or vias in the notch", sorted(inside)[:4] or 0, not inside)


def check_pins(report, design):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    lanes = len([name for name in design["pins"] if name.startswith("in_data[")]) // 12
    half = lanes // 2

    def centre(name):
        boxes = design["pins"][name]
        return ((boxes[0][0] + boxes[0][2]) / 2, (boxes[0][1] + boxes[0][3]) / 2)

    def order(bus, controls):
        names = [bit_name(bus, index) for index in range(12 * half)]
        names += controls
        names += [bit_name(bus, index) for index in range(12 * half, 12 * lanes)]
        return names

    west = order("in_data", ["in_valid", "in_mark", "in_sof", "rst_n", "in_ready"])
    east = order("out_data", ["out_valid", "out_mark", "out_sof"])
    south = [name for name in design["pins"] if name.startswith("scan_") or name == "clk"]

    misplaced = [name for name in west if abs(centre(name)[0] - x0) > 0.5 * units]
    misplaced += [name for name in east if abs(centre(name)[0] - x1) > 0.5 * units
                  or centre(name)[1] > (y0 + y1) / 2]
    misplaced += [name for name in south if abs(centre(name)[1] - y0) > 0.5 * units]
    report.figure(f"pins off their edge (west {len(west)}, east {len(east)}, south {len(south)})",
                  misplaced[:4] or 0, not misplaced)

    for side, names in (("west", west), ("east", east)):
        by_height = sorted(names, key=lambda name: centre(name)[1])
        misordered = [name for name, expected in zip(by_height, names) if name != expected]
        report.figure(f"{side} pins out of lane order (lane 0 south)", misordered[:4] or 0, not misordered)
    pair = [name for name in sorted(west, key=lambda name: centre(name)[1]) if name in ("rst_n", "in_ready")]
    positions = sorted(west, key=lambda name: centre(name)[1])
    adjacent = abs(positions.index("rst_n") - positions.index("in_ready")) == 1
    report.figure("rst_n next to in_ready", adjacent, adjacent and len(pair) == 2)


def check_macros(report, design, masters, settings):
    units = design["units"]
    sram = settings["SRAM_MASTER"]
    macros = sorted((name for name, component in design["components"].items() if component[0] == sram),
                    key=natural_key)
    report.figure("SRAM macros", len(macros), len(macros) > 0)
    if not macros:
        return
    boxes = {name: component_box(design["components"][name], masters, units) for name in macros}
    middle = sorted((box[0] + box[2]) / 2 for box in boxes.values())
    split = (middle[0] + middle[-1]) / 2
    # Pins lie on the west edge in N and FS, on the east edge in FN and S.
    wrong = []
    for name in macros:
        west = (boxes[name][0] + boxes[name][2]) / 2 < split
        if design["components"][name][3] not in (("N", "FS") if west else ("FN", "S")):
            wrong.append(name)
    report.figure("macros whose pins do not face their column's logic", len(wrong), not wrong)

    heights = [boxes[name][1] for name in macros]
    report.figure("macros in lane order, south to north", heights == sorted(heights), heights == sorted(heights))

    rows = design["rows"]
    core_x = min(row[0] for row in rows)
    off_grid = [name for name in macros
                if (boxes[name][0] - core_x) % 54 or boxes[name][1] % 270]
    report.figure("macros off the placement grid", len(off_grid), not off_grid)

    narrowest = None
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2], 0)
            gap_y = max(b[1] - a[3], a[1] - b[3], 0)
            gap = max(gap_x, gap_y) / units
            narrowest = gap if narrowest is None else min(narrowest, gap)
    if narrowest is not None:
        report.figure("narrowest channel between macros", f"{narrowest:.2f} um", narrowest >= MIN_CHANNEL_UM)

    unreached = []
    for name in macros:
        box = boxes[name]
        for net in ("VDD", "VSS"):
            reached = [via for via in design["special_vias"] if via[0] == net
                       and "M4" in design["vias"].get(via[1], ()) and "M5" in design["vias"].get(via[1], ())
                       and box[0] <= via[2] <= box[2] and box[1] <= via[3] <= box[3]]
            if not reached:
                unreached.append(f"{name} {net}")
    report.figure("SRAM supply pins without an M4-M5 via", len(unreached), not unreached)


def check_chains(report, design, masters, settings):
    chains = int(settings["SCAN_CHAINS"])
    limit = int(settings["SCAN_CHAIN_LIMIT"])
    loads = {}
    drivers = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                continue
            master = design["components"].get(instance, ("",))[0]
            direction = masters.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_net = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                port_net[pin] = net

    # A chain may pass buffers and inverters that repair put in: every cell with one input and one output.
    def passes(master):
        directions = list(masters[master]["pins"].values())
        return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1

    def next_stops(net, seen):
        found = []
        for instance, pin in loads.get(net, []):
            master = design["components"][instance][0]
            if pin == "SI" and master.startswith("SDFH"):
                found.append(instance)
            elif passes(master) and instance not in seen:
                seen.add(instance)
                output = [drivers[(instance, name)] for name, direction in masters[master]["pins"].items()
                          if direction == "OUTPUT" and (instance, name) in drivers]
                for out in output:
                    found.extend(next_stops(out, seen))
        return found

    def reaches_port(net, port, seen):
        if net == port_net.get(port):
            return True
        for instance, pin in loads.get(net, []):
            master = design["components"][instance][0]
            if passes(master) and instance not in seen:
                seen.add(instance)
                for name, direction in masters[master]["pins"].items():
                    if direction == "OUTPUT" and (instance, name) in drivers:
                        if reaches_port(drivers[(instance, name)], port, seen):
                            return True
        return False

    lengths = []
    chained = set()
    broken = []
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        length = 0
        while net is not None:
            stops = next_stops(net, set())
            if len(stops) != 1:
                if not reaches_port(net, f"scan_out[{chain}]", set()):
                    broken.append(chain)
                break
            flop = stops[0]
            if flop in chained:
                broken.append(chain)
                break
            chained.add(flop)
            length += 1
            net = drivers.get((flop, "QN"))
        lengths.append(length)
    flops = [name for name, component in design["components"].items() if component[0].startswith("SDFH")]
    unscanned = [name for name, component in design["components"].items()
                 if re.match(r"(DFF|DHL|DLL|SDFL)", component[0])]
    report.figure("scan chains", f"{chains}, lengths {min(lengths)} to {max(lengths)} (limit {limit})",
                  max(lengths) <= limit and max(lengths) - min(lengths) <= 1 and not broken)
    report.figure("chains that do not run from scan_in to scan_out", broken or 0, not broken)
    report.figure("scan flops on no chain", len(flops) - len(chained), len(flops) == len(chained))
    report.figure("registers without scan", len(unscanned), not unscanned)


def check_layers(report, design, settings, tech_layers, tech_vias):
    top = settings["MAX_ROUTING_LAYER"]
    bottom = settings["MIN_ROUTING_LAYER"]
    allowed = ROUTING_LAYERS[:ROUTING_LAYERS.index(top) + 1] + CUT_LAYERS[:ROUTING_LAYERS.index(top) + 1]
    report.figure("routing layers of the flow", f"{bottom} to {top}", top == "M7" and bottom == "M2")
    removed = [layer for layer in ("M8", "M9", "V7", "V8", "V9") if layer in tech_layers]
    report.figure("removed layers left in the technology LEF", removed or 0, not removed)
    used = set(design["pin_layers"]) | design["net_layers"]
    used |= {shape[1] for shape in design["special_shapes"]}
    for via in design["special_vias"]:
        used |= set(design["vias"].get(via[1], ()))
    used |= {wire[1] for wire in design["wires"]}
    unknown = set()
    for via in {via[1] for via in design["net_vias"]}:
        layers = design["vias"].get(via) or tech_vias.get(via)
        if layers:
            used |= set(layers)
        else:
            unknown.add(via)
    if design["routed"]:
        report.figure("signal vias defined in neither the DEF nor the technology LEF", sorted(unknown)[:4] or 0,
                      not unknown)
    above = sorted(layer for layer in used if layer not in allowed)
    report.figure("shapes above M7", above or 0, not above)


def check_density(report, design, masters):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    mid_x, mid_y = (x0 + x1) / 2, (y0 + y1) / 2
    quarters = {
        "south-west": (x0, y0, mid_x, mid_y),
        "north-west": (x0, mid_y, mid_x, y1),
        "south-east": (mid_x, y0, x1, mid_y),
        "notch (north-east)": (mid_x, mid_y, x1, y1),
    }
    row_height = 270
    density = {}
    for name, (left, bottom, right, top) in quarters.items():
        rows = sum(max(0, min(row[2], right) - max(row[0], left)) * row_height
                   for row in design["rows"] if bottom <= row[1] < top)
        cells = 0.0
        for component in design["components"].values():
            master = component[0]
            if master not in masters or masters[master].get("block") or component[1] is None:
                continue
            if master.startswith(FILL_CELLS):
                continue
            box = component_box(component, masters, units)
            centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if left <= centre_x < right and bottom <= centre_y < top:
                cells += (box[2] - box[0]) * (box[3] - box[1])
        density[name] = (cells / rows if rows else 0.0, cells / units / units, rows / units / units)
    occupied = [density[name][0] for name in list(quarters)[:3]]
    mean = sum(occupied) / 3
    for name in quarters:
        value, cells, rows = density[name]
        if name.startswith("notch"):
            report.figure(f"density {name}", f"{value:.3f} ({cells:.0f} of {rows:.0f} um2)", cells == 0)
        else:
            report.figure(f"density {name}", f"{value:.3f} ({cells:.0f} of {rows:.0f} um2), mean {mean:.3f}",
                          abs(value - mean) <= DENSITY_SPREAD * mean)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF and the flow's settings to the "
                                     "floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--platform", required=True, help="derived platform folder")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("def_file", help="placed or routed DEF")
    args = parser.parse_args()

    settings = read_settings(args.config)
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs.append(os.path.join(args.platform, "lef", f"{settings['SRAM_MASTER']}.lef"))
    masters, _ = read_lef(lefs)
    masters[settings["SRAM_MASTER"]]["block"] = True
    technology = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    _, tech_layers = read_lef([technology])
    widths, tech_vias = read_technology(technology)

    try:
        design = read_def(args.def_file, tech_vias)
        floorplan = read_def(args.floorplan) if args.floorplan else None
    except OSError as error:
        print(f"FAIL DEF not read: {error}")
        return 2
    report = Report()
    check_utilization(report, design, floorplan, masters, settings)
    check_notch(report, design, masters, widths)
    check_pins(report, design)
    check_macros(report, design, masters, settings)
    check_chains(report, design, masters, settings)
    check_layers(report, design, settings, tech_layers, tech_vias)
    check_density(report, design, masters)
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
