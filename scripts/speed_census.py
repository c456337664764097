#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import json
import math
import pathlib
import re
import struct
import sys
import zlib

NUMBER = r"[-+]?\d+(?:\.\d+)?"
NAME = r"(?:\{[^{}]*\}|\S+)"
LINES = {
    "session": re.compile(r"session (func|shift) (SS|FF) (setup|hold)"),
    "layout": re.compile(r"layout (\S+)"),
    "spef": re.compile(r"spef (\S+)"),
    "sdc": re.compile(r"sdc (\S+)"),
    "period": re.compile(rf"period (\S+) ({NUMBER})"),
    "reference_pin": re.compile(r"reference_pin (\S+)"),
    "classes": re.compile(r"classes ((?:\w+ )*other)"),
    "timed": re.compile(r"timed (\d+) failing (\d+) below (\d+)"),
    "endpoint": re.compile(rf"endpoint ({NUMBER}) (\w+) (\S+) (\S+)"),
    "worst": re.compile(rf"worst ((?:\w+ {NAME} ?)+)"),
    "released": re.compile(rf"released (\S+) ({NUMBER}) worst ({NUMBER}) signoff ({NUMBER})"),
    "signoff_difference": re.compile(rf"signoff_difference (\d+) (\d+) ({NUMBER}) (\S+) calibrated (\d+)"),
    "end": re.compile(r"end"),
}
SINGLE = ("session", "layout", "spef", "sdc", "period", "reference_pin", "classes", "timed", "released",
          "signoff_difference", "end")
WORST_FIELDS = ("class", "slack", "tool_slack", "start", "start_cell", "end", "end_cell", "launch_clock",
                "capture_clock", "skew", "crpr", "clock_to_output", "cell_delay", "wire_delay", "depth", "repeaters",
                "rvt", "lvt", "slvt", "other_vt", "fanout", "fanout_net")
SESSIONS = (("func", "SS"), ("shift", "SS"), ("func", "FF"), ("shift", "FF"))
HOLD_FLOOR_PS = 7.9

TITLES = {
    "port_to_port": "port to port",
    "input_ports": "input ports",
    "output_ports": "output ports",
    "scan_stitch": "scan stitch",
    "command_path": "command path",
    "slip_monitor": "slip monitor",
    "unwrap_loop": "unwrap loop",
    "variance_accumulators": "variance accumulators",
    "smoothed_phase": "smoothed phase to the lane groups",
    "fanout_to_rotators": "fanout to the rotators",
    "sram_read": "SRAM read",
    "sram_write": "SRAM write",
    "scan_shift": "scan shift",
    "other": "other",
}


def fail(message):
    sys.exit(f"speed census: {message}")


# INPUTS
# Every input must exist, and the parasitics must come from this layout. A SPEF older than the layout normally
# means another layout. The flow can also write the same layout again after sign-off extracted it, so an older
# SPEF is taken only when the DEF beside the database is no older than the database and has the hash that the
# sign-off run recorded for it.

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_inputs(arguments):
    for path in [arguments.odb, arguments.def_file, arguments.spef, arguments.report, *arguments.sdc]:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
    odb = pathlib.Path(arguments.odb)
    spef = pathlib.Path(arguments.spef)
    layout_time = odb.stat().st_mtime
    if spef.stat().st_mtime >= layout_time:
        print(f"speed census: {spef} is newer than {odb}")
        return
    def_file = pathlib.Path(arguments.def_file)
    if def_file.stat().st_mtime < layout_time:
        fail(f"{spef} is older than the layout, and {def_file} is older than {odb}")
    try:
        inputs = json.loads(pathlib.Path(arguments.report).read_text())["inputs"]
    except (ValueError, KeyError) as error:
        fail(f"{arguments.report} has no list of inputs ({error})")
    key = str(pathlib.Path(arguments.def_file).absolute().relative_to(pathlib.Path(arguments.root).absolute()))
    if key not in inputs:
        fail(f"{spef} is older than the layout, and the sign-off run never read {key}")
    if inputs[key] != sha256(def_file):
        fail(f"{spef} is older than the layout, and {key} has changed since the sign-off run read it")
    print(f"speed census: {spef} is older than {odb}, but {key} is the layout that sign-off extracted "
          f"(sha256 {inputs[key][:16]})")


# DESIGN DESCRIPTION
# A copy with one clock at another period, for a sign-off run whose bench must run at the grade's clock.

