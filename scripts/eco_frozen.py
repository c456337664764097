#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = """# Written by scripts/eco_frozen.py from the reports of the ECO's apply and scan stages; not edited by hand.
# The ECO starts from release 1.0's routed layout. Every register named under except belongs to the patch: a new
# register, a register whose D cone the patch replaced, or a scan flop whose SI input the stitching of the new
# flops or the balance of the chain ends moved, and the scan_out ports of the chains whose last flop changed. The
# check compares registers and ports, so the patch's other cells, which carry the prefix eco1_, need no entry.
"""


def fail(message):
    print(f"eco frozen: {message}", file=sys.stderr)
    sys.exit(1)


def register(name):
    return name.replace("\\", "").split("$")[0]


def read_report(path, patterns):
    found = {kind: set() for kind in patterns}
    for line in open(path):
        line = line.rstrip("\n")
        for kind, pattern in patterns.items():
            match = re.match(pattern, line)
            if match:
                found[kind].add(register(match.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--apply", required=True, help="report of the apply stage")
    parser.add_argument("--scan", required=True, help="report of the scan stage")
    parser.add_argument("--start", required=True, help="release 1.0's routed DEF, as the project's root names it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    applied = read_report(arguments.apply, {"added": r"^added register (\S+) ", "rewired": r"^rewired (\S+) D "})
    scanned = read_report(arguments.scan, {"scan": r"^scan input changed (\S+)$"})
    for kind, names in list(applied.items()) + list(scanned.items()):
        if not names:
            fail(f"no {kind} register in the stage reports")

    names = sorted(applied["added"] | applied["rewired"] | scanned["scan"])
    lines = [HEADER, "[frozen]", f'start = "{arguments.start}"',
             'keep = ["ports", "pins", "pin_order", "outline", "logic"]', "except = ["]
    lines += [f'  "{name}",' for name in names]
    lines.append("]")
    ports = {name for name in scanned["scan"] if name.startswith("scan_out[")}
    moved = scanned["scan"] - ports - applied["added"] - applied["rewired"]
    lines.append(f'reason = "{len(applied["added"])} new registers, {len(applied["rewired"])} registers with a new D '
                 f'cone, {len(moved)} other scan flops with a new SI input and {len(ports)} scan_out ports with a new '
                 f'last flop make up the patch"')
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco frozen: {len(names)} registers excepted")


if __name__ == "__main__":
    main()
