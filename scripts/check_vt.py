#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))

from check_floorplan import statements  # noqa: E402
from netlist import NetlistError, read_netlist  # noqa: E402

SLVT_LIMIT_PCT = 28.0                       # the specification's limit, share of instances
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps have no logic, and their number follows the free area rather than the design. The
# netlist that the layout writes leaves them out too, so they are set aside and the share is the same from a
# DEF and from its netlist.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_def(path):
    text = open(path).read()
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not declared:
        raise NetlistError("no COMPONENTS section")
    components = statements(text, "COMPONENTS")
    if len(components) != int(declared.group(1)):
        raise NetlistError(f"COMPONENTS declares {declared.group(1)} and holds {len(components)}")
    masters = []
    for component in components:
        words = component.split()
        if len(words) < 3 or words[0] != "-":
            raise NetlistError(f"component not read: {component[:80]}")
        masters.append(words[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold voltage among the instances.")
    parser.add_argument("design", help="Verilog netlist or DEF")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            masters = masters_of_def(args.design)
        else:
            masters = [master for master, _ in read_netlist(args.design)["instances"].values()]
    except (OSError, NetlistError, IndexError, ValueError) as error:
        print(f"FAIL {args.design} not read: {error}")
        return 2

    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    others = {}
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        match = KIT_CELL.match(master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            others[master] = others.get(master, 0) + 1
    total = sum(counts.values()) + sum(others.values())
    if total == 0:
        print(f"FAIL {args.design} has no instance with a function")
        return 2

    print(f"{args.design}: {total} instances, {physical} taps, fillers and decaps set aside")
    for name, count in counts.items():
        print(f"      {name}: {count} ({100.0 * count / total:.2f}%)")
    for master, count in sorted(others.items()):
        print(f"      other {master}: {count} ({100.0 * count / total:.2f}%)")
    share = 100.0 * counts["SLVT"] / total
    ok = share <= SLVT_LIMIT_PCT
    print(f"{'ok' if ok else 'MISS':5} SLVT share: {share:.2f}% (limit {SLVT_LIMIT_PCT:.0f}%)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
