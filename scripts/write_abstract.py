#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTLINE_LAYER = "OVERLAP"
STRAP_SHAPE = "STRIPE"
POWER_USES = ("POWER", "GROUND")

# DEF orientations as maps of a pin shape's offset from the pin's location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


# TECHNOLOGY LEF

def read_technology(path):
    text = open(path).read()
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r'"[^"]*"', '""', text)
    layers = []
    obs_min_spacing = True
    layer = None
    table = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if table is not None:
            table.extend(words)
            if words[-1] == ";":
                layer["table"] = table
                table = None
        elif layer is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "spacing": [], "table": None}
            elif words[:2] == ["USEMINSPACING", "OBS"]:
                obs_min_spacing = words[2] == "ON"
        elif words == ["END", layer["name"]]:
            if layer["type"] == "ROUTING":
                layers.append(layer)
            layer = None
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "SPACING" and len(words) >= 3:
            layer["spacing"].append(to_nm(words[1], 1))
        elif words[0] == "SPACINGTABLE":
            table = words[1:]
            if table and table[-1] == ";":
                layer["table"] = table
                table = None
    if not layers:
        raise InputError(f"{path}: no routing layer")
    for layer in layers:
        layer["clearance"] = clearance(layer, obs_min_spacing, path)
    return layers, obs_min_spacing


def clearance(layer, obs_min_spacing, path):
    # With USEMINSPACING OBS OFF an obstruction counts at its own width, so a wire must keep the spacing of the
    # widest row of the table, at the longest parallel run, from it.
    if not obs_min_spacing and layer["table"]:
        words = layer["table"]
        if words[0] != "PARALLELRUNLENGTH":
            raise InputError(f"{path}: {layer['name']} has a spacing table of another kind")
        rows = " ".join(words).split("WIDTH")[1:]
        if not rows:
            raise InputError(f"{path}: {layer['name']} has an empty spacing table")
        return to_nm(rows[-1].replace(";", "").split()[-1], 1)
    if not layer["spacing"]:
        raise InputError(f"{path}: {layer['name']} has no SPACING")
    return max(layer["spacing"])


# DEF

def to_nm(text, units):
    try:
        value = Decimal(text) * 1000 / units
    except InvalidOperation:
        raise InputError(f"not a number: {text}")
    if value != value.to_integral_value():
        raise InputError(f"{text} is off the 1 nm grid")
    return int(value)


def read_sections(path, names):
    header = []
    sections = {name: [] for name in names}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in names:
                    current = words[0]
                elif words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    header.append(line)
            elif words[:2] == ["END", current]:
                current = None
            else:
                sections[current].append(line)
    for name in names:
        if not sections[name]:
            raise InputError(f"{path}: no {name} section")
    return header, {name: " ".join(lines).split(";") for name, lines in sections.items()}


