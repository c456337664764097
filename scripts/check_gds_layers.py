#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

REMOVED = ["M8", "M9", "V7", "V8", "V9"]
KEPT = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# The kit's own layer map gives every purpose of each layer (drawing, pin, label, net, blockage). The derived
# platform's map cannot serve, because the removed layers are no longer in it.
KIT_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "cdslib", "asap7_TechLib_10",
                       "asap7_TechLib.layermap")


def read_layer_map(path):
    layers = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise ValueError(f"{path}:{number}: not a layer map line: {line.strip()}")
        layers.setdefault(words[0], set()).add((int(words[2]), int(words[3])))
    return layers


def main():
    parser = argparse.ArgumentParser(description="Finds shapes on the layers that the derived stack removes.")
    parser.add_argument("--layermap", default=KIT_MAP, help="the kit's layer map")
    parser.add_argument("gds")
    args = parser.parse_args()

    try:
        layer_map = read_layer_map(args.layermap)
    except (OSError, ValueError) as error:
        print(f"FAIL layer map not read: {error}")
        return 2
    absent = [name for name in REMOVED + KEPT if name not in layer_map]
    if absent:
        print(f"FAIL layer map {args.layermap} has no {' '.join(absent)}")
        return 2

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except (OSError, RuntimeError) as error:
        print(f"FAIL GDS not read: {error}")
        return 2
    tops = [cell.name for cell in layout.top_cells()]
    print(f"GDS {args.gds}: {layout.cells()} cells, {len(tops)} top cells ({' '.join(tops[:3])}"
          f"{' ...' if len(tops) > 3 else ''})")

    # A GDS layer number belongs to one layer of the map, so a shape on any datatype of it counts.
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        shapes[(info.layer, info.datatype)] = shapes.get((info.layer, info.datatype), 0) + count

    def on_layer(name):
        numbers = {layer for layer, _ in layer_map[name]}
        return sum(count for (layer, _), count in shapes.items() if layer in numbers)

    misses = 0
    for name in REMOVED:
        found = on_layer(name)
        numbers = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(layer_map[name]))
        print(f"{'ok' if found == 0 else 'MISS':5} {name} ({numbers}): {found} shapes")
        misses += found != 0

    kept = sum(on_layer(name) for name in KEPT)
    print(f"{'ok' if kept else 'MISS':5} shapes on M1 to M7: {kept}")
    if not kept:
        print("FAIL no shape on the kept layers, so the file holds no layout")
        return 2
    print(f"{misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
