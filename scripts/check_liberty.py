#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class LibertyError(Exception):
    pass


# LIBERTY READER

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def one(self, kind):
        found = self.children(kind)
        if len(found) != 1:
            raise LibertyError(f"line {self.line}: {self.kind}({','.join(self.args)}) has {len(found)} {kind} groups")
        return found[0]

    def attribute(self, name, default=None):
        if name not in self.attributes:
            if default is not None:
                return default
            raise LibertyError(f"line {self.line}: {self.kind}({','.join(self.args)}) has no {name}")
        return self.attributes[name]


def tokens(text):
    line = 1
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: unreadable text {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word[0].isspace() or word.startswith("/*") or word == "\\\n"):
            found.append((word, line))
        line += word.count("\n")
        position = match.end()
    return found


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    words = tokens(text)
    root = Group("file", [], 1)
    stack = [root]
    index = 0

    def expect(expected):
        nonlocal index
        if index >= len(words) or words[index][0] != expected:
            at = words[index] if index < len(words) else ("end of file", words[-1][1] if words else 0)
            raise LibertyError(f"line {at[1]}: expected {expected!r}, found {at[0]!r}")
        index += 1

    while index < len(words):
        word, line = words[index]
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"line {line}: '}}' without a group")
            stack.pop()
            index += 1
            continue
        if not re.match(r"^[A-Za-z_]\w*$", word):
            raise LibertyError(f"line {line}: statement starts with {word!r}")
        index += 1
        if index < len(words) and words[index][0] == ":":
            index += 1
            value = []
            while index < len(words) and words[index][0] not in (";", "}"):
                value.append(unquote(words[index][0]))
                index += 1
            expect(";")
            if not value:
                raise LibertyError(f"line {line}: {word} has no value")
            stack[-1].attributes[word] = " ".join(value)
            continue
        expect("(")
        args = []
        while index < len(words) and words[index][0] != ")":
            if words[index][0] != ",":
                args.append(unquote(words[index][0]))
            index += 1
        expect(")")
        if index < len(words) and words[index][0] == "{":
            index += 1
            group = Group(word, args, line)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            expect(";")
            stack[-1].complex.setdefault(word, []).append(args)
    if len(stack) != 1:
        raise LibertyError(f"group {stack[-1].kind} from line {stack[-1].line} is not closed")
    return root


def numbers(text, line):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"line {line}: not a list of numbers: {text[:60]!r}")


# TOLERANCES
# The model's times are printed to 0.01 ps and its capacitances to 0.0001 fF. Its late delay arcs come out up to
# 0.8 ps above the timer's late arrivals on this block, from the model writer's own treatment of the wires, so every
# time is allowed 1 ps. The model also takes an input port's own wire at its delay for a zero slew, while the
# timer's late side lets that delay grow with the slew. The growth on each path is measured, and allowed on top.

TIME_TOLERANCE_PS = 1.0
CAPACITANCE_TOLERANCE_FF = 0.001


# TIMING MODEL

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
CAPACITANCE_UNITS = {("1", "ff"): 1.0, ("1", "pf"): 1000.0}
DATA_SLEW = ("constrained_pin_transition", "input_net_transition")
LOAD = ("total_output_net_capacitance",)


class Table:
    def __init__(self, group, templates, scale):
        self.line = group.line
        template = group.args[0] if group.args else "scalar"
        if template == "scalar":
            self.variables = []
            indices = []
        else:
            if template not in templates:
                raise LibertyError(f"line {group.line}: template {template} is not defined")
            self.variables, indices = templates[template]
            indices = list(indices)
        for number in (1, 2):
            if f"index_{number}" in group.complex:
                indices[number - 1] = numbers(group.complex[f"index_{number}"][0][0], group.line)
        self.indices = indices
        rows = group.complex.get("values")
        if not rows:
            raise LibertyError(f"line {group.line}: {group.kind} has no values")
        self.values = [[value * scale for value in numbers(row, group.line)] for row in rows[0]]
        shape = [len(index) for index in indices] or [1]
        if len(self.variables) == 1:
            shape = [1] + shape
        rows_wanted, columns_wanted = shape if len(shape) == 2 else (1, shape[0])
        if len(self.values) != rows_wanted or any(len(row) != columns_wanted for row in self.values):
            raise LibertyError(f"line {group.line}: {group.kind} values do not match the size of its template")

    def axis(self, names):
        for position, variable in enumerate(self.variables):
            if variable in names:
                return position
        raise LibertyError(f"line {self.line}: no axis of {', '.join(names)} among {', '.join(self.variables)}")

    # Every point of the table as ({variable: index value}, value)
    def points(self):
        if len(self.variables) == 1:
            for column, first in enumerate(self.indices[0]):
                yield {self.variables[0]: first}, self.values[0][column]
            return
        for row, first in enumerate(self.indices[0]):
            for column, second in enumerate(self.indices[1]):
                yield {self.variables[0]: first, self.variables[1]: second}, self.values[row][column]