def read_point(words, index, units, previous=None):
    if words[index] != "(":
        raise InputError(f"point expected at '{' '.join(words[index:index + 6])}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise InputError(f"bad point '{' '.join(words[index:end + 1])}'")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise InputError("'*' in the first point of a path")
            point.append(previous[axis])
        else:
            point.append(to_nm(value, units))
    return tuple(point), end + 1


def normal(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_pin(words, units):
    pin = {"name": words[1], "net": None, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"pin {pin['name']}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[index]
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, index = read_point(words, index, units)
            second, index = read_point(words, index, units)
            port["shapes"].append((layer, first + second))
        elif key in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise InputError(f"pin {pin['name']}: placed before any shape")
            location, index = read_point(words, index, units)
            orientation = words[index]
            if orientation not in ORIENTATIONS:
                raise InputError(f"pin {pin['name']}: unknown orientation {orientation}")
            port["place"] = (location, orientation)
            index += 1
        else:
            raise InputError(f"pin {pin['name']}: '+ {key}' is not supported")
    if pin["direction"] is None:
        raise InputError(f"pin {pin['name']}: no DIRECTION")
    if not pin["ports"]:
        raise InputError(f"pin {pin['name']}: no shape")

    for port in pin["ports"]:
        if port["place"] is None:
            raise InputError(f"pin {pin['name']}: not placed")
        (x, y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        shapes = []
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            a = turn(x0, y0)
            b = turn(x1, y1)
            shapes.append((layer, normal(x + a[0], y + a[1], x + b[0], y + b[1])))
        port["shapes"] = shapes
    return pin


def read_wires(words, units):
    starts = [index for index, word in enumerate(words)
              if word == "NEW" or (word in ("ROUTED", "FIXED", "COVER", "SHIELD") and words[index - 1] == "+")]
    wires = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(words)
        if end < len(words) and words[end] != "NEW":
            end -= 1
        item = words[start + 1:end]
        if words[start] == "SHIELD":
            item = item[1:]
        wire = {"layer": item[0], "width": to_nm(item[1], units), "shape": None, "points": [], "via": False}
        index = 2
        while index < len(item):
            word = item[index]
            if word == "+":
                key = item[index + 1]
                if key in ("RECT", "POLYGON", "VIA"):
                    raise InputError(f"special wiring '+ {key}' is not supported")
                if key not in ("SHAPE", "STYLE", "MASK"):
                    break
                if key == "SHAPE":
                    wire["shape"] = item[index + 2]
                index += 3
            elif word == "(":
                point, index = read_point(item, index, units, wire["points"][-1] if wire["points"] else None)
                wire["points"].append(point)
            else:
                wire["via"] = True
                index += 1
        wires.append(wire)
    return wires


def wire_rects(wire):
    half, odd = divmod(wire["width"], 2)
    if odd:
        raise InputError(f"wire on {wire['layer']} has an odd width {wire['width']} nm")
    rects = []
    for (x0, y0), (x1, y1) in zip(wire["points"], wire["points"][1:]):
        if x0 == x1:
            rects.append(normal(x0 - half, y0, x1 + half, y1))
        elif y0 == y1:
            rects.append(normal(x0, y0 - half, x1, y1 + half))
        else:
            raise InputError(f"diagonal wire on {wire['layer']}")
    return rects


def read_layout(path):
    header, sections = read_sections(path, ("PINS", "BLOCKAGES", "SPECIALNETS"))
    header = " ".join(header).split()
    units = int(header[header.index("UNITS") + 3])
    design = header[header.index("DESIGN") + 1]
    die_words = header[header.index("DIEAREA") + 1:]
    die_words = die_words[:die_words.index(";")]
    if die_words.count("(") != 2:
        raise InputError(f"{path}: DIEAREA is not a rectangle")
    first, index = read_point(die_words, 0, units)
    second, _ = read_point(die_words, index, units)
    die = normal(*first, *second)

    pins = [read_pin(statement.split(), units) for statement in sections["PINS"] if statement.split()[:1] == ["-"]]

    # The flow marks the notch with a hard placement blockage, and no other one reaches the die's north-east corner.
    notches = []
    for statement in sections["BLOCKAGES"]:
        words = statement.split()
        if words[:2] != ["-", "PLACEMENT"] or "SOFT" in words or "PARTIAL" in words:
            continue
        index = words.index("RECT") + 1
        first, index = read_point(words, index, units)
        second, _ = read_point(words, index, units)
        box = normal(*first, *second)
        if box[2:] == die[2:]:
            notches.append(box)
    if len(notches) != 1:
        raise InputError(f"{path}: {len(notches)} hard placement blockages at the north-east corner, 1 expected")

    nets = {}
    for statement in sections["SPECIALNETS"]:
        words = statement.split()
        if words[:1] == ["-"]:
            nets[words[1]] = read_wires(words, units)
    return {"design": design, "die": die, "notch": notches[0], "pins": pins, "special": nets}


# GEOMETRY

def clip(rect, box):
    x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
    x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def outline_rects(die, notch):
    return [(die[0], die[1], die[2], notch[1]), (die[0], notch[1], notch[0], die[3])]


def spans_minus(spans, holes):
    result = []
    for low, high in sorted(spans):
        if result and low <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], high))
        else:
            result.append((low, high))
    for hole_low, hole_high in holes:
        kept = []
        for low, high in result:
            if hole_high <= low or hole_low >= high:
                kept.append((low, high))
                continue
            if low < hole_low:
                kept.append((low, hole_low))
            if hole_high < high:
                kept.append((hole_high, high))
        result = kept
    return result


def sweep(area, holes):
    cuts = sorted({x for rect in area + holes for x in (rect[0], rect[2])})
    rects = []
    open_spans = {}
    for left, right in zip(cuts, cuts[1:]):
        spans = [(rect[1], rect[3]) for rect in area if rect[0] <= left and rect[2] >= right]
        gaps = [(rect[1], rect[3]) for rect in holes if rect[0] <= left and rect[2] >= right]
        current = {}
        for span in spans_minus(spans, gaps):
            current[span] = open_spans.pop(span, left)
        for (low, high), start in open_spans.items():
            rects.append((start, low, left, high))
        open_spans = current
    for (low, high), start in open_spans.items():
        rects.append((start, low, cuts[-1], high))
    return rects


def flip(rect):
    return (rect[1], rect[0], rect[3], rect[2])


def subtract(area, holes):
    # Both sweep directions are tried and the one with fewer rectangles is kept.
    by_x = sweep(area, holes)
    by_y = [flip(rect) for rect in sweep([flip(rect) for rect in area], [flip(rect) for rect in holes])]
    return sorted(by_y if len(by_y) < len(by_x) else by_x, key=lambda rect: (rect[1], rect[0], rect[3], rect[2]))


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def strap_channel(rect, margin, die):
    # A strap stays open from one edge of the outline to the other, because M7 is the top layer and a strap can
    # only be joined end-on from outside the block.
    if rect[3] - rect[1] >= rect[2] - rect[0]:
        return (rect[0] - margin, die[1], rect[2] + margin, die[3])
    return (die[0], rect[1] - margin, die[2], rect[3] + margin)


# ABSTRACT

def microns(value):
    sign = "-" if value < 0 else ""
    value = abs(value)
    return f"{sign}{value // 1000}.{value % 1000:03d}"


def rect_line(rect, indent):
    return f"{indent}RECT {' '.join(microns(value) for value in rect)} ;"


def pin_order(pins):
    groups = {}
    for pin in pins:
        groups.setdefault(re.sub(r"\[\d+\]$", "", pin["name"]), len(groups))

    def key(pin):
        match = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        if match:
            return (groups[match.group(1)], int(match.group(2)))
        return (groups[pin["name"]], -1)

    return sorted(pins, key=key)


def build(layout, layers, source):
    die, notch = layout["die"], layout["notch"]
    if notch[0] <= die[0] or notch[1] <= die[1]:
        raise InputError("the notch covers a whole edge of the die")
    outline = outline_rects(die, notch)
    layer_names = [layer["name"] for layer in layers]
    clearances = {layer["name"]: layer["clearance"] for layer in layers}

    signals = []
    supplies = []
    for pin in pin_order(layout["pins"]):
        if pin["use"] in POWER_USES:
            supplies.append(pin)
        else:
            signals.append(pin)
        for port in pin["ports"]:
            for layer, _ in port["shapes"]:
                if layer not in layer_names:
                    raise InputError(f"pin {pin['name']} is on {layer}, which the technology LEF lacks")

    # SUPPLY STRAPS
    straps = {}
    strap_layers = set()
    for pin in supplies:
        strap_layers.update(layer for port in pin["ports"] for layer, _ in port["shapes"])
    if len(strap_layers) != 1:
        raise InputError(f"supply pins on {len(strap_layers)} layers, one expected")
    strap_layer = strap_layers.pop()
    for pin in supplies:
        wires = layout["special"].get(pin["net"])
        if wires is None:
            raise InputError(f"supply pin {pin['name']}: no special net {pin['net']}")
        rects = [rect for wire in wires if wire["layer"] == strap_layer and wire["shape"] == STRAP_SHAPE
                 and not wire["via"] for rect in wire_rects(wire)]
        if not rects:
            raise InputError(f"special net {pin['net']} has no {STRAP_SHAPE} on {strap_layer}")
        straps[pin["name"]] = sorted(set(rects))

    # OBSTRUCTIONS
    obstruction_layers = layer_names[:layer_names.index(strap_layer) + 1]
    openings = {name: [] for name in obstruction_layers}
    for pin in signals:
        for port in pin["ports"]:
            for layer, rect in port["shapes"]:
                if layer in openings:
                    openings[layer].append(grow(rect, clearances[layer]))
    for rects in straps.values():
        for rect in rects:
            openings[strap_layer].append(strap_channel(rect, clearances[strap_layer], die))
    obstructions = {}
    for name in obstruction_layers:
        holes = [rect for rect in (clip(hole, die) for hole in openings[name]) if rect]
        obstructions[name] = subtract(outline, holes)

    # TEXT
    lines = [f"# Generated by scripts/write_abstract.py from {source}, do not edit.",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {layout['design']}",
             "  CLASS BLOCK ;",
             f"  FOREIGN {layout['design']} 0 0 ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {microns(die[2] - die[0])} BY {microns(die[3] - die[1])} ;",
             "  SYMMETRY X Y ;"]
    for pin in pin_order(layout["pins"]):
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        if pin["use"] in POWER_USES:
            lines += ["    PORT", f"      LAYER {strap_layer} ;"]
            lines += [rect_line(rect, "        ") for rect in straps[pin["name"]]]
            lines.append("    END")
        else:
            for port in pin["ports"]:
                lines.append("    PORT")
                for layer, rect in port["shapes"]:
                    lines += [f"      LAYER {layer} ;", rect_line(rect, "        ")]
                lines.append("    END")
        lines.append(f"  END {pin['name']}")

    lines.append("  OBS")
    for name in obstruction_layers:
        lines.append(f"    LAYER {name} ;")
        lines += [rect_line(rect, "      ") for rect in obstructions[name]]
    lines.append("  END")

    # The outline stands in an OBS of its own, because a reader without an OVERLAP layer drops the rest of the
    # statement in which it meets the unknown layer.
    corners = [(die[0], die[1]), (die[2], die[1]), (die[2], notch[1]), (notch[0], notch[1]), (notch[0], die[3]),
               (die[0], die[3])]
    points = " ".join(f"{microns(x)} {microns(y)}" for x, y in corners)
    lines += ["  OBS", f"    LAYER {OUTLINE_LAYER} ;", f"      POLYGON {points} ;", "  END"]
    lines += [f"END {layout['design']}", "", "END LIBRARY", ""]

    summary = {"signals": len(signals), "straps": {name: len(rects) for name, rects in straps.items()},
               "clearances": {name: clearances[name] for name in obstruction_layers},
               "obstructions": {name: len(rects) for name, rects in obstructions.items()}}
    return "\n".join(lines), summary


def main():
    parser = argparse.ArgumentParser(description="Writes the block's LEF abstract from its routed DEF.")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the derived platform")
    parser.add_argument("--out", required=True, help="LEF to write")
    parser.add_argument("def_file", metavar="DEF", help="routed DEF (6_final.def)")
    args = parser.parse_args()

    source = os.path.relpath(os.path.abspath(args.def_file), ROOT)
    if source.startswith(".."):
        source = os.path.abspath(args.def_file)
    try:
        layers, obs_min_spacing = read_technology(args.tech_lef)
        layout = read_layout(args.def_file)
        text, summary = build(layout, layers, source)
    except (OSError, InputError, ValueError, IndexError, KeyError) as error:
        print(f"write_abstract: {error}", file=sys.stderr)
        return 2

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    temporary = args.out + ".tmp"
    with open(temporary, "w", newline="\n") as stream:
        stream.write(text)
    os.replace(temporary, args.out)

    rule = "its own width (USEMINSPACING OBS OFF)" if not obs_min_spacing else "minimum width (USEMINSPACING OBS ON)"
    print(f"{args.out}: {summary['signals']} signal pins, "
          + ", ".join(f"{name} {count} straps" for name, count in summary["straps"].items()))
    print(f"obstructions taken at {rule}")
    for name, value in summary["clearances"].items():
        print(f"  {name}: clearance {microns(value)} um, {summary['obstructions'][name]} rectangles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
