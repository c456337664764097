#!/usr/bin/env python3
import argparse
import fnmatch
import collections
import gzip
import json
import pathlib
import re
import statistics
import sys

NUMBER = r"[-+]?\d+(?:\.\d+)?"
LINES = {
    "corner": re.compile(r"corner (SS|TT|FF)"),
    "layout": re.compile(r"layout (\S+)"),
    "spef": re.compile(r"spef (\S+)"),
    "reference_pin": re.compile(r"reference_pin (\S+)"),
    "buffer": re.compile(r"buffer (\S+) (\S+) (\w+) (\S+)"),
    "clock_pin": re.compile(rf"clock_pin (\S+) (register|gate|sram|buffer|inverter|logic) ({NUMBER})"),
    "clock_cell": re.compile(rf"clock_cell (\S+) (\S+) (\d+) (gate|buffer|inverter|logic) ({NUMBER}) ({NUMBER})"),
    "register": re.compile(rf"register (\S+) ({NUMBER}) (\d+) (\S+) (-|input|output|both) ({NUMBER}) ({NUMBER})"),
    "macro_pin": re.compile(rf"macro_pin (\S+) ({NUMBER}) (\d+)"),
    "hold_chain": re.compile(rf"hold_chain (\S+) (\d+) (\w+) ((?:{NUMBER}|-) ){{6}}(\S+) (\S+) (\S+)"),
    "repair": re.compile(rf"repair (\S+) (\S+) (setup|design) (\d+) (\d+) ({NUMBER}) (\S+) ({NUMBER}|-)"),
    "sram_read": re.compile(rf"sram_read (\S+) ({NUMBER}) (\S+)"),
    "end": re.compile(r"end"),
}
SINGLE = ("corner", "layout", "spef", "reference_pin", "end")
CORNERS = ("SS", "TT", "FF")

CLASSES = {
    "input_port": "input ports",
    "output_port": "output ports",
    "port_to_port": "port to port",
    "scan_hop": "scan Q to SI hops",
    "register_copy": "register copies (no logic)",
    "sram_input": "SRAM inputs",
    "sram_read": "SRAM read data",
    "register_other": "other register paths",
    "untimed": "untimed",
}
CAUSES = {
    "skew": "launch-capture skew",
    "port": "port register late against the zero minimum delay",
    "derates": "derates on the unshared clock paths",
    "check": "hold time and uncertainty",
}
PORT_CLASSES = ("input_port", "output_port", "port_to_port")

# The repair step aims hold at this slack, so a chain on a path that meets hold by less without it was needed.
HOLD_MARGIN_PS = 12.0
SLEW_TARGET_PS = 60.0
SIGNOFF_TOLERANCE_PS = 5.0


class CensusError(Exception):
    pass


def read_corner(path):
    if not path.is_file():
        raise CensusError(f"{path} is missing")
    figures = collections.defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        match = LINES[key].fullmatch(line) if key in LINES else None
        if not match:
            raise CensusError(f"{path}:{number}: line not understood: {line!r}")
        if key in SINGLE and key in figures:
            raise CensusError(f"{path}:{number}: {key} given twice")
        figures[key].append(line.split(" ")[1:] if key in ("hold_chain",) else match.groups())
    missing = [key for key in LINES if key not in figures]
    if missing:
        raise CensusError(f"{path}: no {', '.join(missing)} line, so the session did not finish")
    return figures


def columns(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header, *rows]]
    return lines


def spread(values):
    return min(values), max(values), statistics.fmean(values), max(values) - min(values)


