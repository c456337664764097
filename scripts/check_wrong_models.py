#!/usr/bin/env python3
import argparse
import importlib
import os
import re
import sys

FAIL_LINE = re.compile(r"^BENCH FAIL (\d+) mismatches$")


class ReadError(Exception):
    pass


def read_vectors(path):
    """(inputs, expected outputs, expected out_data, checks) of every cycle of a case file."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("//"):
                continue
            fields = line.strip().split("_")
            if len(fields) != 6:
                raise ReadError(f"{path} line {number}: not a vector")
            rows.append((fields[0] + "_" + fields[1], fields[2], fields[3], fields[4] + "_" + fields[5]))
    if not rows:
        raise ReadError(f"{path}: no vectors")
    return rows


def case_slots(source, run):
    """{slot: case} for the reads of the run whose expectation names a case in its third field."""
    sys.path.insert(0, os.path.join(source, "tests"))
    generator = importlib.import_module("gen_cases")
    stimulus, _ = generator.RUNS[run](32)
    found = {}
    for slot, row in enumerate(stimulus.rows):
        expect = row["note"] and row["note"].get("expect")
        if expect and len(expect) == 3 and expect[0] in ("value", "slip_flag"):
            found[slot] = expect[2]
    if not found:
        raise ReadError(f"run {run} has no named cases")
    return found, generator.LATENCY


def bench_mismatches(path):
    """Mismatch count of a bench run that failed, 0 for one that passed."""
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    for line in lines:
        found = FAIL_LINE.match(line)
        if found:
            return int(found.group(1))
    if lines and lines[-1] == "BENCH PASS":
        return 0
    raise ReadError(f"{path}: the bench neither passed nor failed")


def main():
    parser = argparse.ArgumentParser(description="Traces the bench failures of wrong models to the cases they fail.")
    parser.add_argument("--source", required=True, help="the copy whose generator names the cases")
    parser.add_argument("--run", required=True)
    parser.add_argument("--work", required=True, help="holds NAME/tests/cases/RUN.hex and NAME.bench.log per model")
    parser.add_argument("--model", action="append", required=True, metavar="NAME=CASE,CASE",
                        help="a wrong model and the cases that it must fail")
    args = parser.parse_args()

    try:
        cases, latency = case_slots(args.source, args.run)
        right = read_vectors(os.path.join(args.source, "tests", "cases", args.run + ".hex"))
        results = {}
        for entry in args.model:
            name, _, wanted = entry.partition("=")
            wrong = read_vectors(os.path.join(args.work, name, "tests", "cases", args.run + ".hex"))
            mismatches = bench_mismatches(os.path.join(args.work, name + ".bench.log"))
            results[name] = (set(filter(None, wanted.split(","))), wrong, mismatches)
    except (OSError, ReadError, KeyError, ImportError) as error:
        print(f"FAIL not read: {error}")
        return 2

    misses = 0
    failed_by = {case: [] for case in sorted(set(cases.values()))}
    for name, (wanted, wrong, mismatches) in results.items():
        if len(wrong) != len(right) or any(old[0] != new[0] for old, new in zip(right, wrong)):
            print(f"MISS  {name}: the stimulus differs from the right model's")
            misses += 1
            continue

        # Each expected out_data that differs is one mismatch of the bench, as long as the right model's vectors pass.
        differing = [cycle for cycle, (old, new) in enumerate(zip(right, wrong)) if old != new]
        if any(right[cycle][1] != wrong[cycle][1] or right[cycle][3] != wrong[cycle][3] for cycle in differing):
            print(f"MISS  {name}: expected control or check fields differ")
            misses += 1
            continue
        failed = sorted({cases[cycle - latency] for cycle in differing if cycle - latency in cases})
        released = sum(1 for cycle in differing if cycle - latency not in cases)
        for case in failed:
            failed_by[case].append(name)
        summary = (f"{name}: bench {mismatches} mismatches, {len(differing)} replies differ ({released} outside the "
                   f"cases), cases failed: {' '.join(failed) or 'none'}")
        if mismatches == 0 or mismatches != len(differing):
            print(f"MISS  {summary}; the bench must fail once for each reply that differs")
            misses += 1
        elif set(failed) != wanted:
            print(f"MISS  {summary}; expected {' '.join(sorted(wanted))}")
            misses += 1
        else:
            print(f"ok    {summary}")

    for case, names in failed_by.items():
        if not names:
            print(f"MISS  case {case} fails on no wrong model")
            misses += 1
        else:
            print(f"case  {case}: fails on {' '.join(names)}")
    print(f"{len(results)} wrong models, {len(failed_by)} cases, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
