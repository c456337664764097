#!/usr/bin/env python3
import argparse
import sys


class EndpointError(Exception):
    pass


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise EndpointError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 2:
                raise ValueError
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            raise EndpointError(f"{path}, line {number} not read: {line}")
    if not slacks:
        raise EndpointError(f"{path}: no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--hold", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--min-setup", type=float, required=True)
    parser.add_argument("--min-hold", type=float, required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()
    try:
        tables = [read_slacks(path) for path in arguments.setup + arguments.hold]
    except (EndpointError, OSError) as error:
        print(f"FAIL {error}")
        return 2
    names = sorted(tables[0], key=lambda name: (name.split("[")[0], len(name), name))
    misses = []
    for table, path in zip(tables[1:], (arguments.setup + arguments.hold)[1:]):
        if set(table) != set(tables[0]):
            misses.append(f"{path} times other endpoints: {sorted(set(table) ^ set(tables[0]))[:4]}")
    rows = []
    for name in names:
        if any(name not in table for table in tables):
            continue
        setup_before, setup_after, hold_before, hold_after = (table[name] for table in tables)
        rows.append((name, setup_before, setup_after, hold_before, hold_after))
        if setup_after < arguments.min_setup:
            misses.append(f"setup of {name}: {setup_after:+.1f} ps, under {arguments.min_setup:+.1f}")
        if hold_after < arguments.min_hold:
            misses.append(f"hold of {name}: {hold_after:+.1f} ps, under {arguments.min_hold:+.1f}")
    with open(arguments.table, "w") as handle:
        handle.write("endpoint\tsetup_ss_before_ps\tsetup_ss_after_ps\thold_ff_before_ps\thold_ff_after_ps\n")
        for row in rows:
            handle.write("\t".join([row[0]] + [f"{value:+.1f}" for value in row[1:]]) + "\n")
    print(f"{'endpoint':46s} {'setup SS':>17s} {'hold FF':>17s}")
    for name, setup_before, setup_after, hold_before, hold_after in rows:
        print(f"{name:46s} {setup_before:+8.1f} {setup_after:+8.1f} {hold_before:+8.1f} {hold_after:+8.1f}")
    worst_setup = min(rows, key=lambda row: row[2])
    worst_hold = min(rows, key=lambda row: row[4])
    print(f"{len(rows)} endpoints; worst setup after {worst_setup[2]:+.1f} ps at {worst_setup[0]}, "
          f"worst hold after {worst_hold[4]:+.1f} ps at {worst_hold[0]}")
    for miss in misses:
        print(f"MISS {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
