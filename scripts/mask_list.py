#!/usr/bin/env python3
import argparse
import glob
import os
import sys
import time
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ALLOWED = ["M1", "M2", "M3", "M4", "V1", "V2", "V3"]
KIT_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "cdslib", "asap7_TechLib_10",
                       "asap7_TechLib.layermap")
PLATFORM_LEF = os.path.join(ROOT, "build", "platform", "asap7_m7", "lef")

# The GDS writer reads the routed DEF with the platform's KLayout technology, which maps the die area to 235/0 and
# gives the DEF's placement blockages and regions layer numbers of their own. None of them is a mask.
LAYOUT_LAYERS = {"DIEAREA": {(235, 0)}, "BLOCKAGES": {(26, 0)}, "REGIONS": {(27, 0)}}


class Unreadable(Exception):
    pass


def allowed_layers(names, known, kind):
    unknown = [name for name in names if name not in known]
    if unknown:
        raise Unreadable(f"allowed layers not in the {kind}: {' '.join(unknown)}")
    return set(names)


# GDS

def read_layer_map(path):
    layers = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise Unreadable(f"{path}:{number}: not a layer map line: {line.strip()}")
        layers.setdefault(words[0], set()).add((int(words[2]), int(words[3])))
    for name, numbers in LAYOUT_LAYERS.items():
        layers.setdefault(name, set()).update(numbers)
    return layers


