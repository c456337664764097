#!/usr/bin/env python3
import argparse
import re
import sys

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


class WiringError(Exception):
    pass


# LEF
# Default widths of the routing layers, the shapes of the fixed vias and the pin shapes of the cells, in DEF units.

def read_lefs(paths, units):
    widths = {}
    areas = {}
    vias = {}
    macros = {}
    for path in paths:
        layer = None
        via = None
        macro = None
        pin = None
        shape_layer = None
        for raw in open(path):
            line = raw.split("#")[0].strip()
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and via is None and len(words) == 2:
                layer = words[1]
                continue
            if layer and words[0] == "WIDTH" and layer in ROUTING and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
                continue
            if layer and words[0] == "AREA" and layer in ROUTING and layer not in areas:
                areas[layer] = round(float(words[1]) * units * units)
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
                continue
            if words[0] == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = []
                continue
            if via and words[0] == "LAYER":
                shape_layer = words[1]
                continue
            if via and words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                vias[via].append((shape_layer, (x1, y1, x2, y2)))
                continue
            if via and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
                continue
            if macro and words[0] == "SIZE":
                macros[macro]["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                continue
            if macro and words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = []
                continue
            if pin and words[0] == "LAYER":
                shape_layer = words[1]
                continue
            if pin and words[0] in ("RECT", "POLYGON"):
                values = [round(float(value) * units) for value in words[1:]]
                xs, ys = values[0::2], values[1::2]
                macros[macro]["pins"][pin].append((shape_layer, (min(xs), min(ys), max(xs), max(ys))))
                continue
            if pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
                continue
            if macro and words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
    missing = [name for name in ROUTING if name not in widths]
    if missing:
        raise WiringError(f"no default width for {' '.join(missing)} in the LEFs")
    read_lefs.areas = areas
    return widths, vias, macros


# DEF
# The DEF is kept as lines. A net is the span of lines from its "- name" line to the line that ends with ";".

def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        raise WiringError(f"no {name} section")
    return start, end


def split_entries(lines, start, end):
    entries = []
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            raise WiringError(f"line {index + 1} not read: {lines[index][:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries.append(lines[first:index + 1])
        index += 1
    return entries


def entry_name(entry):
    return entry[0].split()[1]


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def def_vias(lines, units_scale):
    vias = {}
    start, end = section(lines, "VIAS")
    for entry in split_entries(lines, start, end):
        text = " ".join(entry)
        name = entry_name(entry)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\S+) (\S+) (\S+) .*\+ CUTSPACING (\d+) (\d+) .*"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*\+ ROWCOL (\d+) (\d+)", text)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
            width = int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)
            height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            shapes = [(bottom, (-width // 2 - int(bx), -height // 2 - int(by), width // 2 + int(bx), height // 2 + int(by))),
                      (cut, (-width // 2, -height // 2, width // 2, height // 2)),
                      (top, (-width // 2 - int(tx), -height // 2 - int(ty), width // 2 + int(tx), height // 2 + int(ty)))]
        if not shapes:
            raise WiringError(f"via {name} not read")
        vias[name] = shapes
    return vias


def nondefault_widths(lines):
    rules = {}
    try:
        start, end = section(lines, "NONDEFAULTRULES")
    except WiringError:
        return rules
    for entry in split_entries(lines, start, end):
        text = " ".join(entry)
        rules[entry_name(entry)] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
    return rules


def components(lines):
    placed = {}
    start, end = section(lines, "COMPONENTS")
    for entry in split_entries(lines, start, end):
        text = " ".join(entry)
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            placed[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return placed


# WIRING
# Each element of a net's routing (a segment, a via or a patch) keeps its text, its boxes by layer for the
# connections between elements, and its segments and vias for the held copy.

TOKENS = re.compile(r"\( [^)]* \)|\S+")


def layer_width(layer, net_rule, taper, widths, rules):
    if net_rule and not taper:
        return rules[net_rule].get(layer, widths[layer])
    return widths[layer]


def parse_routing(entry, net_rule, widths, rules, via_shapes):
    text = " ".join(line.strip() for line in entry)
    match = re.search(r"\+ ROUTED (.*?)(?= \+ (?!ROUTED)| ;$)", text)
    if not match:
        return []
    elements = []
    for part in re.split(r"\s+NEW\s+", match.group(1)):
        tokens = TOKENS.findall(part)
        layer = tokens[0]
        if layer not in ROUTING:
            raise WiringError(f"layer {layer} not read in: {part}")
        index = 1
        taper = False
        if index < len(tokens) and tokens[index] == "TAPER":
            taper = True
            index += 1
        width = layer_width(layer, net_rule, taper, widths, rules)
        points = []
        element = {"text": part, "boxes": [], "segments": [], "vias": []}
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("() ").split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if points:
                    px, py, previous = points[-1]
                    half = width // 2
                    if px == x:
                        low, high = (py, y) if py <= y else (y, py)
                        low_ext, high_ext = (previous, extension) if py <= y else (extension, previous)
                        box = (x - half, low - low_ext, x + half, high + high_ext)
                    elif py == y:
                        low, high = (px, x) if px <= x else (x, px)
                        low_ext, high_ext = (previous, extension) if px <= x else (extension, previous)
                        box = (low - low_ext, y - half, high + high_ext, y + half)
                    else:
                        raise WiringError(f"diagonal segment in {part}")
                    element["segments"].append((layer, box))
                points.append((x, y, extension))
                index += 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("() ").split())
                x, y = points[-1][0], points[-1][1]
                element["segments"].append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                index += 2
            elif token in via_shapes:
                x, y = points[-1][0], points[-1][1]
                shapes = via_shapes[token]
                element["vias"].append((layer, x, y, token))
                for via_layer, (x1, y1, x2, y2) in shapes:
                    element["boxes"].append((via_layer, (x + x1, y + y1, x + x2, y + y2)))
                other = [via_layer for via_layer, _ in shapes if via_layer in ROUTING and via_layer != layer]
                if len(other) != 1:
                    raise WiringError(f"via {token} does not join {layer} to one other layer")
                layer = other[0]
                width = layer_width(layer, net_rule, taper, widths, rules)
                points = [(x, y, width // 2)]
                index += 1
            else:
                raise WiringError(f"wiring token {token} not read in: {part}")
        element["boxes"].extend(element["segments"])
        if not element["boxes"]:
            raise WiringError(f"element without shape: {part}")
        elements.append(element)
    return elements


def layers_of(elements):
    return {layer for element in elements for layer, _ in element["boxes"]}


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def connected(first, second):
    return any(layer_a == layer_b and touch(box_a, box_b) for layer_a, box_a in first for layer_b, box_b in second)


def pin_boxes(instance, pin, placed, macros):
    master, x, y, orient = placed[instance]
    width, height = macros[master]["size"]
    boxes = []
    for layer, (x1, y1, x2, y2) in macros[master]["pins"][pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            raise WiringError(f"orientation {orient} of {instance} not handled")
        boxes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
    return boxes


# A branch that served only removed pins is cut back to the rest of the net. Starting at the elements on a removed
# pin, an element goes when the remaining pins stay joined without it, and its neighbours are tried in turn. Patches
# and stubs elsewhere on the net are not tried. No element left may touch a removed pin.
def prune(name, elements, remaining, removed):
    count = len(elements)
    neighbours = {index: {other for other in range(count) if other != index
                          and connected(elements[index]["boxes"], elements[other]["boxes"])} for index in range(count)}
    terminals = [{index for index in range(count) if connected(elements[index]["boxes"], boxes)} for boxes in remaining]
    if any(not group for group in terminals):
        raise WiringError(f"{name}: a remaining pin has no wiring on it")

    def joined(alive):
        groups = [group & alive for group in terminals]
        if any(not group for group in groups):
            return False
        seen = set(groups[0])
        todo = list(seen)
        while todo:
            index = todo.pop()
            for other in neighbours[index] & alive:
                if other not in seen:
                    seen.add(other)
                    todo.append(other)
        return all(group & seen for group in groups)

    alive = set(range(count))
    if not joined(alive):
        raise WiringError(f"{name}: the remaining pins are not joined by the wiring before the cut")
    todo = sorted(index for index in range(count) if any(connected(elements[index]["boxes"], boxes) for boxes in removed))
    tried = set()
    while todo:
        index = todo.pop(0)
        if index in tried or index not in alive:
            continue
        tried.add(index)
        if joined(alive - {index}):
            alive.discard(index)
            todo.extend(sorted(neighbours[index] & alive))
    kept = [elements[index] for index in range(count) if index in alive]
    for boxes in removed:
        if any(connected(element["boxes"], boxes) for element in kept):
            raise WiringError(f"{name}: the wiring left still touches a removed pin")
    return kept, [elements[index] for index in range(count) if index not in alive]


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# A cut can leave a short piece of metal where the branch left the net, under the layer's minimum area. The cut
# segment then stays in part: a stub from that piece along the old segment, long enough for the minimum area on its
# own. It lies inside the old segment's shape, so it comes no nearer to any other net than the old wiring did.
def keep_minimum_area(kept, dropped, areas):
    stubs = []
    for element in dropped:
        for layer, box in element["segments"]:
            pieces = [other for other_element in kept for other_layer, other in other_element["boxes"]
                      if other_layer == layer and touch(box, other)]
            if not pieces:
                continue
            group = list(pieces)
            grown = True
            while grown:
                grown = False
                for other_element in kept:
                    for other_layer, other in other_element["boxes"]:
                        if other_layer == layer and other not in group and any(touch(other, piece) for piece in group):
                            group.append(other)
                            grown = True
            if union_area(group) >= areas[layer]:
                continue
            joint = (min(piece[0] for piece in pieces), min(piece[1] for piece in pieces),
                     max(piece[2] for piece in pieces), max(piece[3] for piece in pieces))
            vertical = box[3] - box[1] > box[2] - box[0]
            width = (box[2] - box[0]) if vertical else (box[3] - box[1])
            length = -(-areas[layer] // width)
            if vertical:
                low = joint[1] <= box[1] + 1
                stub = (box[0], box[1], box[2], min(box[3], box[1] + length)) if low else \
                    (box[0], max(box[1], box[3] - length), box[2], box[3])
            else:
                low = joint[0] <= box[0] + 1
                stub = (box[0], box[1], min(box[2], box[0] + length), box[3]) if low else \
                    (max(box[0], box[2] - length), box[1], box[2], box[3])
            x = (stub[0] + stub[2]) // 2
            y = (stub[1] + stub[3]) // 2
            stubs.append({"text": f"{layer} ( {x} {y} ) RECT ( {stub[0] - x} {stub[1] - y} {stub[2] - x} {stub[3] - y} )",
                          "boxes": [(layer, stub)], "segments": [(layer, stub)], "vias": []})
    return stubs


# Special wiring has no end extension, so segments and patches are held as boxes, and vias as zero-width paths.
def held_wiring(elements):
    parts = []
    for element in elements:
        for layer, (x1, y1, x2, y2) in element["segments"]:
            parts.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        for layer, x, y, via in element["vias"]:
            parts.append(f"+ ROUTED {layer} 0 ( {x} {y} ) {via}")
    return parts


def routed_text(elements):
    if not elements:
        return []
    lines = [f"      + ROUTED {elements[0]['text']}"]
    lines.extend(f"      NEW {element['text']}" for element in elements[1:])
    return lines


# NETS

def net_pins(entry):
    text = " ".join(line.strip() for line in entry)
    head = re.split(r" \+ ", text, maxsplit=1)[0]
    return [(plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]


def net_head(entry):
    text = " ".join(line.strip() for line in entry)
    head = re.split(r" \+ ", text, maxsplit=1)[0]
    use = re.search(r"\+ USE (\S+)", text)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    return head, (use.group(1) if use else "SIGNAL"), (rule.group(1) if rule else None)


def read_changes(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows or rows[0] != ["pin", "from", "to"]:
        raise WiringError(f"{path}: header not read")
    changes = []
    for row in rows[1:]:
        if len(row) != 3 or "/" not in row[0]:
            raise WiringError(f"{path}: line not read: {row}")
        instance, pin = row[0].rsplit("/", 1)
        changes.append((instance, pin, row[1], row[2]))
    return changes


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# PREPARE
# The base layout is the patched DEF with the changed nets' wiring taken off, or cut back where a net runs on a
# held layer. The scratch layout holds every other net as special wiring, so that the router moves nothing else.

def prepare(arguments):
    lines = open(arguments.patched).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(lines), re.M).group(1))
    widths, lef_vias, macros = read_lefs(arguments.lef, units)
    via_shapes = dict(lef_vias)
    via_shapes.update(def_vias(lines, units))
    rules = nondefault_widths(lines)
    placed = components(lines)
    changes = read_changes(arguments.changes)
    held_layers = set(arguments.held_layers)

    removed_pins = {}
    added_pins = {}
    for instance, pin, old, new in changes:
        if old != "-":
            removed_pins.setdefault(old, []).append((instance, pin))
        added_pins.setdefault(new, []).append((instance, pin))
    changed = set(removed_pins) | set(added_pins)

    start, end = section(lines, "NETS")
    entries = split_entries(lines, start, end)
    names = [plain(entry_name(entry)) for entry in entries]
    missing = changed - set(names)
    if missing:
        raise WiringError(f"changed nets not in the DEF: {' '.join(sorted(missing))}")

    base_entries = []
    scratch_regular = []
    scratch_special = []
    report = []
    for entry, name in zip(entries, names):
        head, use, rule = net_head(entry)
        elements = parse_routing(entry, rule, widths, rules, via_shapes)
        if name not in changed:
            base_entries.append(entry)
            scratch_special.append([f"    {head}"] + [f"      {part}" for part in held_wiring(elements)]
                                   + [f"      + USE {use} ;"])
            continue

        pins = net_pins(entry)
        used = layers_of(elements)
        base_head = [f"    {head}"]
        tail = [f"      + USE {use}" + (f" + NONDEFAULTRULE {rule}" if rule else "") + " ;"]
        if not (used & held_layers) and name in added_pins:
            # A net on the lower layers alone that gains a pin is routed again in full.
            base_entries.append(base_head + tail)
            scratch_regular.append(base_head + tail)
            report.append(f"{name}\trouted again\t{len(pins)} pins\t{len(elements)} elements taken off")
            continue

        # A net that only loses pins, or runs on a held layer, keeps its wiring. Branches to removed pins are cut
        # back, and added pins are joined to the nearest pin that stays, by a branch routed in the scratch layout as
        # a net of its own.
        gained = added_pins.get(name, [])
        lost = removed_pins.get(name, [])
        staying = [pin for pin in pins if pin not in gained]
        remaining = [pin_boxes(instance, pin, placed, macros) for instance, pin in staying]
        removed = [pin_boxes(instance, pin, placed, macros) for instance, pin in lost]
        kept, dropped = prune(name, elements, remaining, removed)
        stubs = keep_minimum_area(kept, dropped, read_lefs.areas)
        for boxes in removed:
            if any(connected(stub["boxes"], boxes) for stub in stubs):
                raise WiringError(f"{name}: a stub kept for the minimum area touches a removed pin")
        kept = kept + stubs
        cut_layers = layers_of(dropped)
        if cut_layers & held_layers:
            raise WiringError(f"{name}: cutting the branches to removed pins would change {sorted(cut_layers & held_layers)}")
        base_entries.append(base_head + routed_text(kept) + tail)
        scratch_pins = []
        if gained:
            def centre(boxes):
                box = boxes[0][1]
                return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            targets = [centre(pin_boxes(instance, pin, placed, macros)) for instance, pin in gained]
            anchor = min(staying, key=lambda pin: min(abs(centre(pin_boxes(*pin, placed, macros))[0] - x)
                                                     + abs(centre(pin_boxes(*pin, placed, macros))[1] - y)
                                                     for x, y in targets))
            branch = f"{name}__branch"
            connections = " ".join(f"( {escaped(instance)} {pin} )" for instance, pin in [anchor] + gained)
            scratch_regular.append([f"    - {branch} {connections}", "      + USE SIGNAL ;"])
            scratch_pins = [anchor] + gained
        held_pins = " ".join(f"( {escaped(instance)} {pin} )" for instance, pin in pins if (instance, pin) not in scratch_pins)
        scratch_special.append([f"    - {entry_name(entry)} {held_pins}".rstrip()]
                               + [f"      {part}" for part in held_wiring(kept)] + [f"      + USE {use} ;"])
        report.append(f"{name}\tkept, cut back\t{len(lost)} pins removed, {len(gained)} added\t"
                      f"{len(dropped)} elements cut on {','.join(sorted(cut_layers)) or 'none'}, {len(stubs)} stubs kept"
                      + (f"\tbranch from {anchor[0]}/{anchor[1]}" if gained else ""))

    base = lines[:start] + [f"NETS {len(base_entries)} ;"] + [line for entry in base_entries for line in entry] + lines[end:]
    write_lines(arguments.base, base)

    special_start, special_end = section(lines, "SPECIALNETS")
    special = split_entries(lines, special_start, special_end)
    scratch = (lines[:special_start] + [f"SPECIALNETS {len(special) + len(scratch_special)} ;"]
               + [line for entry in special for line in entry] + [line for entry in scratch_special for line in entry]
               + lines[special_end:start] + [f"NETS {len(scratch_regular)} ;"]
               + [line for entry in scratch_regular for line in entry] + lines[end:])
    write_lines(arguments.scratch, scratch)
    write_lines(arguments.report, ["net\twiring\tpins\telements"] + report)
    print(f"eco wiring: {len(changed)} changed nets, {len(scratch_special)} held in the scratch layout")


# SPLICE
# The routes that the router drew in the scratch layout go into the base layout: a net routed again takes them in
# full, and a branch is added to the wiring that its net kept.

# The scratch layout joins a branch to its net at a pin that the held wiring also reaches, so the router reports a
# short and a minimum area there between the net and its branch. Those are the only findings that it may leave.
def scratch_findings(path):
    text = open(path).read()
    findings = re.findall(r"violation type: ([^\n]+)\n\s+srcs: ([^\n]+)\n\s+bbox = ([^\n]+)", text)
    if text.count("violation type:") != len(findings):
        raise WiringError(f"{path}: a finding not read")
    left = []
    for kind, sources, box in findings:
        nets = {source.split(":", 1)[1] for source in sources.split() if source.startswith("net:")}
        owners = {net.removesuffix("__branch") for net in nets}
        if len(owners) != 1 or not any(net.endswith("__branch") for net in nets) and \
                not any(f"{owner}__branch" in text for owner in owners):
            left.append(f"{kind} {sources} {box}")
    return len(findings), left


def splice(arguments):
    count, left = scratch_findings(arguments.drc)
    if left:
        raise WiringError("the router left findings beyond the branch joints: " + "; ".join(left))
    base = open(arguments.base).read().split("\n")
    if base and base[-1] == "":
        base.pop()
    routed = open(arguments.routed).read().split("\n")
    start, end = section(routed, "NETS")
    routes = {}
    for entry in split_entries(routed, start, end):
        text = " ".join(line.strip() for line in entry)
        match = re.search(r"\+ ROUTED (.*?)(?= \+ (?!ROUTED)| ;$)", text)
        if not match:
            raise WiringError(f"{entry_name(entry)} was not routed in the scratch layout")
        routes[plain(entry_name(entry))] = re.split(r"\s+NEW\s+", match.group(1))

    # Vias that the router made in the scratch layout are added to the base layout's own.
    base_vias = {entry_name(entry): entry for entry in split_entries(base, *section(base, "VIAS"))}
    new_vias = [entry for entry in split_entries(routed, *section(routed, "VIAS")) if entry_name(entry) not in base_vias]

    start, end = section(base, "NETS")
    entries = split_entries(base, start, end)
    spliced = []
    used = set()
    for entry in entries:
        name = plain(entry_name(entry))
        parts = []
        if name in routes:
            parts = routes[name]
            used.add(name)
        if f"{name}__branch" in routes:
            parts = parse_parts(entry) + routes[f"{name}__branch"]
            used.add(f"{name}__branch")
        if not parts:
            spliced.append(entry)
            continue
        head, use, rule = net_head(entry)
        elements = [{"text": part} for part in parts]
        spliced.append([f"    {head}"] + routed_text(elements)
                       + [f"      + USE {use}" + (f" + NONDEFAULTRULE {rule}" if rule else "") + " ;"])
    unused = set(routes) - used
    if unused:
        raise WiringError(f"routes of the scratch layout with no net in the base layout: {' '.join(sorted(unused))}")
    vias_start, vias_end = section(base, "VIAS")
    lines = (base[:vias_start] + [f"VIAS {len(base_vias) + len(new_vias)} ;"]
             + base[vias_start + 1:vias_end] + [line for entry in new_vias for line in entry]
             + base[vias_end:start] + [f"NETS {len(spliced)} ;"] + [line for entry in spliced for line in entry]
             + base[end:])
    write_lines(arguments.output, lines)
    print(f"eco wiring: {len(used)} routes spliced, {len(new_vias)} vias added, {count} findings of the scratch layout "
          f"at branch joints")


def parse_parts(entry):
    text = " ".join(line.strip() for line in entry)
    match = re.search(r"\+ ROUTED (.*?)(?= \+ (?!ROUTED)| ;$)", text)
    return re.split(r"\s+NEW\s+", match.group(1)) if match else []


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--patched", required=True)
    first.add_argument("--changes", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--held-layers", nargs="+", required=True)
    first.add_argument("--base", required=True)
    first.add_argument("--scratch", required=True)
    first.add_argument("--report", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--base", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--drc", required=True)
    second.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        prepare(arguments) if arguments.command == "prepare" else splice(arguments)
    except (WiringError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"eco wiring: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
