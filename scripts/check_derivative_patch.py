#!/usr/bin/env python3
import argparse
import re
import sys

# ALLOWED CHANGES OF THE LANE PATCH
# Each removed line and the added line that replaces it, by file. Every change must appear exactly once.
ALLOWED_L32 = [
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

# ALLOWED CHANGES OF REVISION 2
# The clear of the slip count and ID revision 2, in the RTL, the model, the generator's slot rules and the four-state
# bench. A block of added lines is one change, and None stands for no removed line.
ALLOWED_ECO2 = [
    ("model/cpe_model.py", "REVISION = 1", "REVISION = 2"),
    ("model/cpe_model.py",
     "        if self.slip:",
     "        # A clear of bit 5 restarts the count with the slip bit of the same cycle.\n"
     "        if update is not None and update[0] == \"clear\" and update[1] & FLAG_SLIP:\n"
     "            self.slip_count = self.slip\n"
     "        elif self.slip:"),
    ("model/test_model.py", "        expected = 0xC5010100 | lanes", "        expected = 0xC5010200 | lanes"),
    ("model/test_model.py", None, "    check_slip_count_clear,"),
    ("rtl/cpe_packet.sv",
     "  input  logic                r8_slip",
     "  input  logic                r8_slip,\n"
     "  output logic                slip_clear"),
    ("rtl/cpe_packet.sv", "  localparam logic [7:0] REVISION = 8'd1;", "  localparam logic [7:0] REVISION = 8'd2;"),
    ("rtl/cpe_packet.sv", None, "  assign slip_clear = flag_clear[5];"),
    ("rtl/cpe_slice.sv", None, "  logic                  slip_clear;"),
    ("rtl/cpe_slice.sv",
     "    .r8_slip              (r8_slip)",
     "    .r8_slip              (r8_slip),\n"
     "    .slip_clear           (slip_clear)"),
    ("rtl/cpe_slice.sv", None, "    .clear      (slip_clear),"),
    ("rtl/cpe_slip_monitor.sv", None,
     "  input  logic               clear,        // a write of ERROR_FLAGS with bit 5 set"),
    ("rtl/cpe_slip_monitor.sv", None,
     "  // A slip in the cycle of a clear is the first of the new window, so the count restarts at 1."),
    ("rtl/cpe_slip_monitor.sv", None,
     "    end else if (clear) begin\n"
     "      slip_count <= {31'd0, r8_slip};"),
    ("tb/cpe_slice_reset_tb.sv",
     "  localparam logic [31:0] ID_VALUE = {24'hC5_0101, 8'(LANES)};",
     "  localparam logic [31:0] ID_VALUE = {24'hC5_0102, 8'(LANES)};"),
    ("tests/gen_cases.py",
     "ID_VALUE = 0xC5010100                   # revision 1, LANES in the low byte",
     "ID_VALUE = 0xC5010200                   # revision 2, LANES in the low byte"),
    ("tests/gen_cases.py", None, "    slip_count_clear(stimulus)"),
    ("tests/gen_cases.py",
     "        # Slip u raises bit 5 at the end of cycle u + 8, a clear in slot w acts at the end of cycle w + 1, and a",
     "        # Slip u raises bit 5 and adds to the count at the end of cycle u + 8. A clear in slot w acts on both"),
    ("tests/gen_cases.py",
     "        # raise wins over a clear in the same cycle.",
     "        # at the end of cycle w + 1, and a slip that meets it there is the first of the new window."),
    ("tests/gen_cases.py", "        def flag(cycle):", "        def window(cycle):"),
    ("tests/gen_cases.py",
     "            return FLAG_SLIP if any(cleared <= slip + 8 <= cycle for slip in slips) else 0",
     "            return sum(1 for slip in slips if cleared <= slip + 8 <= cycle)\n"
     "\n"
     "        def flag(cycle):\n"
     "            return FLAG_SLIP if window(cycle) else 0"),
    ("tests/gen_cases.py",
     "                expected[slot] = sum(1 for slip in slips if slip <= slot - 8)",
     "                expected[slot] = window(slot)"),
]

# New top-level functions that revision 2 may add, by file: the model test of the clear and the new cases. Nothing
# runs them unless a listed change calls them.
FUNCTIONS_ECO2 = [
    ("model/test_model.py", "check_slip_count_clear"),
    ("tests/gen_cases.py", "slip_count_clear"),
]

# The interface note is text, which the review reads, so every change to it is allowed.
NOTES_ECO2 = {"doc/interface.rst"}

SETS = {
    "l32": (ALLOWED_L32, [], set()),
    "eco2": (ALLOWED_ECO2, FUNCTIONS_ECO2, NOTES_ECO2),
}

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


def new_function(old, new):
    """Name of the one top-level function that an added block defines, or None."""
    if old is not None or new is None:
        return None
    lines = new.strip("\n").split("\n")
    found = re.match(r"def (\w+)\(", lines[0])
    if not found or any(line and not line.startswith(" ") for line in lines[1:]):
        return None
    return found.group(1)


def main():
    parser = argparse.ArgumentParser(description="Holds the derivative's patch to the lines it may change.")
    parser.add_argument("patch")
    parser.add_argument("--allowed", choices=sorted(SETS), default="l32",
                        help="the lane patch (l32) or the patch of revision 2 (eco2)")
    args = parser.parse_args()
    allowed_changes, functions, notes = SETS[args.allowed]

    try:
        changes = read_patch(args.patch)
    except (OSError, PatchError) as error:
        print(f"FAIL patch not read: {error}")
        return 2

    misses = 0
    used = [0] * len(allowed_changes)
    defined = [0] * len(functions)
    for name, index, old, new in changes:
        matches = [number for number, allowed in enumerate(allowed_changes) if allowed == (name, old, new)]
        function = new_function(old, new)
        if matches:
            used[matches[0]] += 1
            print(f"ok    {name}: {new.strip()}")
        elif (name, function) in functions:
            defined[functions.index((name, function))] += 1
            print(f"ok    {name}: new function {function}")
        elif name in notes:
            print(f"ok    {name}: text near patch line {index}")
        else:
            print(f"MISS  {name} near patch line {index}: {old!r} replaced by {new!r}")
            misses += 1
    for (name, old, new), count in zip(allowed_changes, used):
        if count != 1:
            print(f"MISS  {name}: {new.strip()} appears {count} times")
            misses += 1
    for (name, function), count in zip(functions, defined):
        if count != 1:
            print(f"MISS  {name}: new function {function} appears {count} times")
            misses += 1
    print(f"{len(changes)} changes, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