def read_gds(db, path):
    if not os.path.isfile(path):
        raise Unreadable(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"GDS {path} not read: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Unreadable(f"GDS {path} has {len(tops)} top cells")
    return layout, tops[0]


# Flat shape and text counts of every layer, from the count of each cell's placements under the top cell
def flat_counts(db, layout, top):
    placements = defaultdict(int)
    placements[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        count = placements[index]
        if count:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        shapes = texts = 0
        for index, count in placements.items():
            found = layout.cell(index).shapes(layer)
            if count and not found.is_empty():
                labels = sum(1 for _ in found.each(db.Shapes.STexts))
                shapes += count * (found.size() - labels)
                texts += count * labels
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = (layer, shapes, texts)
    return counts


def flat_texts(db, top, layer):
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    texts = db.Texts(shapes)
    count = texts.count()
    return texts.to_s(count + 1).split(";") if count else []


def compare_gds(arguments):
    import klayout.db as db

    layer_map = read_layer_map(arguments.layermap)
    name_of = {number: name for name, numbers in layer_map.items() for number in numbers}
    allowed = allowed_layers(arguments.allowed, layer_map, "layer map")

    base, base_top = read_gds(db, arguments.base)
    eco, eco_top = read_gds(db, arguments.eco)
    for label, layout, top, path in (("base", base, base_top, arguments.base), ("eco", eco, eco_top, arguments.eco)):
        print(f"GDS {label}: {path} (top cell {top.name}, {len(layout.layer_indexes())} layers, "
              f"dbu {layout.dbu:g} um)")
    if base_top.name != eco_top.name or abs(base.dbu - eco.dbu) > 1e-12:
        raise Unreadable("the two files differ in top cell or database unit")

    base_counts = flat_counts(db, base, base_top)
    eco_counts = flat_counts(db, eco, eco_top)
    numbers = sorted(set(base_counts) | set(eco_counts))
    unmapped = [f"{layer}/{datatype}" for layer, datatype in numbers if (layer, datatype) not in name_of]
    if unmapped:
        raise Unreadable(f"layers not in the map: {' '.join(unmapped)}")
    if not any(base_counts[number][1] for number in base_counts):
        raise Unreadable(f"{arguments.base} holds no shape")

    # XOR of every layer in one pass of tiles
    eco_index = {number: eco_counts[number][0] if number in eco_counts else eco.layer(*number) for number in numbers}
    base_index = {number: base_counts[number][0] if number in base_counts else base.layer(*number)
                  for number in numbers}
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    processor.dbu = base.dbu
    differences = {}
    for position, number in enumerate(numbers):
        processor.input(f"base{position}", base_top.begin_shapes_rec(base_index[number]))
        processor.input(f"eco{position}", eco_top.begin_shapes_rec(eco_index[number]))
        differences[number] = db.Region()
        processor.output(f"difference{position}", differences[number])
        processor.queue(f"_output(difference{position}, _tile & (base{position} ^ eco{position}), true)")
    processor.execute("mask list")

    # Rows by layer name, with texts compared as strings at their flat placement
    rows = {}
    absent = (None, 0, 0)
    for number in numbers:
        name = name_of[number]
        difference = differences[number]
        difference.merge()
        _, base_shapes, base_texts = base_counts.get(number, absent)
        _, eco_shapes, eco_texts = eco_counts.get(number, absent)
        texts = 0
        if base_texts or eco_texts:
            before = Counter(flat_texts(db, base_top, base_index[number]))
            after = Counter(flat_texts(db, eco_top, eco_index[number]))
            texts = sum(((before - after) + (after - before)).values())
        row = rows.setdefault(name, {"numbers": [], "base": 0, "eco": 0, "polygons": 0, "area": 0.0, "texts": 0})
        row["numbers"].append(f"{number[0]}/{number[1]}")
        row["base"] += base_shapes
        row["eco"] += eco_shapes
        row["polygons"] += difference.count()
        row["area"] += difference.area() * base.dbu * base.dbu
        row["texts"] += texts

    print(f"{'':8}{'layer':10}{'GDS':18}{'shapes base':>12}{'shapes eco':>12}{'XOR polygons':>14}"
          f"{'XOR um2':>12}{'texts':>7}")
    for name, row in sorted(rows.items(), key=lambda item: min(layer_map[item[0]])):
        row["changed"] = bool(row["polygons"] or row["texts"])
        verdict = "ok" if not row["changed"] else "changed" if name in allowed else "MISS"
        print(f"{verdict:8}{name:10}{' '.join(row['numbers']):18}{row['base']:12}{row['eco']:12}{row['polygons']:14}"
              f"{row['area']:12.4f}{row['texts']:7}")

    if arguments.list:
        with open(arguments.list, "w") as out:
            out.write(f"# mask list of {arguments.eco} against {arguments.base}, written by scripts/mask_list.py\n")
            out.write("layer,gds,shapes_base,shapes_eco,xor_polygons,xor_area_um2,texts_changed,changed,allowed\n")
            for name, row in sorted(rows.items(), key=lambda item: min(layer_map[item[0]])):
                out.write(f"{name},{' '.join(row['numbers'])},{row['base']},{row['eco']},{row['polygons']},"
                          f"{row['area']:.4f},{row['texts']},{'yes' if row['changed'] else 'no'},"
                          f"{'yes' if name in allowed else 'no'}\n")
    return {name for name, row in rows.items() if row["changed"]}, allowed


# DEF
# Wiring is read in NETS and SPECIALNETS, via layers in VIAS and in the LEF files, and everything else is skipped by
# section. Each net's wiring becomes a set of elements per layer: wires merged along their track, vias (on all
# three of their layers), rectangles and polygons. Any statement that is not understood stops the check.

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "HISTORY"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "STYLES", "FILLS",
                    "SCANCHAINS", "SLOTS", "PINPROPERTIES", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS"}
NET_ATTRIBUTES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1, "ORIGINAL": 1, "SHIELDNET": 1,
                  "FIXEDBUMP": 0, "FREQUENCY": 1, "VOLTAGE": 1}


def read_lef_layers(paths):
    layers = {}
    vias = {}
    for path in paths:
        layer = via = macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if macro:
                macro = None if words == ["END", macro] else macro
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer:
                layers[layer] = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via:
                vias[via].append(words[1])
            elif words[0] == "END" and len(words) == 2:
                if words[1] == layer:
                    layer = None
                elif words[1] == via:
                    via = None
    return layers, vias


def statements(lines, path, section):
    words = []
    for number, line in lines:
        tokens = line.split()
        if not tokens:
            continue
        if not words:
            if tokens[:2] == ["END", section]:
                return
            if tokens[0] != "-":
                raise Unreadable(f"{path}:{number}: not read in {section}: {line.strip()[:80]}")
        words += tokens
        if tokens[-1] == ";":
            yield words[:-1]
            words = []
    raise Unreadable(f"{path}: {section} has no end")


def read_via(words, path):
    layers = []
    index = 2
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "LAYERS":
            layers += words[index + 2:index + 5]
        elif words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
            layers.append(words[index + 2])
        index += 1
    if not layers:
        raise Unreadable(f"{path}: via {words[1]} has no layers")
    return sorted(set(layers), key=layers.index)


def point(words, index, previous):
    if words[index] != "(" or ")" not in words[index + 3:index + 5]:
        raise Unreadable(f"not a point at '{' '.join(words[index:index + 5])}'")
    close = index + 3 if words[index + 3] == ")" else index + 4
    x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
    y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
    extension = int(words[index + 3]) if close == index + 4 else None
    return (x, y), extension, close + 1


def via_table(definitions, layers, path):
    table = {}
    for name, via_layers in definitions.items():
        unknown = [layer for layer in via_layers if layers.get(layer) not in ("ROUTING", "CUT")]
        if unknown:
            raise Unreadable(f"{path}: via {name} is on layers not in the LEF: {' '.join(unknown)}")
        metals = [layer for layer in via_layers if layers[layer] == "ROUTING"]
        table[name] = (tuple(via_layers), tuple(metals) if len(metals) == 2 else ())
    return table


class Wiring:
    def __init__(self, layers, vias, path):
        self.layers = layers
        self.vias = vias
        self.path = path
        self.elements = defaultdict(list)

    def via(self, name, where, orient, array, layer):
        if name not in self.vias:
            raise Unreadable(f"{self.path}: via {name} is not defined")
        via_layers, metals = self.vias[name]
        element = ("via", name, where, orient, array)
        for via_layer in via_layers:
            self.elements[via_layer].append(element)
        if layer in metals:
            return metals[1 - metals.index(layer)]
        return layer

    # One path from its layer name on: the layer's width (special wiring), shape and style, then points, vias,
    # rectangles and virtual points, up to NEW, '+' or the end.
    def path_from(self, words, index, special, rule):
        layer = words[index]
        if self.layers.get(layer) not in ("ROUTING", "CUT"):
            raise Unreadable(f"{self.path}: layer {layer} is not in the LEF")
        index += 1
        width = rule
        if special:
            width = int(words[index])
            index += 1
        while index < len(words) and (words[index] in ("TAPER", "TAPERRULE", "STYLE")
                                      or words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK")):
            if words[index] == "TAPER":
                width = f"{width} taper"
                index += 1
            elif words[index] == "TAPERRULE":
                width = f"{width} taper {words[index + 1]}"
                index += 2
            elif words[index] == "STYLE":
                width = f"{width} style {words[index + 1]}"
                index += 2
            elif words[index + 1] == "STYLE":
                width = f"{width} style {words[index + 2]}"
                index += 3
            else:
                index += 3
        current = None
        extension = None
        mask = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                where, new_extension, index = point(words, index, current or (0, 0))
                if current is not None:
                    if current == where:
                        self.elements[layer].append(("dot", width, where, new_extension, mask))
                    else:
                        ends = sorted([(current, extension), (where, new_extension)])
                        self.elements[layer].append(("wire", width, ends[0][0], ends[1][0], ends[0][1],
                                                     ends[1][1], mask))
                elif index >= len(words) or words[index] in ("NEW", "+"):
                    self.elements[layer].append(("dot", width, where, new_extension, mask))
                current, extension, mask = where, new_extension, None
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "VIRTUAL":
                current, extension, index = point(words, index + 1, current or (0, 0))
            elif word == "RECT":
                if current is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise Unreadable(f"{self.path}: RECT not read at '{' '.join(words[index:index + 7])}'")
                x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                self.elements[layer].append(("rect", (current[0] + x1, current[1] + y1,
                                                      current[0] + x2, current[1] + y2), mask))
                mask = None
                index += 7
            else:
                if current is None:
                    raise Unreadable(f"{self.path}: via {word} has no point")
                index += 1
                orient = None
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                array = None
                if index < len(words) and words[index] == "DO":
                    array = tuple(words[index:index + 7])
                    index += 7
                layer = self.via(word, current, orient, array, layer)
                mask = None
        return index

    # Wires of one width along one track are merged, so that a path written in other pieces reads the same
    def summary(self):
        result = {}
        for layer, elements in self.elements.items():
            tracks = defaultdict(list)
            others = []
            for element in elements:
                if element[0] == "wire" and element[4] is None and element[5] is None \
                        and (element[2][0] == element[3][0] or element[2][1] == element[3][1]):
                    along = 0 if element[2][1] == element[3][1] else 1
                    key = (element[1], along, element[2][1 - along], element[6])
                    tracks[key].append((element[2][along], element[3][along]))
                else:
                    others.append(element)
            for key, spans in tracks.items():
                spans.sort()
                merged = [list(spans[0])]
                for start, end in spans[1:]:
                    if start <= merged[-1][1]:
                        merged[-1][1] = max(merged[-1][1], end)
                    else:
                        merged.append([start, end])
                others += [("track", key, tuple(span)) for span in merged]
            result[layer] = hash(frozenset(Counter(others).items()))
        return result


def read_net(words, layers, vias, path, special):
    name = words[1]
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    wiring = Wiring(layers, vias, path)

    # The rule gives the width of all of the net's wiring, wherever it stands in the statement
    rule = "default"
    if "NONDEFAULTRULE" in words and not special:
        rule = words[words.index("NONDEFAULTRULE") + 1]

    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"{path}: net {name} not read at '{' '.join(words[index:index + 4])}'")
        keyword = words[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or keyword == "SHIELD" and special:
            index += 3 if keyword == "SHIELD" else 2
            if special and words[index] == "+" and words[index + 1] in ("RECT", "POLYGON", "VIA"):
                continue
            index = wiring.path_from(words, index, special, rule)
            while index < len(words) and words[index] == "NEW":
                index = wiring.path_from(words, index + 1, special, rule)
        elif keyword == "NONDEFAULTRULE" and not special:
            index += 3
        elif keyword in ("RECT", "POLYGON") and special:
            layer = words[index + 2]
            index += 3
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            close = index
            while close < len(words) and words[close] == "(":
                close = words.index(")", close) + 1
            wiring.elements[layer].append((keyword.lower(), tuple(words[index:close])))
            index = close
        elif keyword == "VIA" and special:
            via = words[index + 2]
            index += 3
            orient = None
            if words[index] in ORIENTS:
                orient = words[index]
                index += 1
            while index < len(words) and words[index] == "(":
                where, _, index = point(words, index, (0, 0))
                wiring.via(via, where, orient, None, None)
        elif keyword in NET_ATTRIBUTES:
            index += 2 + NET_ATTRIBUTES[keyword]
        elif keyword == "PROPERTY":
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise Unreadable(f"{path}: net {name} has '+ {keyword}', which is not read")
    return wiring.summary()


# Nets are kept as their statements' text, so that a net written alike in both files is read once
def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF {path}")
    design = {"header": {}, "VIAS": {}, "NETS": {}, "SPECIALNETS": {}}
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
            if keyword in ("VIAS", "NETS", "SPECIALNETS") or keyword in SKIPPED_SECTIONS:
                count = 0
                for statement in statements(lines, path, keyword):
                    count += 1
                    if keyword in design:
                        design[keyword][statement[1]] = " ".join(statement)
                if len(words) == 3 and words[1].isdigit() and int(words[1]) != count:
                    raise Unreadable(f"{path}:{number}: {keyword} holds {count} statements, not {words[1]}")
                sections.add(keyword)
            elif keyword in HEADER_STATEMENTS and words[-1] == ";":
                if keyword in ("DESIGN", "UNITS", "DIEAREA"):
                    design["header"][keyword] = " ".join(words[1:-1])
            else:
                raise Unreadable(f"{path}:{number}: not read: {line.strip()[:80]}")
    missing = [name for name in ("NETS", "END DESIGN") if name not in sections]
    missing += [name for name in ("DESIGN", "UNITS", "DIEAREA") if name not in design["header"]]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return design


def compare_def(arguments):
    lefs = arguments.lef or sorted(glob.glob(os.path.join(PLATFORM_LEF, "*.lef")))
    if not lefs:
        raise Unreadable("no LEF files")
    layers, lef_vias = read_lef_layers(lefs)
    wiring_layers = [name for name, kind in layers.items() if kind in ("ROUTING", "CUT")]
    allowed = allowed_layers(arguments.allowed, wiring_layers, "LEF")

    base = read_def(arguments.base)
    eco = read_def(arguments.eco)
    for label, design, path in (("base", base, arguments.base), ("eco", eco, arguments.eco)):
        print(f"DEF {label}: {path} (design {design['header']['DESIGN']}, {len(design['NETS'])} nets, "
              f"{len(design['SPECIALNETS'])} special nets)")
    differing = [name for name in ("DESIGN", "UNITS", "DIEAREA") if base["header"][name] != eco["header"][name]]
    if differing:
        raise Unreadable(f"the two files differ in {', '.join(differing)}")

    tables = []
    for design, path in ((base, arguments.base), (eco, arguments.eco)):
        definitions = dict(lef_vias)
        definitions.update({name: read_via(text.split(), path) for name, text in design["VIAS"].items()})
        tables.append(via_table(definitions, layers, path))
    same_vias = base["VIAS"] == eco["VIAS"]

    changes = defaultdict(list)
    used = set()
    for kind, label in (("SPECIALNETS", "special net "), ("NETS", "")):
        special = kind == "SPECIALNETS"
        for net in sorted(set(base[kind]) | set(eco[kind])):
            text = base[kind].get(net)
            if same_vias and text == eco[kind].get(net):
                used.update(read_net(text.split(), layers, tables[0], arguments.base, special))
                continue
            before = read_net(text.split(), layers, tables[0], arguments.base, special) if text else {}
            text = eco[kind].get(net)
            after = read_net(text.split(), layers, tables[1], arguments.eco, special) if text else {}
            used.update(before, after)
            for layer in set(before) | set(after):
                if before.get(layer) != after.get(layer):
                    state = "added" if net not in base[kind] else "removed" if net not in eco[kind] else "changed"
                    changes[layer].append((f"{label}{net}", state))

    for layer in sorted(used, key=wiring_layers.index):
        nets = changes.get(layer, [])
        verdict = "ok" if not nets else "changed" if layer in allowed else "MISS"
        shown = ", ".join(net if state == "changed" else f"{net} ({state})" for net, state in nets[:6])
        print(f"{verdict:8}{layer:4} {len(nets)} net{'' if len(nets) == 1 else 's'} changed" + (f": {shown}" if nets else "")
              + (" ..." if len(nets) > 6 else ""))

    if arguments.list:
        with open(arguments.list, "w") as out:
            out.write(f"# wiring of {arguments.eco} against {arguments.base}, written by scripts/mask_list.py\n")
            out.write("layer,net,change,allowed\n")
            for layer in sorted(changes, key=wiring_layers.index):
                for net, state in changes[layer]:
                    out.write(f"{layer},{net},{state},{'yes' if layer in allowed else 'no'}\n")
    return set(changes), allowed


def main():
    parser = argparse.ArgumentParser(description="Lists the layers on which a layout differs from the one before.")
    parser.add_argument("mode", choices=["gds", "def"], help="compare GDS shapes by XOR, or DEF wiring net by net")
    parser.add_argument("base", help="release 1.4's file")
    parser.add_argument("eco", help="the changed file")
    parser.add_argument("--allowed", nargs="+", default=ALLOWED, help="layers that may change")
    parser.add_argument("--list", metavar="FILE", help="write the layers (gds) or the changed nets (def) as CSV")
    parser.add_argument("--layermap", default=KIT_MAP, help="the kit's layer map (gds)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the XOR (gds)")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size of the XOR in um (gds)")
    parser.add_argument("--lef", nargs="*", help="LEF files with the layers and vias (def)")
    arguments = parser.parse_args()

    start = time.time()
    try:
        if arguments.mode == "gds":
            changed, allowed = compare_gds(arguments)
        else:
            changed, allowed = compare_def(arguments)
    except (OSError, ValueError, IndexError, KeyError, RuntimeError, Unreadable) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        if arguments.list and os.path.exists(arguments.list):
            os.remove(arguments.list)
        return 2

    misses = sorted(changed - allowed)
    print(f"layers changed: {' '.join(sorted(changed)) or 'none'}; allowed: {' '.join(sorted(allowed))}")
    if misses:
        print(f"MISS layers changed outside the allowed ones: {' '.join(misses)}")
    print(f"{len(misses)} misses, {time.time() - start:.1f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
