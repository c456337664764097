#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d+)?"
LINES = {
    "corner": re.compile(r"corner (SS|TT|FF)"),
    "spef": re.compile(r"spef (\S+)"),
    "registers": re.compile(r"registers (\d+)"),
    "insertion_ps": re.compile(rf"insertion_ps ({NUMBER}) ({NUMBER}) ({NUMBER})"),
    "skew_ps": re.compile(rf"skew_ps ({NUMBER})"),
    "port_registers": re.compile(rf"port_registers (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER})"),
    "sram": re.compile(rf"sram (\S+) ({NUMBER}) (\d+) ({NUMBER}) (\d+) ({NUMBER})"),
    "register_slew_ps": re.compile(rf"register_slew_ps ({NUMBER}) (\S+)"),
    "gate_macro_slew_ps": re.compile(rf"gate_macro_slew_ps ({NUMBER}) (\S+)"),
    "network_slew_ps": re.compile(rf"network_slew_ps ({NUMBER}) (\S+)"),
    "clock_cells": re.compile(r"clock_cells (\d+) (\d+) (\d+)"),
    "gated_registers": re.compile(r"gated_registers (\d+) (\d+)"),
}


class FigureError(Exception):
    pass


def read_corner(path):
    if not path.is_file():
        raise FigureError(f"{path} is missing")
    figures = {"sram": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        match = LINES[key].fullmatch(line) if key in LINES else None
        if not match:
            raise FigureError(f"{path}:{number}: line not understood: {line!r}")
        if key == "sram":
            figures["sram"].append(match.groups())
        elif key in figures:
            raise FigureError(f"{path}:{number}: {key} given twice")
        else:
            figures[key] = match.groups()
    missing = [key for key in LINES if key not in figures]
    if missing or not figures["sram"]:
        raise FigureError(f"{path}: no {', '.join(missing or ['sram'])} line")
    if int(figures["registers"][0]) == 0 or float(figures["insertion_ps"][0]) <= 0.0:
        raise FigureError(f"{path}: no register reached by the clock")
    return figures


def clock_power(path):
    if not path.is_file():
        raise FigureError(f"{path} is missing")
    try:
        check = json.loads(path.read_text())["checks"]["power"]
        figures = {name: check["figures"][name]["value"] for name in ("clock_power_mw", "power_mw")}
        run = next(item["text"] for item in check["items"] if item["name"] == "total")
    except (ValueError, KeyError, TypeError, StopIteration) as error:
        raise FigureError(f"{path}: no clock or total power in the power check ({error!r})")
    if not all(isinstance(value, (int, float)) and value > 0.0 for value in figures.values()):
        raise FigureError(f"{path}: the power check gives {figures}")
    return figures["clock_power_mw"], figures["power_mw"], run


def table(corners, report_path):
    folder = pathlib.Path(corners["SS"]["spef"][0]).parent
    lines = [f"Clock clk in functional mode, on the routed layout with the parasitics in {folder}.",
             "Arrivals are midway between early and late, so the 5% derates cancel. Times in ps.", ""]

    header = ("corner", "registers", "mean", "min", "max", "skew", "port regs", "port skew", "port off mean")
    rows = []
    for name, figures in corners.items():
        mean, first, last = figures["insertion_ps"]
        count, spread, offset, _ = figures["port_registers"]
        rows.append((name, figures["registers"][0], mean, first, last, figures["skew_ps"][0], count, spread, offset))
    lines += columns(header, rows)

    lines += ["", "SRAM clock lead: mean arrival at the macro's launching and capturing registers less its clock pins."]
    header = ["macro"]
    for name in ("FF", "SS"):
        header += [f"{name} launching", f"{name} capturing"]
    rows = []
    macros = [row[0] for row in corners["FF"]["sram"]]
    if macros != [row[0] for row in corners["SS"]["sram"]]:
        raise FigureError("the macros differ between FF and SS")
    for index, macro in enumerate(macros):
        row = [re.sub(r"^u_delay_line\.(g_sram\[\d+\]).*", r"\1", macro)]
        for name in ("FF", "SS"):
            _, _, _, launching, _, capturing = corners[name]["sram"][index]
            row += [launching, capturing]
        rows.append(row)
    lines += columns(header, rows)

    lines += ["", "Worst clock slew (ps), at the register clock pins, at the clock pins of the macros and clock gates,",
              "and at any input of the clock network."]
    rows = [(name, figures["register_slew_ps"][0], figures["gate_macro_slew_ps"][0], figures["network_slew_ps"][0])
            for name, figures in corners.items()]
    lines += columns(("corner", "registers", "macros and gates", "network"), rows)
    for name, figures in corners.items():
        lines.append(f"{name}: {figures['register_slew_ps'][1]}, {figures['gate_macro_slew_ps'][1]}, "
                     f"{figures['network_slew_ps'][1]}")

    counts = {figures["clock_cells"] + figures["gated_registers"] for figures in corners.values()}
    if len(counts) != 1:
        raise FigureError("the clock cells differ between corners")
    buffers, inverters, gates, gated, registers = (int(value) for value in counts.pop())
    clock_mw, total_mw, run = clock_power(report_path)
    lines += ["",
              f"Clock buffers and inverters: {buffers} and {inverters}. Clock gates: {gates}.",
              f"Registers behind a clock gate: {gated} of {registers} ({100.0 * gated / registers:.1f}%).",
              f"Clock power: {clock_mw:.2f} mW of {total_mw:.2f} mW ({100.0 * clock_mw / total_mw:.1f}%), "
              f"as the sign-off power check gives it ({run})."]
    return "\n".join(lines) + "\n"


def columns(header, rows):
    rows = [tuple(str(value) for value in row) for row in [header, *rows]]
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Clock figures of the routed layout as one table.")
    parser.add_argument("--corner", action="append", required=True, metavar="FILE",
                        help="figures of one corner from scripts/clock_figures.tcl; SS, TT and FF are needed")
    parser.add_argument("--report", required=True, type=pathlib.Path, help="report.json of the sign-off run")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        corners = {}
        for path in map(pathlib.Path, arguments.corner):
            figures = read_corner(path)
            corners[figures["corner"][0]] = figures
        if sorted(corners) != ["FF", "SS", "TT"]:
            raise FigureError(f"corners {', '.join(sorted(corners))} given, SS, TT and FF needed")
        text = table({name: corners[name] for name in ("SS", "TT", "FF")}, arguments.report)
    except FigureError as error:
        arguments.output.unlink(missing_ok=True)
        sys.exit(f"clock figures: {error}")
    arguments.output.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