class Arc:
    def __init__(self, group, templates, time_scale):
        self.line = group.line
        self.related = group.attribute("related_pin", "")
        self.kind = group.attribute("timing_type", "combinational")
        # The model writes early delays into the groups that carry an sdf_cond and late ones into the others.
        self.side = "early" if "sdf_cond" in group.attributes else "late"
        self.tables = {}
        for table in group.groups:
            if table.kind in self.tables:
                raise LibertyError(f"line {table.line}: second {table.kind} in one timing group")
            self.tables[table.kind] = Table(table, templates, time_scale)


class Pin:
    def __init__(self, group, templates, time_scale, capacitance_scale):
        self.name = group.args[0]
        self.line = group.line
        self.direction = group.attribute("direction")
        self.is_clock = group.attribute("clock", "false") == "true"
        try:
            self.capacitance = float(group.attribute("capacitance")) * capacitance_scale
            lows = [float(group.complex[name][0][0]) * capacitance_scale
                    for name in ("rise_capacitance_range", "fall_capacitance_range") if name in group.complex]
        except (ValueError, IndexError):
            raise LibertyError(f"line {group.line}: capacitance of {self.name} not read")
        self.capacitance_low = min(lows) if lows else self.capacitance
        self.arcs = [Arc(timing, templates, time_scale) for timing in group.children("timing")]


class Model:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise LibertyError(f"{path} not read: {error.strerror}")
        library = parse(text).one("library")
        time_unit = library.attribute("time_unit").lower()
        if time_unit not in TIME_UNITS:
            raise LibertyError(f"time unit {time_unit} is not known")
        load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
        load_unit = tuple(word.lower() for word in load_unit)
        if load_unit not in CAPACITANCE_UNITS:
            raise LibertyError(f"capacitance unit {' '.join(load_unit)} is not known")
        time_scale = TIME_UNITS[time_unit]
        capacitance_scale = CAPACITANCE_UNITS[load_unit]
        templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attribute(f"variable_{number}") for number in (1, 2)
                         if f"variable_{number}" in template.attributes]
            indices = [numbers(template.complex[f"index_{number}"][0][0], template.line)
                       for number in range(1, len(variables) + 1)]
            # Slew indices are times; capacitance indices follow the load unit.
            indices = [[value * (capacitance_scale if variable in LOAD else time_scale) for value in index]
                       for variable, index in zip(variables, indices)]
            templates[template.args[0]] = (variables, indices)
        self.library = library.args[0]
        cell = library.one("cell")
        self.cell = cell.args[0]
        self.pins = {}
        pins = list(cell.children("pin"))
        for bus in cell.children("bus"):
            pins += bus.children("pin")
        for group in pins:
            pin = Pin(group, templates, time_scale, capacitance_scale)
            if pin.name in self.pins:
                raise LibertyError(f"line {group.line}: pin {pin.name} appears twice")
            self.pins[pin.name] = pin
        self.clocks = sorted(name for name, pin in self.pins.items() if pin.is_clock)
        if not self.clocks:
            raise LibertyError(f"{path}: cell {self.cell} has no clock pin")
        for pin in self.pins.values():
            for arc in pin.arcs:
                if arc.kind not in CHECKED and arc.kind not in NOT_CHECKED:
                    raise LibertyError(f"line {arc.line}: timing type {arc.kind} of {pin.name} is not checked")


# TABLE POINTS
# The timing script measures the layout at the slews and loads of the model's own tables, so that no
# interpolation enters the comparison.

