#!/usr/bin/env python3
import argparse
import csv
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DROP_LINE = re.compile(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%\s*$")


class FigureError(Exception):
    pass


# LEAKAGE BY THRESHOLD VOLTAGE

def leakage_by_flavour(path):
    count = {name: 0 for name in FLAVOURS.values()}
    leakage = {name: 0.0 for name in FLAVOURS.values()}
    other = 0
    with open(path, newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        missing = {"instance", "cell", "leakage_w"} - set(rows.fieldnames or [])
        if missing:
            raise FigureError(f"{path} has no column {', '.join(sorted(missing))}")
        for line, row in enumerate(rows, start=2):
            try:
                watts = float(row["leakage_w"])
            except (TypeError, ValueError):
                raise FigureError(f"{path}:{line}: leakage not read: {row.get('leakage_w')!r}")
            cell = row["cell"] or ""
            if PHYSICAL_ONLY.match(cell):
                continue
            match = KIT_CELL.match(cell)
            if match:
                flavour = FLAVOURS[match.group(1)]
                count[flavour] += 1
                leakage[flavour] += watts
            else:
                other += 1
    if sum(count.values()) == 0:
        raise FigureError(f"{path} holds no kit cell")
    return count, leakage, other


# STATIC DROP

def drop_percent(path):
    found = []
    with open(path) as log:
        for text in log:
            if text.startswith("Percentage drop"):
                match = DROP_LINE.match(text.strip())
                if not match:
                    raise FigureError(f"{path}: line not understood: {text.strip()!r}")
                found.append(float(match.group(1)))
    if len(found) != 1:
        raise FigureError(f"{path} holds {len(found)} drop lines, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="SLVT count, share and leakage, and the static drop per rail, "
                                                 "from the reports of a sign-off run.")
    parser.add_argument("signoff_dir", help="folder of a whole sign-off run")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--max-drop", action="append", default=[], metavar="NET=PCT",
                        help="ceiling of the static drop of a supply net, in percent of its voltage")
    args = parser.parse_args()

    failed = False
    try:
        count, leakage, other = leakage_by_flavour(f"{args.signoff_dir}/power/instances.tsv")
        total = sum(count.values()) + other
        print(f"instances with a function: {total} ({other} macros and others)")
        for flavour in FLAVOURS.values():
            print(f"      {flavour}: {count[flavour]} ({100.0 * count[flavour] / total:.2f}%), "
                  f"leakage {1e6 * leakage[flavour]:.2f} uW")
        share = 100.0 * count["SLVT"] / total
        ok = share <= args.max_slvt_pct
        failed |= not ok
        print(f"{'ok' if ok else 'MISS':5} SLVT share: {share:.2f}% (limit {args.max_slvt_pct:.0f}%), "
              f"{1e6 * leakage['SLVT']:.2f} uW of {1e6 * sum(leakage.values()):.2f} uW cell leakage")

        for limit in args.max_drop:
            net, _, value = limit.partition("=")
            if not net or not value:
                raise FigureError(f"limit not understood: {limit!r}")
            drop = drop_percent(f"{args.signoff_dir}/ir/{net}.log")
            ok = drop <= float(value)
            failed |= not ok
            print(f"{'ok' if ok else 'MISS':5} {net} drop: {drop:.2f}% (limit {float(value):.2f}%)")
    except (OSError, FigureError) as error:
        print(f"FAIL {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