def write_design(arguments):
    design = json.loads(pathlib.Path(arguments.source).read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == arguments.clock]
    if len(clocks) != 1:
        fail(f"{arguments.source}: {len(clocks)} clocks on port {arguments.clock}")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns
    pathlib.Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")


# SESSION FILES

def tcl_words(text):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def read_session(path):
    session = {"endpoints": [], "worst": {}}
    seen = collections.Counter()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            kind = line.split(" ", 1)[0]
            match = LINES[kind].fullmatch(line) if kind in LINES else None
            if not match:
                fail(f"{path}:{number}: line not understood: {line}")
            seen[kind] += 1
            if kind == "endpoint":
                slack, chosen, matched, name = match.groups()
                session["endpoints"].append((float(slack), chosen, matched, name))
            elif kind == "worst":
                words = tcl_words(match.group(1))
                fields = dict(zip(words[0::2], words[1::2]))
                if len(words) % 2 or tuple(fields) != WORST_FIELDS:
                    fail(f"{path}:{number}: line not understood: {line}")
                session["worst"][fields["class"]] = fields
            else:
                session[kind] = match.groups()
    for kind in SINGLE:
        if seen[kind] != 1:
            fail(f"{path}: {seen[kind]} lines of {kind}, not one")
    return session


def check_session(path, session):
    mode, corner, check = session["session"]
    classes = session["classes"][0].split()
    timed, failing, below = (int(value) for value in session["timed"])
    floor = 0.0 if check == "setup" else HOLD_FLOOR_PS
    names = collections.Counter(name for _, _, _, name in session["endpoints"])
    repeated = [name for name, count in names.items() if count > 1]
    if repeated:
        fail(f"{path}: endpoint {repeated[0]} is listed {names[repeated[0]]} times")
    counts = collections.Counter(chosen for _, chosen, _, _ in session["endpoints"])
    unknown = set(counts) - set(classes)
    if unknown:
        fail(f"{path}: endpoints in class {sorted(unknown)[0]}, which is not among the session's classes")
    for slack, chosen, matched, name in session["endpoints"]:
        if slack >= floor:
            fail(f"{path}: endpoint {name} at {slack:+.2f} ps is listed, but not under {floor:+.1f} ps")
        if matched != "-" and matched.split(",")[0] != chosen:
            fail(f"{path}: endpoint {name} is in {chosen}, not in the first of its classes {matched}")
    total = sum(counts.values())
    if total != below:
        fail(f"{path}: the classes sum to {total} endpoints under {floor:+.1f} ps, not the session's {below}")
    negative = sum(1 for slack, _, _, _ in session["endpoints"] if slack < 0.0)
    if negative != failing:
        fail(f"{path}: {negative} endpoints listed with negative slack, not the session's {failing}")
    for name in session["worst"]:
        if name not in classes:
            fail(f"{path}: worst path of class {name}, which is not among the session's classes")
    for name in counts:
        if name not in session["worst"]:
            fail(f"{path}: class {name} has endpoints listed but no worst path")
    if session["end"] != ():
        fail(f"{path}: the last line is not end")
    return mode, corner, check, classes


# DROP
# The voltage at every pin of each supply net, from the partial sign-off run. VDD drops from the supply and VSS
# rises from zero. Each net's worst figure must equal the run's own ir_drop_mv for the worse net.