CHECKED = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output",
           "combinational": "combinational"}
NOT_CHECKED = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
TABLES = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
          "clock_to_output": ("cell_rise", "cell_fall"), "combinational": ("cell_rise", "cell_fall")}
OTHER_TABLES = {"rise_transition", "fall_transition"}


def key(value):
    return f"{value:.4f}"


def write_points(model, path):
    clock_slews = set()
    slews = {}
    loads = {}
    for pin in model.pins.values():
        for arc in pin.arcs:
            if arc.kind in NOT_CHECKED:
                continue
            for name, table in arc.tables.items():
                if name in OTHER_TABLES:
                    continue
                if name not in TABLES[CHECKED[arc.kind]]:
                    raise LibertyError(f"line {table.line}: table {name} of {pin.name} is not checked")
                for variables, _ in table.points():
                    for variable, value in variables.items():
                        if variable == "related_pin_transition" or (
                                variable == "input_net_transition" and arc.kind == "rising_edge"):
                            clock_slews.add(key(value))
                        elif variable in DATA_SLEW:
                            port = pin.name if arc.kind != "combinational" else arc.related
                            slews.setdefault(port, set()).add(key(value))
                        elif variable in LOAD:
                            loads.setdefault(pin.name, set()).add(key(value))
                        else:
                            raise LibertyError(f"line {table.line}: variable {variable} is not checked")
    if not clock_slews or not slews or not loads:
        raise LibertyError("the model has no setup, hold or clock-to-output tables")

    def ordered(values):
        return " ".join(sorted(values, key=float))

    with open(path, "w") as out:
        out.write(f"clocks {' '.join(model.clocks)}\n")
        out.write(f"clock_slews {ordered(clock_slews)}\n")
        for port in sorted(slews):
            out.write(f"slews {port} {ordered(slews[port])}\n")
        for port in sorted(loads):
            out.write(f"loads {port} {model.pins[port].capacitance:.6f} {ordered(loads[port])}\n")


# MEASURED TIMING

# Lines of the timing script: the label, two table indices, the value and, for paths from an input, the delay of
# the input port's own wire. One line gives the mean clock arrival at the registers in the script's session.
LAYOUTS = {"setup": (3, 1), "hold": (3, 1), "clock_to_output": (4, 0), "combinational": (5, 1)}