def short_master(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", lambda match: {"R": "_R", "L": "_L", "SL": "_SL"}[match.group(1)], master)


# DEF CROSS-CHECK

def def_components(path):
    if not path.is_file():
        raise CensusError(f"{path} is missing")
    components = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    if not components:
        raise CensusError(f"{path}: no components")
    return components


def check_names(corner, components, names):
    """The repair cells found by name in the database must be those that the same rule finds in the DEF."""
    rules = [(re.compile(rf"{prefix}\d+"), kind) for prefix, kind in (entry.split(":") for entry in names.split())]
    from_def = collections.Counter()
    for name, master in components.items():
        for pattern, kind in rules:
            if pattern.fullmatch(name):
                from_def[(kind, master)] += 1
    from_layout = collections.Counter((kind, master) for name, master, kind, origin in corner["buffer"]
                                      if origin == "named")
    if from_def != from_layout:
        difference = (from_def - from_layout) + (from_layout - from_def)
        raise CensusError(f"the DEF and the database differ in their repair cells: {dict(difference)}")
    renamed = [name for name, master, kind, origin in corner["buffer"] if origin != "named"]
    absent = [name for name in renamed if name not in components]
    if absent:
        raise CensusError(f"{len(absent)} renamed repair cells are not in the DEF, {absent[0]} first")


# LIBERTY LIMITS

def liberty_limits(paths):
    """The smallest max_capacitance of each cell's outputs, and any fan-out limit."""
    capacitance = {}
    fanout = []
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(rf"\s*max_capacitance\s*:\s*({NUMBER})", line)
                if match and cell:
                    value = float(match.group(1))
                    capacitance[cell] = min(value, capacitance.get(cell, value))
                if re.match(r"\s*(default_)?max_fanout\s*:", line):
                    fanout.append(float(line.split(":")[1].strip(" ;\n")))
    if not capacitance:
        raise CensusError("no max_capacitance in the Liberty files given")
    return capacitance, (min(fanout) if fanout else None)


# HOLD CHAINS

def chains_of(corner):
    chains = {}
    for fields in corner["hold_chain"]:
        head, count, kind = fields[0], int(fields[1]), fields[2]
        members = fields[-1].split(",")
        if len(members) != count:
            raise CensusError(f"chain {head}: {count} buffers named as {len(members)}")
        if kind == "untimed":
            chains[head] = {"count": count, "class": kind, "members": members}
            continue
        slack, delay, skew, derates, check, data = (float(value) for value in fields[3:9])
        chains[head] = {"count": count, "class": kind, "members": members, "slack": slack, "delay": delay,
                        "skew": skew, "derates": derates, "check": check, "data": data, "start": fields[9],
                        "end": fields[10], "without": slack - delay, "data_without": data - delay}
    return chains


def cause_of(chain):
    """The largest part of what the data path must cover, with skew named for the port on port paths."""
    parts = {"skew": chain["skew"], "derates": chain["derates"], "check": chain["check"]}
    cause = max(parts, key=parts.get)
    if cause == "skew" and chain["class"] in PORT_CLASSES:
        return "port"
    return cause


def need_of(chain):
    if chain["without"] < 0.0:
        return "fails"
    if chain["without"] < HOLD_MARGIN_PS:
        return "margin"
    return "none"


def hold_section(corners, lines, summary):
    by_corner = {name: chains_of(figures) for name, figures in corners.items()}
    heads = set(by_corner["FF"])
    if any(set(chains) != heads for chains in by_corner.values()):
        raise CensusError("the hold chains differ between corners")

    # Binding corner: FF unless another corner needs more of the chain, as SRAM read data does at SS.
    chains = {}
    for head in heads:
        timed = [(by_corner[name][head]["without"], name) for name in CORNERS
                 if by_corner[name][head]["class"] != "untimed"]
        if not timed:
            chains[head] = dict(by_corner["FF"][head], corner="-")
            continue
        corner = min(timed)[1]
        if by_corner["FF"][head]["without"] - by_corner[corner][head]["without"] < 0.5:
            corner = "FF"
        chains[head] = dict(by_corner[corner][head], corner=corner)

    buffers = sum(chain["count"] for chain in chains.values())
    masters = collections.Counter(short_master(master) for _, master, kind, _ in corners["FF"]["buffer"]
                                  if kind == "hold")
    renamed = sum(1 for _, _, kind, origin in corners["FF"]["buffer"] if kind == "hold" and origin != "named")
    if buffers != sum(masters.values()):
        raise CensusError(f"{buffers} hold buffers in chains, {sum(masters.values())} by name")
    summary["hold_buffers"] = buffers
    summary["hold_chains"] = len(chains)

    lines += ["", "HOLD BUFFERS", "",
              f"{buffers} hold buffers ({', '.join(f'{count} {master}' for master, count in masters.most_common())}),"
              f" {renamed} of them renamed by a later step, in {len(chains)} chains. Each chain is judged on the worst",
              "hold path through it, at the corner where it is needed most, with all hold buffers on that path",
              f"taken out. Need: fails (hold missed without the buffers), margin (met, but under the repair's "
              f"{HOLD_MARGIN_PS:.0f} ps),", "none (met by the margin without them in this mode).", ""]

    header = ("class", "chains", "buffers", "FF", "SS", "TT", "fails", "margin", "none", "skew", "derates", "check",
              "data", "slack", "buffers delay")
    rows = []
    for kind, title in CLASSES.items():
        members = [chain for chain in chains.values() if chain["class"] == kind]
        count = sum(chain["count"] for chain in members)
        summary[f"hold_buffers_{kind}"] = count
        if not members:
            continue
        timed = [chain for chain in members if kind != "untimed"]
        corner_count = collections.Counter(chain["corner"] for chain in members)
        needs = collections.Counter(need_of(chain) for chain in timed)

        def mean(key):
            return f"{statistics.fmean(chain[key] for chain in timed):.1f}" if timed else "-"
        rows.append((title, len(members), count, corner_count["FF"], corner_count["SS"], corner_count["TT"],
                     needs["fails"], needs["margin"], needs["none"], mean("skew"), mean("derates"), mean("check"),
                     mean("data_without"), mean("without"), mean("delay")))
    lines += ["Chains by class of path, binding corner and need, with the mean parts of the hold check (ps). Data",
              "runs from the launching clock edge to the capture pin, and data and slack are without the hold",
              "buffers, so slack = data - skew - derates - check.", ""]
    lines += columns(header, rows)

    lines += ["", "Buffers by class and by the largest part of what the data path must cover (skew, port, derates",
              "or check). Chains of need none are counted under none.", ""]
    header = ("class", *CAUSES.keys(), "none")
    rows = []
    totals = collections.Counter()
    for kind, title in CLASSES.items():
        if kind == "untimed":
            continue
        counts = collections.Counter()
        for chain in chains.values():
            if chain["class"] == kind:
                counts[cause_of(chain) if need_of(chain) != "none" else "none"] += chain["count"]
        if counts:
            rows.append((title, *(counts[cause] for cause in (*CAUSES, "none"))))
            totals.update(counts)
    rows.append(("all", *(totals[cause] for cause in (*CAUSES, "none"))))
    lines += columns(header, rows)
    lines += [""] + [f"- {cause}: {title}" for cause, title in CAUSES.items()]
    for cause in (*CAUSES, "none"):
        summary[f"hold_buffers_cause_{cause}"] = totals[cause]

    # Buffers that one part alone forces: their chain would meet the margin without them if that part were zero.
    lines += ["", "Buffers whose chain would meet the margin without them if one part alone were zero. A chain can",
              "count under more than one part.", ""]
    parts = ("skew", "derates", "check")
    rows = []
    for kind, title in CLASSES.items():
        needed = [chain for chain in chains.values() if chain["class"] == kind and kind != "untimed"
                  and need_of(chain) != "none"]
        if needed:
            rows.append((title, sum(chain["count"] for chain in needed),
                         *(sum(chain["count"] for chain in needed
                               if chain["without"] + max(chain[part], 0.0) >= HOLD_MARGIN_PS) for part in parts)))
    rows.append(("all", *(sum(row[index] for row in rows) for index in range(1, 5))))
    lines += columns(("class", "needed", "skew or port offset", "derates", "check"), rows)

    lines += ["", "Largest chains:"]
    for _, chain in sorted(chains.items(), key=lambda item: (-item[1]["count"], item[0]))[:5]:
        if chain["class"] == "untimed":
            continue
        lines.append(f"- {chain['count']} buffers, {CLASSES[chain['class']]}, {chain['start']} to {chain['end']}, "
                     f"at {chain['corner']}: slack {chain['slack']:+.1f} ps, {chain['without']:+.1f} ps without "
                     f"them, skew {chain['skew']:+.1f} ps")
    return chains


def rule_section(corners, chains, names, lines):
    """Evidence for the naming rule: the same cells serve several kinds, so the cell does not tell them apart."""
    lines += ["", "REPAIR CELLS BY NAME", "",
              f"Kinds by name prefix ({names}, each followed by a number), counted in the DEF and in the",
              "database with the same result, and the cells that hold buffers share with the other kinds. Cells",
              "renamed by a later step take the kind of their former name.", ""]
    kinds = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for _, master, kind, origin in corners["FF"]["buffer"]:
        kinds[kind] += 1
        masters[short_master(master)][kind] += 1
    hold_masters = [master for master in masters if masters[master]["hold"]]
    header = ("kind", "cells", "renamed", *hold_masters)
    rows = []
    for kind in kinds:
        renamed = sum(1 for _, _, other, origin in corners["FF"]["buffer"] if other == kind and origin != "named")
        rows.append((kind, kinds[kind], renamed, *(masters[master][kind] for master in hold_masters)))
    lines += columns(header, rows)

    timed = [chain for chain in chains.values() if chain["class"] != "untimed"]
    needed = sum(1 for chain in timed if need_of(chain) != "none")
    lines += ["", f"{needed} of {len(timed)} timed hold chains miss the margin without their buffers."]


def repair_section(corners, limits, lines, summary):
    capacitance, fanout_limit = limits
    rows = collections.Counter()
    setup_slacks = []
    for name, master, kind, own, sinks, load, driver, setup in corners["SS"]["repair"]:
        own, sinks, load = int(own), int(sinks), float(load)
        if kind == "setup":
            shape = "load split" if own < sinks else "in series"
            rows[("setup", shape)] += 1
            if setup != "-":
                setup_slacks.append(float(setup))
            continue
        if fanout_limit is not None and sinks > fanout_limit:
            cause = "fan-out"
        elif driver in capacitance and load > capacitance[driver]:
            cause = "capacitance"
        else:
            cause = "slew"
        rows[(cause, "design")] += 1
    lines += ["", "OTHER REPAIR CELLS", "",
              "Setup cells are named by the setup repair. Design repair cells are put down to fan-out where a limit",
              "exists and the driver would carry more sinks without them, to capacitance where the driver's",
              "smallest max_capacitance is below the load it would carry, and to slew otherwise.",
              f"Fan-out limit: {'none in the Liberty files or SDC' if fanout_limit is None else fanout_limit}; "
              f"smallest max_capacitance of any cell: {min(capacitance.values()):.1f} fF.", ""]
    lines += columns(("cause", "shape", "cells"),
                     [(cause, shape, count) for (cause, shape), count in sorted(rows.items())])
    lines += ["", "Design repair cells, with the sinks and load (fF) that the driver would carry without them:", ""]
    lines += columns(("cell", "master", "sinks", "load", "driver", "driver limit"),
                     [(name, short_master(master), sinks, load, short_master(driver),
                       capacitance.get(driver, "-")) for name, master, kind, own, sinks, load, driver, _ in
                      corners["SS"]["repair"] if kind == "design"])
    if setup_slacks:
        lines.append(f"Setup slack at SS through the setup cells: worst {min(setup_slacks):+.1f} ps, median "
                     f"{statistics.median(setup_slacks):+.1f} ps.")
    for cause in ("setup", "slew", "capacitance", "fan-out"):
        summary[f"repair_cells_{cause.replace('-', '')}"] = sum(count for (other, _), count in rows.items()
                                                                if other == cause)


# CLOCK TREE

def tree_section(corners, lines, summary):
    cells = corners["FF"]["clock_cell"]
    if any(sorted(figures["clock_cell"]) != sorted(cells) for figures in corners.values()):
        raise CensusError("the clock tree differs between corners")
    levels = collections.defaultdict(collections.Counter)
    for name, master, level, kind, x, y in cells:
        levels[int(level)][short_master(master)] += 1
    lines += ["", "CLOCK TREE OF clk", "", "Clock cells by level from the port (level 1 is the clock select).", ""]
    rows = []
    for level, count in sorted(levels.items()):
        cells_by_master = ", ".join(f"{number} {master}" for master, number in sorted(count.items()))
        rows.append((level, sum(count.values()), cells_by_master))
    lines += columns(("level", "cells", "by cell"), rows)
    depths = collections.Counter(int(depth) for _, _, depth, _, _, _, _ in corners["FF"]["register"])
    macro_depths = collections.Counter(int(depth) for _, _, depth in corners["FF"]["macro_pin"])
    lines += ["", "Clock cells above each register: " + ", ".join(f"{depth} cells {count}" for depth, count in
                                                               sorted(depths.items())) + ".",
              "Above each macro clock pin: " + ", ".join(f"{depth} cells {count}" for depth, count in
                                                         sorted(macro_depths.items())) + "."]
    summary["clock_cells"] = len(cells)
    summary["clock_gates"] = sum(1 for cell in cells if cell[3] == "gate")

    # Clock gates against their sinks' centroid
    places = {name: (float(x), float(y)) for name, _, _, kind, x, y in cells if kind == "gate"}
    sinks = collections.defaultdict(list)
    for name, _, _, gate, _, x, y in corners["FF"]["register"]:
        if gate != "-":
            sinks[gate].append((float(x), float(y)))
    distances = []
    for gate, (x, y) in places.items():
        points = sinks.get(gate, [])
        if not points:
            distances.append((float("inf"), gate, 0))
            continue
        centre_x = statistics.fmean(point[0] for point in points)
        centre_y = statistics.fmean(point[1] for point in points)
        distances.append((abs(x - centre_x) + abs(y - centre_y), gate, len(points)))
    values = [distance for distance, _, _ in distances if distance != float("inf")]
    lines += ["", f"Clock gates: {len(places)}, {sum(1 for distance in distances if distance[0] == float('inf'))} "
                  f"with no register below. Manhattan distance from each gate to the centroid of its registers: "
                  f"median {statistics.median(values):.1f} um, mean {statistics.fmean(values):.1f} um, "
                  f"{sum(1 for value in values if value > 20.0)} over 20 um, largest:"]
    for distance, gate, count in sorted(distances, reverse=True)[:5]:
        lines.append(f"- {gate}: {distance:.1f} um from {count} registers")
    summary["gate_centroid_distance_max_um"] = max(values)
    summary["gate_centroid_distance_median_um"] = statistics.median(values)


def branch_section(corners, groups, lines, summary):
    lines += ["", "INSERTION DELAY AND SKEW BY BRANCH", "",
              "Clock arrival midway between early and late (ps). Port registers are those behind an input port or",
              "ahead of an output port. The SRAM branch is the macros' clock pins.", ""]
    header = ("corner", "branch", "pins", "mean", "min", "max", "skew")
    rows = []
    for name, figures in corners.items():
        registers = figures["register"]
        branches = {
            "all registers": [float(entry[1]) for entry in registers],
            "gated": [float(entry[1]) for entry in registers if entry[3] != "-"],
            "ungated": [float(entry[1]) for entry in registers if entry[3] == "-"],
            "port registers": [float(entry[1]) for entry in registers if entry[4] != "-"],
            "input port registers": [float(entry[1]) for entry in registers if entry[4] in ("input", "both")],
            "output port registers": [float(entry[1]) for entry in registers if entry[4] in ("output", "both")],
            "SRAM clock pins": [float(entry[1]) for entry in figures["macro_pin"]],
        }
        # Named useful-skew groups, and the registers outside all of them
        if groups:
            named = lambda entry: any(fnmatch.fnmatchcase(entry[0], pattern) for pattern in groups.values())
            for group, pattern in groups.items():
                branches[f"group {group}"] = [float(entry[1]) for entry in registers
                                              if fnmatch.fnmatchcase(entry[0], pattern)]
            branches["outside named groups"] = [float(entry[1]) for entry in registers if not named(entry)]
        for branch, values in branches.items():
            if not values:
                raise CensusError(f"{name}: no clock pin in branch {branch}")
            low, high, mean, skew = spread(values)
            rows.append((name, branch, len(values), f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}", f"{skew:.1f}"))
        low, high, mean, skew = spread(branches["all registers"])
        summary[f"insertion_mean_{name.lower()}_ps"] = mean
        summary[f"skew_all_{name.lower()}_ps"] = skew
        summary[f"port_register_skew_{name.lower()}_ps"] = spread(branches["port registers"])[3]
        if groups:
            outside = spread(branches["outside named groups"])
            summary[f"skew_outside_groups_{name.lower()}_ps"] = outside[3]
            for group in groups:
                offset = spread(branches[f"group {group}"])[2] - outside[2]
                summary[f"group_{group}_offset_{name.lower()}_ps"] = offset
    lines += columns(header, rows)


def slew_section(corners, lines, summary):
    lines += ["", "CLOCK PIN SLEW", "",
              f"Worst of rise and fall at every input pin of the clock network (ps), by kind of pin, and the pins "
              f"over {SLEW_TARGET_PS:.0f} ps.", ""]
    header = ("corner", "kind", "pins", f"over {SLEW_TARGET_PS:.0f}", "worst", "at")
    rows = []
    for name in ("TT", "SS", "FF"):
        pins = corners[name]["clock_pin"]
        kinds = collections.defaultdict(list)
        for pin, kind, slew in pins:
            kinds[kind].append((float(slew), pin))
        for kind, values in sorted(kinds.items()):
            worst, at = max(values)
            rows.append((name, kind, len(values), sum(1 for value, _ in values if value > SLEW_TARGET_PS),
                         f"{worst:.1f}", at))
        worst = max(float(slew) for _, _, slew in pins)
        summary[f"clock_pin_slew_worst_{name.lower()}_ps"] = worst
        summary[f"clock_pins_over_60ps_{name.lower()}"] = sum(1 for _, _, slew in pins if float(slew) > SLEW_TARGET_PS)
    lines += columns(header, rows)
    for name in ("TT", "SS", "FF"):
        ranked = sorted(corners[name]["clock_pin"], key=lambda entry: (-float(entry[2]), entry[0]))[:6]
        lines += ["", f"Worst clock pins at {name}:"]
        lines += [f"- {float(slew):.1f} ps {pin} ({kind})" for pin, kind, slew in ranked]


def signoff_slack(table, endpoints):
    """Sign-off's hold slack (ps) at each endpoint named, from its table of every endpoint."""
    if not table.is_file():
        raise CensusError(f"{table} is missing")
    found = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min" and fields[5] in endpoints:
            value = 1000.0 * float(fields[4])
            found[fields[5]] = min(value, found.get(fields[5], value))
    absent = [endpoint for endpoint in endpoints if endpoint not in found]
    if absent:
        raise CensusError(f"{table}: no hold slack at {absent[0]}")
    return found


def sram_section(corners, signoff_dir, lines, summary):
    lines += ["", "SRAM READ HOLD", "",
              "Worst hold slack from each macro's read data to its read registers (ps). These are estimates, since",
              "the macro has a typical view only. Sign-off's slack at the same endpoint is given beside the SS figure.",
              ""]
    macros = [entry[0] for entry in corners["SS"]["sram_read"]]
    ends = {entry[2] for entry in corners["SS"]["sram_read"]}
    reference = signoff_slack(signoff_dir / "timing" / "func" / "SS" / "sta.tsv", ends)
    rows = []
    for index, macro in enumerate(macros):
        row = [re.sub(r"^u_delay_line\.(g_sram\[\d+\]).*", r"\1", macro)]
        for name in ("FF", "TT", "SS"):
            entry = corners[name]["sram_read"][index]
            if entry[0] != macro:
                raise CensusError(f"the macros differ between {name} and SS")
            row.append(f"{float(entry[1]):+.1f}")
        slack, endpoint = float(corners["SS"]["sram_read"][index][1]), corners["SS"]["sram_read"][index][2]
        # Sign-off reads some of these paths up to about 2 ps better than the layout tool does. A larger gap means
        # that the session timed another layout or other parasitics.
        if abs(slack - reference[endpoint]) > SIGNOFF_TOLERANCE_PS:
            raise CensusError(f"SRAM read hold at {endpoint}: {slack:+.1f} ps here, {reference[endpoint]:+.1f} ps in "
                              "sign-off")
        row += [f"{reference[endpoint]:+.1f}", endpoint]
        rows.append(row)
    lines += columns(("macro", "FF", "TT", "SS", "SS sign-off", "SS endpoint"), rows)
    for name in CORNERS:
        summary[f"sram_read_hold_{name.lower()}_ps"] = min(float(entry[1]) for entry in corners[name]["sram_read"])


def report(arguments):
    corners = {}
    for path in arguments.corners:
        figures = read_corner(pathlib.Path(path))
        corners[figures["corner"][0][0]] = figures
    if set(corners) != set(CORNERS):
        raise CensusError(f"corners {sorted(corners)} given, SS, TT and FF needed")
    if len({figures["layout"][0][0] for figures in corners.values()}) != 1:
        raise CensusError("the corners were timed on different layouts")

    components = def_components(pathlib.Path(arguments.def_file))
    check_names(corners["FF"], components, arguments.names)
    limits = liberty_limits([pathlib.Path(path) for path in arguments.liberty])
    signoff_dir = pathlib.Path(arguments.signoff_dir)

    groups = {}
    for group in arguments.group:
        name, _, pattern = group.partition("=")
        if not name or not pattern:
            raise CensusError(f"group not understood: {group!r}")
        groups[name] = pattern

    summary = {}
    lines = [f"Census of {corners['FF']['layout'][0][0]}",
             f"with the parasitics in {pathlib.Path(corners['FF']['spef'][0][0]).parent}, functional mode.",
             f"Port delays count from {corners['FF']['reference_pin'][0][0]}."]
    chains = hold_section(corners, lines, summary)
    rule_section(corners, chains, arguments.names, lines)
    repair_section(corners, limits, lines, summary)
    tree_section(corners, lines, summary)
    branch_section(corners, groups, lines, summary)
    slew_section(corners, lines, summary)
    sram_section(corners, signoff_dir, lines, summary)

    # Sign-off's own skew figure must agree with the skew over all registers at SS.
    report_json = signoff_dir / "report.json"
    if not report_json.is_file():
        raise CensusError(f"{report_json} is missing")
    try:
        skew = 1000.0 * json.loads(report_json.read_text())["figures"]["clock_skew_ns"]
    except (ValueError, KeyError, TypeError) as error:
        raise CensusError(f"{report_json}: no clock_skew_ns ({error!r})")
    if abs(skew - summary["skew_all_ss_ps"]) > 1.0:
        raise CensusError(f"skew over all registers at SS is {summary['skew_all_ss_ps']:.1f} ps here and {skew:.1f} ps "
                          "in sign-off")

    lines += ["", "SUMMARY", ""] + [summary_line(name, value) for name, value in summary.items()]
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    pathlib.Path(arguments.summary).write_text("".join(summary_line(name, value) + "\n"
                                                       for name, value in summary.items()))


def summary_line(name, value):
    return f"{name} {value}" if isinstance(value, int) else f"{name} {value:.1f}"


# CHECK

SUMMARY_KEYS = ("hold_buffers", "insertion_mean_ss_ps", "skew_all_ss_ps", "clock_pin_slew_worst_tt_ps",
                "sram_read_hold_ss_ps")


def limit(text):
    match = re.fullmatch(rf"(\w+)=({NUMBER})", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME=VALUE")
    return match.group(1), float(match.group(2))


def check(arguments):
    path = pathlib.Path(arguments.summary)
    if not path.is_file():
        raise CensusError(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(rf"(\w+) ({NUMBER})", line)
        if not match:
            raise CensusError(f"{path}:{number}: line not understood: {line!r}")
        if match.group(1) in figures:
            raise CensusError(f"{path}:{number}: {match.group(1)} given twice")
        figures[match.group(1)] = float(match.group(2))
    limits = [(name, value, "max") for name, value in arguments.max] + \
             [(name, value, "min") for name, value in arguments.min]
    missing = [name for name in (*SUMMARY_KEYS, *(name for name, _, _ in limits)) if name not in figures]
    if missing:
        raise CensusError(f"{path}: no line for {', '.join(dict.fromkeys(missing))}")
    misses = 0
    for name, value, side in limits:
        met = figures[name] <= value if side == "max" else figures[name] >= value
        word = "at most" if side == "max" else "at least"
        print(f"{'met ' if met else 'MISS'} {name} {figures[name]:g}, {word} {value:g}")
        misses += not met
    if misses:
        raise CensusError(f"{misses} of {len(limits)} limits missed")
    print(f"census check: {len(limits)} limits met")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("report")
    making.add_argument("corners", nargs=3)
    making.add_argument("--def", dest="def_file", required=True)
    making.add_argument("--names", required=True)
    making.add_argument("--liberty", nargs="+", required=True)
    making.add_argument("--signoff-dir", required=True)
    making.add_argument("--report", required=True)
    making.add_argument("--summary", required=True)
    making.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN",
                        help="registers clocked apart on purpose, whose skew is reported on its own")
    checking = commands.add_parser("check")
    checking.add_argument("summary")
    checking.add_argument("--max", type=limit, action="append", default=[])
    checking.add_argument("--min", type=limit, action="append", default=[])
    arguments = parser.parse_args()
    try:
        report(arguments) if arguments.command == "report" else check(arguments)
    except CensusError as error:
        print(f"census: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