def read_def_macros(def_file, master):
    units = None
    die = None
    macros = {}
    placement = re.compile(rf"- (\S+) {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(def_file) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif master in line:
                match = placement.search(line)
                if match:
                    name, x, y, orientation = match.groups()
                    macros[name.replace("\\", "")] = (int(x), int(y), orientation)
            elif line.startswith("NETS"):
                break
    if units is None or die is None or not macros:
        fail(f"{def_file}: no units, die area or {master} placement found")
    return units, [value / units for value in die], {name: (x / units, y / units, orientation)
                                                     for name, (x, y, orientation) in macros.items()}


def read_macro_size(lef_file, master):
    text = pathlib.Path(lef_file).read_text()
    match = re.search(rf"MACRO {re.escape(master)}\b.*?SIZE ({NUMBER}) BY ({NUMBER})", text, re.S)
    if not match:
        fail(f"{lef_file}: no size for {master}")
    return float(match.group(1)), float(match.group(2))


def read_voltages(path):
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                points.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: line not understood: {','.join(row)}")
    if not points:
        fail(f"{path} holds no voltage")
    return points


def drop_figures(arguments, period_ps):
    run = pathlib.Path(arguments.drop_run)
    try:
        report = json.loads((run / "report.json").read_text())
        figures = report["figures"]
        power_mw = float(figures["power_mw"])
        ir_drop_mv = float(figures["ir_drop_mv"])
        ir_drop_pct = float(figures["ir_drop_pct"])
        workload_ns = float(figures["workload_ns"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"{run}/report.json: no power or drop figure ({error})")
    checks = report.get("checks", {})
    if not all(isinstance(checks.get(name), dict) and "status" in checks[name] for name in ("power", "ir")):
        fail(f"{run}/report.json: the power and ir checks did not both run")
    if checks["power"]["status"] != "pass":
        fail(f"{run}/report.json: the power check did not pass, so its figure does not stand")
    items = {item["name"]: item for name in ("power", "ir") for item in checks[name].get("items", [])}
    workload_clock = items.get("period/clk", {}).get("text", "")
    if f"runs clk at {period_ps / 1000.0:g} ns" not in workload_clock:
        fail(f"{run}/report.json: the workload does not run clk at {period_ps:g} ps ({workload_clock or 'no item'})")

    supply_mv = arguments.supply * 1000.0
    units, die, macros = read_def_macros(arguments.def_file, arguments.macro)
    width, height = read_macro_size(arguments.macro_lef, arguments.macro)
    nets = {}
    for net in ("VDD", "VSS"):
        points = read_voltages(run / "ir" / f"{net}.voltage.csv")
        drops = [((supply_mv - 1000.0 * volts) if net == "VDD" else 1000.0 * volts, name, x, y)
                 for name, x, y, volts in points]
        worst = max(drops)
        nets[net] = {"drops": drops, "worst": worst}
    worst_mv = max(nets["VDD"]["worst"][0], nets["VSS"]["worst"][0])
    if abs(worst_mv - ir_drop_mv) > 0.01:
        fail(f"the voltage files give a worst drop of {worst_mv:.3f} mV, the sign-off run {ir_drop_mv:.3f} mV")
    if abs(100.0 * worst_mv / supply_mv - ir_drop_pct) > 0.01:
        fail(f"a supply of {arguments.supply} V makes the worst drop {100.0 * worst_mv / supply_mv:.3f}%, "
             f"the sign-off run {ir_drop_pct:.3f}%")

    def nearest_macro(x, y):
        best = None
        for name, (left, bottom, orientation) in macros.items():
            right, top = (left + width, bottom + height) if orientation in ("N", "S", "FN", "FS") else \
                (left + height, bottom + width)
            distance = math.hypot(max(left - x, 0.0, x - right), max(bottom - y, 0.0, y - top))
            if best is None or distance < best[0]:
                best = (distance, name)
        return best

    columns, rows = arguments.bins
    for net, data in nets.items():
        drop, name, x, y = data["worst"]
        data["peak"] = (drop, 100.0 * drop / supply_mv, name, x, y, *nearest_macro(x, y))
        grid = [[None] * columns for _ in range(rows)]
        for drop, _, x, y in data["drops"]:
            column = min(int((x - die[0]) / (die[2] - die[0]) * columns), columns - 1)
            row = min(int((y - die[1]) / (die[3] - die[1]) * rows), rows - 1)
            value = 100.0 * drop / supply_mv
            if grid[row][column] is None or value > grid[row][column]:
                grid[row][column] = value
        data["grid"] = grid
        data["macros"] = {}
        for drop, name, _, _ in data["drops"]:
            if name in macros:
                data["macros"][name] = max(data["macros"].get(name, 0.0), 100.0 * drop / supply_mv)
        if set(data["macros"]) != set(macros):
            fail(f"{net}: no voltage at {len(set(macros) - set(data['macros']))} of the {len(macros)} SRAMs")
    return {"power_mw": power_mw, "ir_drop_pct": ir_drop_pct, "ir_drop_mv": ir_drop_mv, "workload_ns": workload_ns,
            "status": checks["ir"]["status"], "items": items, "nets": nets, "die": die, "bins": (columns, rows), "supply_mv": supply_mv}


# A picture of the worst drop of each net in bins of 2 um, side by side, white for no pin and dark red at the
# scale's top, which is the worse net's peak.
def write_map(path, drop, scale=4, pitch=2.0):
    die = drop["die"]
    columns = int(math.ceil((die[2] - die[0]) / pitch))
    rows = int(math.ceil((die[3] - die[1]) / pitch))
    top = max(data["worst"][0] for data in drop["nets"].values()) / drop["supply_mv"] * 100.0
    panels = []
    for net in ("VDD", "VSS"):
        grid = [[None] * columns for _ in range(rows)]
        for value, _, x, y in drop["nets"][net]["drops"]:
            column = min(int((x - die[0]) / pitch), columns - 1)
            row = min(int((y - die[1]) / pitch), rows - 1)
            value = 100.0 * value / drop["supply_mv"]
            if grid[row][column] is None or value > grid[row][column]:
                grid[row][column] = value
        panels.append(grid)
    gap = 4
    width = (2 * columns + gap) * scale
    lines = []
    for row in reversed(range(rows)):
        pixels = bytearray()
        for index, grid in enumerate(panels):
            for column in range(columns):
                value = grid[row][column]
                if value is None:
                    colour = (255, 255, 255)
                else:
                    level = max(0.0, min(1.0, value / top))
                    colour = (int(255 - 90 * level), int(255 * (1.0 - level)), int(235 * (1.0 - level) ** 2))
                pixels += bytes(colour) * scale
            if index == 0:
                pixels += bytes((255, 255, 255)) * (gap * scale)
        lines.extend([bytes(pixels)] * scale)
    raw = b"".join(b"\x00" + line for line in lines)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(lines), 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# REPORT

def unit_of(endpoint):
    path = re.sub(r"\[\d+\]", "[*]", endpoint.rsplit("/", 1)[0])
    parts = path.split(".")
    if len(parts) == 1:
        return "ports" if "/" not in endpoint else "top level"
    if parts[0] == "u_phase_path" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def vt_mix(fields):
    return f"{fields['rvt']}/{fields['lvt']}/{fields['slvt']}" + \
        (f" (+{fields['other_vt']})" if fields["other_vt"] != "0" else "")


def report(arguments):
    sessions = {}
    for path in arguments.sessions:
        session = read_session(path)
        mode, corner, check, classes = check_session(path, session)
        if (mode, corner) in sessions:
            fail(f"{path}: a second session of {mode} at {corner}")
        released = session["released"]
        if abs(float(released[2]) - float(released[3])) > 1.0:
            fail(f"{path}: with the released constraints the worst slack is {released[2]} ps, sign-off's {released[3]}")
        session.update(mode=mode, corner=corner, check=check, classes=classes, path=path)
        sessions[(mode, corner)] = session
    missing = [f"{mode} {corner}" for mode, corner in SESSIONS if (mode, corner) not in sessions]
    if missing:
        fail(f"no session of {', '.join(missing)}")
    layouts = {session["layout"][0] for session in sessions.values()}
    if len(layouts) != 1:
        fail(f"the sessions timed {len(layouts)} layouts")

    drop = drop_figures(arguments, float(sessions[("func", "SS")]["period"][1]))
    summary = []
    text = []

    def figure(name, value):
        summary.append(f"{name} {value}")

    text.append(f"Speed census of {layouts.pop()}")
    text.append(f"Constraints {sessions[('func', 'SS')]['sdc'][0]}, clk at {sessions[('func', 'SS')]['period'][1]} ps")
    text.append("")

    # Setup
    for mode in ("func", "shift"):
        session = sessions[(mode, "SS")]
        ends = session["endpoints"]
        text.append(f"SETUP AT SS, {mode.upper()} MODE ({session['timed'][0]} endpoints timed)")
        text.append(f"{'class':36} {'failing':>8} {'WNS ps':>9} {'TNS ps':>10} {'worst ps':>9}")
        total_tns = 0.0
        for name in session["classes"]:
            slacks = [slack for slack, chosen, _, _ in ends if chosen == name]
            tns = sum(slacks)
            total_tns += tns
            worst = session["worst"].get(name)
            worst_text = f"{float(worst['slack']):+9.1f}" if worst else f"{'-':>9}"
            wns_text = f"{min(slacks):+9.1f}" if slacks else f"{'-':>9}"
            text.append(f"{TITLES[name]:36} {len(slacks):8d} {wns_text} {tns:10.1f} {worst_text}")
            if mode == "func":
                figure(f"setup_failing_{mode}_ss_{name}", len(slacks))
                figure(f"setup_tns_{mode}_ss_{name}_ps", f"{tns:.1f}")
                if worst:
                    figure(f"setup_worst_{mode}_ss_{name}_ps", f"{float(worst['slack']):.1f}")
        wns_text = f"{min(slack for slack, _, _, _ in ends):+9.1f}" if ends else f"{'-':>9}"
        text.append(f"{'total':36} {len(ends):8d} {wns_text} {total_tns:10.1f}")
        figure(f"setup_failing_{mode}_ss", len(ends))
        figure(f"setup_tns_{mode}_ss_ps", f"{total_tns:.1f}")
        figure(f"setup_wns_{mode}_ss_ps", f"{min(float(fields['slack']) for fields in session['worst'].values()):.1f}")
        overlaps = collections.Counter(matched for _, _, matched, _ in ends if matched != "-")
        for matched, count in sorted(overlaps.items()):
            text.append(f"  {count} in more than one class ({matched.replace(',', ', ')}), counted in the first")
        text.append("")

        if any(chosen == "other" for _, chosen, _, _ in ends):
            text.append(f"Failing endpoints of class other by unit, {mode} mode")
            text.append(f"{'unit':36} {'failing':>8} {'WNS ps':>9} {'TNS ps':>10}")
            units = collections.defaultdict(list)
            for slack, chosen, _, name in ends:
                if chosen == "other":
                    units[unit_of(name)].append(slack)
            for unit, slacks in sorted(units.items(), key=lambda item: (min(item[1]), item[0])):
                text.append(f"{unit:36} {len(slacks):8d} {min(slacks):+9.1f} {sum(slacks):10.1f}")
                figure(f"setup_failing_{mode}_ss_other_{re.sub(r'[^a-z0-9]+', '_', unit.lower()).strip('_')}",
                       len(slacks))
            text.append("")

        difference = session["signoff_difference"]
        text.append(f"With the released constraints the worst slack is {float(session['released'][2]):+.2f} ps against "
                    f"sign-off's {float(session['released'][3]):+.2f} ps. {difference[1]} of {difference[0]} "
                    f"endpoints differ from sign-off's own slack by more than 1 ps (largest {float(difference[2]):+.2f} "
                    f"ps at {difference[3]}). With each endpoint moved by that difference, {difference[4]} fail.")
        figure(f"setup_failing_{mode}_ss_calibrated", difference[4])
        text.append("")

    # Worst path of each class, functional mode at SS
    session = sessions[("func", "SS")]
    text.append("WORST SETUP PATH OF EACH CLASS AT SS, FUNC MODE")
    text.append(f"{'class':36} {'slack':>7} {'cells':>6} {'wires':>6} {'depth':>5} {'R/L/SL':>8} {'fan-out':>7} "
                f"{'skew':>6}")
    for name in session["classes"]:
        fields = session["worst"].get(name)
        if fields:
            text.append(f"{TITLES[name]:36} {float(fields['slack']):+7.1f} {float(fields['cell_delay']):6.1f} "
                        f"{float(fields['wire_delay']):6.1f} {fields['depth']:>5} {vt_mix(fields):>8} "
                        f"{fields['fanout']:>7} {float(fields['skew']):+6.1f}")
    text.append("")
    for name in session["classes"]:
        fields = session["worst"].get(name)
        if not fields:
            continue
        text.append(f"{TITLES[name]}: {float(fields['slack']):+.1f} ps (layout tool {float(fields['tool_slack']):+.1f} ps)")
        text.append(f"  start {fields['start']} ({fields['start_cell']}), clock {float(fields['launch_clock']):.1f} ps, "
                    f"clock to output {float(fields['clock_to_output']):.1f} ps")
        text.append(f"  end {fields['end']} ({fields['end_cell']}), clock {float(fields['capture_clock']):.1f} ps, "
                    f"CRPR {float(fields['crpr']):.1f} ps")
        text.append(f"  cells {float(fields['cell_delay']):.1f} ps, wires {float(fields['wire_delay']):.1f} ps, "
                    f"depth {fields['depth']} ({fields['repeaters']} of them buffers or inverters), RVT/LVT/SLVT "
                    f"{vt_mix(fields)}, largest fan-out {fields['fanout']} on {fields['fanout_net']}, "
                    f"skew {float(fields['skew']):+.1f} ps")
    text.append("")

    # Hold
    for mode in ("func", "shift"):
        session = sessions[(mode, "FF")]
        ends = session["endpoints"]
        text.append(f"HOLD AT FF, {mode.upper()} MODE ({session['timed'][0]} endpoints timed)")
        text.append(f"{'class':36} {'worst ps':>9} {'failing':>8} {'under +7.9':>10}")
        for name in session["classes"]:
            fields = session["worst"].get(name)
            if not fields:
                continue
            failing = sum(1 for slack, chosen, _, _ in ends if chosen == name and slack < 0.0)
            below = sum(1 for _, chosen, _, _ in ends if chosen == name)
            text.append(f"{TITLES[name]:36} {float(fields['slack']):+9.1f} {failing:8d} {below:10d}")
            if mode == "func":
                figure(f"hold_worst_{mode}_ff_{name}_ps", f"{float(fields['slack']):.1f}")
        figure(f"hold_worst_{mode}_ff_ps", f"{min(float(fields['slack']) for fields in session['worst'].values()):.1f}")
        figure(f"hold_failing_{mode}_ff", session["timed"][1])
        figure(f"hold_under_floor_{mode}_ff", session["timed"][2])
        text.append(f"With the released constraints the worst hold slack is {float(session['released'][2]):+.2f} ps "
                    f"against sign-off's {float(session['released'][3]):+.2f} ps.")
        text.append("")

    # Drop
    text.append(f"STATIC DROP AT THE GRADE'S POWER ({drop['power_mw']:.2f} mW, drop check {drop['status']})")
    for name, item in drop["items"].items():
        text.append(f"  {name}: {item.get('text', '')}")
    figure("power_mw", f"{drop['power_mw']:.2f}")
    for net in ("VDD", "VSS"):
        mv, pct, name, x, y, distance, macro = drop["nets"][net]["peak"]
        if name == macro:
            place = f"the supply pin of {macro}"
        else:
            place = f"a pin of {name}, {distance:.1f} um from the nearest SRAM {macro}"
        text.append(f"{net}: worst {pct:.3f}% ({mv:.2f} mV) at ({x:.2f}, {y:.2f}) um, {place}")
        figure(f"ir_drop_{net.lower()}_pct", f"{pct:.3f}")
        figure(f"ir_drop_{net.lower()}_x_um", f"{x:.2f}")
        figure(f"ir_drop_{net.lower()}_y_um", f"{y:.2f}")
    text.append("")
    text.append(f"{'SRAM':40} {'VDD %':>6} {'VSS %':>6}")
    for name in sorted(drop["nets"]["VDD"]["macros"]):
        text.append(f"{name:40} {drop['nets']['VDD']['macros'][name]:6.3f} {drop['nets']['VSS']['macros'][name]:6.3f}")
    columns, rows = drop["bins"]
    die = drop["die"]
    for net in ("VDD", "VSS"):
        text.append("")
        text.append(f"{net} worst drop in % by bin of {(die[2] - die[0]) / columns:.2f} x {(die[3] - die[1]) / rows:.2f} um, "
                    "north at the top")
        text.append("y \\ x  " + " ".join(f"{die[0] + (column + 0.5) * (die[2] - die[0]) / columns:6.1f}"
                                           for column in range(columns)))
        for row in reversed(range(rows)):
            cells = " ".join(f"{value:6.2f}" if value is not None else f"{'-':>6}"
                             for value in drop["nets"][net]["grid"][row])
            text.append(f"{die[1] + (row + 0.5) * (die[3] - die[1]) / rows:6.1f} {cells}")
    if arguments.map:
        write_map(arguments.map, drop)
        text.append("")
        text.append(f"Picture of both nets (VDD left, VSS right) in {arguments.map}")

    pathlib.Path(arguments.report).write_text("\n".join(text) + "\n")
    pathlib.Path(arguments.summary).write_text("\n".join(summary) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("inputs")
    inputs.add_argument("--root", required=True)
    inputs.add_argument("--odb", required=True)
    inputs.add_argument("--def", dest="def_file", required=True)
    inputs.add_argument("--spef", required=True)
    inputs.add_argument("--report", required=True)
    inputs.add_argument("--sdc", action="append", default=[])

    design = commands.add_parser("design")
    design.add_argument("source")
    design.add_argument("--clock", required=True)
    design.add_argument("--period-ns", type=float, required=True)
    design.add_argument("--output", required=True)

    merge = commands.add_parser("report")
    merge.add_argument("sessions", nargs="+")
    merge.add_argument("--drop-run", required=True)
    merge.add_argument("--def", dest="def_file", required=True)
    merge.add_argument("--macro", default="fakeregfile_32x46")
    merge.add_argument("--macro-lef", required=True)
    merge.add_argument("--supply", type=float, required=True)
    merge.add_argument("--bins", type=int, nargs=2, default=(10, 8))
    merge.add_argument("--report", required=True)
    merge.add_argument("--map")
    merge.add_argument("--summary", required=True)

    arguments = parser.parse_args()
    {"inputs": check_inputs, "design": write_design, "report": report}[arguments.command](arguments)


if __name__ == "__main__":
    main()