def read_measured(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LibertyError(f"{path} not read: {error.strerror}")
    if not lines or not re.match(r"^mode \w+ corner \w+$", lines[0]):
        raise LibertyError(f"{path}: no mode and corner on its first line")
    ports = {}
    values = {}
    wires = {}
    arrival = None
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            if words and words[0] == "port" and len(words) == 5:
                ports[words[1]] = (words[2], float(words[3]), float(words[4]))
                continue
            if words and words[0] == "clock_arrival" and len(words) == 2 and arrival is None:
                arrival = float(words[1])
                continue
            label_size, extra = LAYOUTS[words[0]] if words else (0, 0)
            if not label_size or len(words) != label_size + 3 + extra:
                raise ValueError
            label = tuple(words[:label_size]) + tuple(key(float(word)) for word in words[label_size:label_size + 2])
            values[label] = float(words[label_size + 2])
            if extra:
                wires[label] = float(words[-1])
        except (ValueError, KeyError):
            raise LibertyError(f"{path} line {number} not read: {line[:80]!r}")
    if not ports:
        raise LibertyError(f"{path} lists no ports")
    if arrival is None or not arrival > 0.0:
        raise LibertyError(f"{path} gives no mean clock arrival")
    return lines[0], ports, values, wires, arrival


# COMPARISON

# Every point of the checked tables as (label, value, label of the same point at the table's first input slew)
def model_points(model):
    for pin in model.pins.values():
        for arc in pin.arcs:
            if arc.kind in NOT_CHECKED:
                continue
            kind = CHECKED[arc.kind]
            if kind != "combinational" and arc.related not in model.clocks:
                raise LibertyError(f"line {arc.line}: {arc.kind} of {pin.name} is related to {arc.related}, no clock")
            for name in TABLES[kind]:
                if name not in arc.tables:
                    raise LibertyError(f"line {arc.line}: {arc.kind} of {pin.name} has no {name}")
                table = arc.tables[name]
                edge = "rise" if "rise" in name else "fall"
                if kind in ("setup", "hold"):
                    first, second = table.axis(("related_pin_transition",)), table.axis(("constrained_pin_transition",))
                    label = (kind, pin.name, edge)
                    slew_at = 1
                elif kind == "clock_to_output":
                    first, second = table.axis(("input_net_transition",)), table.axis(LOAD)
                    label = (kind, pin.name, edge, arc.side)
                    slew_at = None
                else:
                    first, second = table.axis(("input_net_transition",)), table.axis(LOAD)
                    label = (kind, arc.related, pin.name, edge, arc.side)
                    slew_at = 0
                for variables, value in table.points():
                    point = [key(variables[table.variables[first]]), key(variables[table.variables[second]])]
                    start = None
                    if slew_at is not None:
                        start = list(point)
                        start[slew_at] = key(table.indices[[first, second][slew_at]][0])
                        start = label + tuple(start)
                    yield label + tuple(point), value, start


def compare(model, measured):
    header, ports, values, wires, _ = measured
    faults = []
    largest = {}

    def judge(label, expected, found, limit):
        difference = found - expected
        count = largest.get(label[0], (0.0, None, 0))[2] + 1
        if abs(difference) >= abs(largest.get(label[0], (0.0,))[0]):
            largest[label[0]] = (difference, label, count)
        else:
            largest[label[0]] = largest[label[0]][:2] + (count,)
        if abs(difference) > limit:
            faults.append(f"{' '.join(label)}: model {expected:.4f}, layout {found:.4f}, "
                          f"off by {difference:+.4f}, allowed {limit:.4f}")

    mode, corner = header.split()[1], header.split()[3]
    if not model.library.endswith(f"_{mode}_{corner}"):
        faults.append(f"library {model.library}: the layout was timed in mode {mode} at corner {corner}")
    for name in sorted(set(ports) - set(model.pins)):
        faults.append(f"port {name}: missing from the model")
    for name in sorted(set(model.pins) - set(ports)):
        faults.append(f"pin {name}: no such port in the layout")
    for name in sorted(set(ports) & set(model.pins)):
        pin = model.pins[name]
        direction, low, high = ports[name]
        if direction != pin.direction:
            faults.append(f"port {name}: {direction} in the layout, {pin.direction} in the model")
        judge(("capacitance", name, "max"), pin.capacitance, high, CAPACITANCE_TOLERANCE_FF)
        judge(("capacitance", name, "min"), pin.capacitance_low, low, CAPACITANCE_TOLERANCE_FF)

    modelled = set()
    for label, expected, start in model_points(model):
        modelled.add(label[:-2])
        if label not in values:
            faults.append(f"{' '.join(label)}: model {expected:.4f}, no such path in the layout")
            continue
        limit = TIME_TOLERANCE_PS
        if start is not None:
            if label not in wires or start not in wires:
                faults.append(f"{' '.join(label)}: no delay of the port's wire from the layout")
                continue
            limit += abs(wires[label] - wires[start])
        judge(label, expected, values[label], limit)
    for label in sorted({label[:-2] for label in values} - modelled):
        faults.append(f"{' '.join(label)}: timed in the layout, missing from the model")
    return faults, largest


# FAULTS
# Copies of a model with the values of some tables moved, for the check to be seen failing

# Moves every value of the table that starts on a line (counted from 1) by shift, in the model's own time unit
def shift_table(lines, line, shift):
    index = line - 1
    while lines[index].strip() != "}":
        if "values" in lines[index] or lines[index].lstrip().startswith('"'):
            lines[index] = re.sub(r"-?\d+(\.\d+)?(?=[,\"])",
                                  lambda match: f"{float(match.group(0)) + shift:.2f}", lines[index])
        index += 1


def time_scale_of(source):
    library = parse(open(source).read()).one("library")
    return TIME_UNITS[library.attribute("time_unit").lower()]


def write_fault(source, copy, pin_name, timing_type, side, table_name, shift):
    model = Model(source)
    if pin_name not in model.pins:
        raise LibertyError(f"{source}: no pin {pin_name}")
    arcs = [arc for arc in model.pins[pin_name].arcs if arc.kind == timing_type and arc.side == side]
    if len(arcs) != 1 or table_name not in arcs[0].tables:
        raise LibertyError(f"{source}: {pin_name} has no single {side} {timing_type} arc with a {table_name} table")
    lines = open(source).read().split("\n")
    shift_table(lines, arcs[0].tables[table_name].line, shift / time_scale_of(source))
    with open(copy, "w") as out:
        out.write("\n".join(lines))


# The model of a block whose clock reaches the registers later by a share of the mean arrival: every clock-to-output
# delay and hold constraint grows by that much, and every setup constraint shrinks by it.
CLOCK_SHIFT_SIGN = {"rising_edge": 1.0, "hold_rising": 1.0, "setup_rising": -1.0}


def write_clock_fault(source, copy, measured, percent):
    model = Model(source)
    arrival = read_measured(measured)[4]
    shift = arrival * percent / 100.0
    scale = time_scale_of(source)
    lines = open(source).read().split("\n")
    moved = 0
    for pin in model.pins.values():
        for arc in pin.arcs:
            if arc.kind not in CLOCK_SHIFT_SIGN:
                continue
            for name in TABLES[CHECKED[arc.kind]]:
                shift_table(lines, arc.tables[name].line, CLOCK_SHIFT_SIGN[arc.kind] * shift / scale)
                moved += 1
    if not moved:
        raise LibertyError(f"{source}: no clock-to-output, setup or hold table to move")
    with open(copy, "w") as out:
        out.write("\n".join(lines))
    print(f"clock arrival {arrival:.1f} ps moved by {percent:g}% ({shift:.2f} ps) in {moved} tables")


def main():
    parser = argparse.ArgumentParser(description="Compares Liberty timing models of the block with the timing of "
                                                 "the routed layout at the points of the models' tables.")
    commands = parser.add_subparsers(dest="command", required=True)
    points = commands.add_parser("points", help="write the table points for the timing script")
    points.add_argument("liberty")
    points.add_argument("points")
    check = commands.add_parser("compare", help="compare models with the timing script's results")
    check.add_argument("pairs", nargs="+", metavar="LIBERTY=TIMING")
    fault = commands.add_parser("fault", help="write a copy of a model with one table moved")
    fault.add_argument("liberty")
    fault.add_argument("copy")
    fault.add_argument("--pin", required=True)
    fault.add_argument("--timing-type", required=True)
    fault.add_argument("--side", choices=("early", "late"), default="late")
    fault.add_argument("--table", required=True)
    fault.add_argument("--shift-ps", type=float, required=True)
    clock_fault = commands.add_parser("clock-fault", help="write a copy of a model with the clock arrival moved")
    clock_fault.add_argument("liberty")
    clock_fault.add_argument("copy")
    clock_fault.add_argument("--measured", required=True, help="the timing script's results, for the mean arrival")
    clock_fault.add_argument("--percent", type=float, required=True)
    args = parser.parse_args()

    try:
        if args.command == "points":
            write_points(Model(args.liberty), args.points)
            return 0
        if args.command == "fault":
            write_fault(args.liberty, args.copy, args.pin, args.timing_type, args.side, args.table, args.shift_ps)
            return 0
        if args.command == "clock-fault":
            write_clock_fault(args.liberty, args.copy, args.measured, args.percent)
            return 0
    except LibertyError as error:
        print(f"FAIL {error}")
        return 1

    failed = False
    for pair in args.pairs:
        liberty, _, timing = pair.partition("=")
        print(f"== {liberty}")
        try:
            faults, largest = compare(Model(liberty), read_measured(timing))
        except LibertyError as error:
            print(f"not checked: {error}")
            failed = True
            continue
        print(f"mean clock arrival at the registers, as timed: {read_measured(timing)[4]:.1f} ps")
        for fault_line in faults:
            print(fault_line)
        for kind in sorted(largest):
            difference, label, count = largest[kind]
            unit = "fF" if kind == "capacitance" else "ps"
            print(f"{kind}: {count} points, largest difference {difference:+.4f} {unit} ({' '.join(label[1:])})")
        print(f"{len(faults)} mismatches")
        failed = failed or bool(faults)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
