#!/usr/bin/env python3
import argparse
import re
import sys

# ALLOWED CHANGES
# Each removed line and the added line that replaces it, by file. Every change must appear exactly once.
ALLOWED = [
    ("rtl/cpe_slice.sv", "  parameter int LANES = 36,", "  parameter int LANES = 32,"),
    ("tb/cpe_slice_tb.sv", "  parameter int LANES = 36", "  parameter int LANES = 32"),
    ("tb/cpe_slice_reset_tb.sv", "  localparam int LANES = 36;", "  localparam int LANES = 32;"),
    ("tb/cpe_slice_scan_tb.sv", "  localparam int LANES = 36;", "  localparam int LANES = 32;"),
    ("tests/gen_cases.py",
     "            good &= build(name, RUNS[name], 36, arguments.check)",
     "            good &= build(name, RUNS[name], 32, arguments.check)"),

    # The first restart case needs a source state whose wrong pilots read row 3 at 32 lanes. State 1008 reads
    # row 0 there, because the random stream before it depends on the lane count.
    ("tests/gen_cases.py",
     '    cases = (("far", (VARIANCE, ROW), 1008), ("far", (ROW, VARIANCE), 1003),',
     '    cases = (("far", (VARIANCE, ROW), 1012), ("far", (ROW, VARIANCE), 1003),'),
]

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
DIFF = re.compile(r"^diff -ruN a/(\S+) b/(\S+)$")


class PatchError(Exception):
    pass


def read_patch(path):
    """Returns (file, line number, removed, added) for each replaced line, in order."""
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    changes = []
    name = None
    index = 0
    while index < len(lines):
        line = lines[index]
        number = index + 1
        diff = DIFF.match(line)
        if diff:
            if diff.group(1) != diff.group(2):
                raise PatchError(f"line {number}: renames {diff.group(1)}")
            name = diff.group(1)
            if lines[index + 1:index + 3] != [f"--- a/{name}", f"+++ b/{name}"]:
                raise PatchError(f"line {number}: {name} lacks its --- and +++ lines")
            index += 3
            continue
        hunk = HUNK.match(line)
        if not hunk or name is None:
            raise PatchError(f"line {number}: not read: {line}")

        # HUNK BODY
        old_left = int(hunk.group(2) or 1)
        new_left = int(hunk.group(4) or 1)
        removed = []
        added = []
        index += 1
        while old_left or new_left:
            if index >= len(lines):
                raise PatchError(f"line {number}: hunk ends early")
            body = lines[index]
            kind, text = body[:1], body[1:]
            if kind == " " and old_left and new_left:
                old_left -= 1
                new_left -= 1
                if removed or added:
                    changes += pair(name, index, removed, added)
                    removed, added = [], []
            elif kind == "-" and old_left:
                old_left -= 1
                if added:
                    changes += pair(name, index, removed, added)
                    removed, added = [], []
                removed.append(text)
            elif kind == "+" and new_left:
                new_left -= 1
                added.append(text)
            else:
                raise PatchError(f"line {index + 1}: not read: {body}")
            index += 1
        if removed or added:
            changes += pair(name, index, removed, added)
    if name is None:
        raise PatchError("no file in the patch")
    return changes


def pair(name, index, removed, added):
    if len(removed) != len(added):
        return [(name, index, "\n".join(removed) or None, "\n".join(added) or None)]
    return [(name, index, old, new) for old, new in zip(removed, added)]


def main():
    parser = argparse.ArgumentParser(description="Holds the derivative's patch to the lines it may change.")
    parser.add_argument("patch")
    args = parser.parse_args()

    try:
        changes = read_patch(args.patch)
    except (OSError, PatchError) as error:
        print(f"FAIL patch not read: {error}")
        return 2

    misses = 0
    used = [0] * len(ALLOWED)
    for name, index, old, new in changes:
        matches = [number for number, allowed in enumerate(ALLOWED) if allowed == (name, old, new)]
        if matches:
            used[matches[0]] += 1
            print(f"ok    {name}: {new.strip()}")
        else:
            print(f"MISS  {name} near patch line {index}: {old!r} replaced by {new!r}")
            misses += 1
    for (name, old, new), count in zip(ALLOWED, used):
        if count != 1:
            print(f"MISS  {name}: {new.strip()} appears {count} times")
            misses += 1
    print(f"{len(changes)} changes, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
