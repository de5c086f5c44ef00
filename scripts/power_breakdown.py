#!/usr/bin/env python3
"""Tables of the full-load, preview and idle power breakdowns written by power_breakdown.tcl."""

import re
import sys
from pathlib import Path

RUNS = (("workload", "full_load", "full load"), ("preview", "preview", "preview"), ("idle", "idle", "idle"))
SECTIONS = ("report_power", "levels", "sinks", "units", "macros", "branches", "gates", "signals")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
LEVELS = (("free", "free clock, port to root gate and always-on flops"),
          ("root", "root gate to group gates"),
          ("group", "group gates to registers"),
          ("ring", "ring clock"))
# Sums of instances and the tool's own total may differ by rounding only
AGREEMENT = 0.005


class ReportError(Exception):
    pass


def read_sections(path):
    if not path.is_file():
        raise ReportError(f"no report {path}")
    sections = {}
    name = None
    for line in path.read_text().splitlines():
        if name is None:
            match = re.match(r"section (\S+)$", line)
            if match:
                name = match.group(1)
                sections[name] = []
            elif line.startswith("parasitics "):
                sections["parasitics"] = [line.split()[1]]
        elif line == "end":
            name = None
        else:
            sections[name].append(line)
    if name is not None:
        raise ReportError(f"{path}: section {name} is not closed")
    for wanted in SECTIONS + ("parasitics",):
        if wanted not in sections:
            raise ReportError(f"{path}: no section {wanted}")
    return sections


def parse_groups(lines, path):
    groups = {}
    for line in lines:
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError as error:
                raise ReportError(f"{path}: report_power row {fields[0]}: {error}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReportError(f"{path}: report_power has no row {', '.join(missing)}")
    return groups


def parse_table(lines, path, title, columns):
    table = {}
    for line in lines:
        fields = line.split("\t")
        if len(fields) != columns + 1:
            raise ReportError(f"{path}: section {title}: cannot read {line!r}")
        try:
            table[fields[0]] = [float(value) for value in fields[1:4]] + fields[4:]
        except ValueError as error:
            raise ReportError(f"{path}: section {title}: {error}")
    if not table:
        raise ReportError(f"{path}: section {title} is empty")
    return table


def parse_columns(lines, path, title, columns):
    rows = []
    for line in lines:
        fields = line.split("\t")
        if len(fields) != columns:
            raise ReportError(f"{path}: section {title}: cannot read {line!r}")
        rows.append(fields)
    if not rows:
        raise ReportError(f"{path}: section {title} is empty")
    return rows


def window(log, key):
    values = {}
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in (f"{key}_start_ns", f"{key}_end_ns"):
            values[fields[1]] = int(fields[2])
    if len(values) != 2:
        raise ReportError(f"{log}: no window {key}")
    return values[f"{key}_start_ns"], values[f"{key}_end_ns"]


def load(directory):
    runs = {}
    for run, key, title in RUNS:
        path = directory / f"{run}_breakdown.txt"
        sections = read_sections(path)
        data = {
            "title": title,
            "window": window(directory / f"{run}.log", key),
            "parasitics": sections["parasitics"][0],
            "groups": parse_groups(sections["report_power"], path),
            "levels": parse_table(sections["levels"], path, "levels", 4),
            "sinks": parse_table(sections["sinks"], path, "sinks", 4),
            "units": parse_table(sections["units"], path, "units", 4),
            "macros": parse_table(sections["macros"], path, "macros", 4),
            "branches": parse_table(sections["branches"], path, "branches", 4),
            "gates": parse_columns(sections["gates"], path, "gates", 6),
            "signals": parse_columns(sections["signals"], path, "signals", 3),
        }
        groups = data["groups"]
        cells = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        summed = sum(sum(row[:3]) for row in data["units"].values())
        if cells <= 0 or abs(summed - cells) > AGREEMENT * cells:
            raise ReportError(f"{path}: units add to {summed:.6e} W against {cells:.6e} W of standard cells")
        macros = sum(sum(row[:3]) for row in data["macros"].values())
        if abs(macros - groups["Macro"][3]) > AGREEMENT * max(groups["Macro"][3], 1e-9):
            raise ReportError(f"{path}: macros add to {macros:.6e} W against {groups['Macro'][3]:.6e} W")
        data["cells"] = cells
        runs[run] = data
    return runs


def mw(watts):
    return f"{watts * 1e3:8.3f}"


def print_split(runs):
    full = runs["workload"]["cells"]
    print("Standard cells at TT (mW), split as functional (switching, internal) and parasitical (leakage)")
    print(f"  {'window':<10} {'ns':>13} {'switching':>9} {'internal':>9} {'leakage':>9} {'total':>9} {'of full':>8}"
          f" {'clock':>8} {'SRAM':>8}")
    for run, data in runs.items():
        internal = sum(row[0] for row in data["units"].values())
        switching = sum(row[1] for row in data["units"].values())
        leakage = sum(row[2] for row in data["units"].values())
        clock = sum(data["units"].get("clock network", [0.0, 0.0, 0.0])[:3])
        start, end = data["window"]
        print(f"  {data['title']:<10} {start:>6}-{end:<6} {mw(switching)} {mw(internal)} {mw(leakage)} "
              f"{mw(data['cells'])} {100 * data['cells'] / full:7.1f}% {mw(clock)} {mw(data['groups']['Macro'][3])}")
    print()


def print_levels(runs):
    print("Clock network by level (mW); a gate's own switching is counted on the level that it drives")
    print(f"  {'level':<52} " + " ".join(f"{data['title']:>10}" for data in runs.values()))
    for level, title in LEVELS:
        row = [sum(data["levels"].get(level, [0.0, 0.0, 0.0])[:3]) for data in runs.values()]
        print(f"  {title:<52} " + " ".join(f"{mw(value):>10}" for value in row))
    print()
    print("Registers and SRAMs by the level of their clock (mW, with the count in the full-load window)")
    keys = sorted(runs["workload"]["sinks"])
    for key in keys:
        row = [sum(data["sinks"].get(key, [0.0, 0.0, 0.0])[:3]) for data in runs.values()]
        count = runs["workload"]["sinks"][key][3]
        print(f"  {key + ' (' + count + ')':<52} " + " ".join(f"{mw(value):>10}" for value in row))
    print()


def print_branches(runs):
    print("Root gate to group gates by the unit gate above (mW, whole standard cells at their input's level)")
    totals = {}
    for run, data in runs.items():
        for key, row in data["branches"].items():
            level, branch, kind = key.split(" ", 2)
            if level == "root" and kind != "SRAM":
                totals.setdefault(branch, {}).setdefault(run, 0.0)
                totals[branch][run] += sum(row[:3])
    for branch in sorted(totals, key=lambda name: -totals[name].get("workload", 0.0)):
        row = [totals[branch].get(run, 0.0) for run in runs]
        print(f"  {branch:<52} " + " ".join(f"{mw(value):>10}" for value in row))
    print()


def print_units(runs):
    print("Standard cells by unit (mW); logic and buffers go with the registers that they feed")
    print(f"  {'unit':<16} " + " ".join(f"{data['title']:>10}" for data in runs.values()) + f" {'of full':>9}")
    units = sorted(runs["workload"]["units"], key=lambda unit: -sum(runs["workload"]["units"][unit][:3]))
    for unit in units:
        row = [sum(data["units"].get(unit, [0.0, 0.0, 0.0])[:3]) for data in runs.values()]
        share = f"{100 * row[1] / row[0]:8.1f}%" if row[0] > 0 else f"{'':>9}"
        print(f"  {unit:<16} " + " ".join(f"{mw(value):>10}" for value in row) + f" {share}")
    print()


def print_gates(runs):
    print("Root and unit gates: enable duty and share of cycles clocked")
    print(f"  {'gate':<34} {'enable':<24} " + " ".join(f"{data['title']:>16}" for data in runs.values()))
    rows = {}
    for data in runs.values():
        for name, kind, level, enable, duty, edges in data["gates"]:
            rows.setdefault((name, enable), []).append(
                f"{duty if duty == '-' else f'{float(duty):.3f}'}/{float(edges):.3f}")
    for (name, enable), values in rows.items():
        print(f"  {name:<34} {enable:<24} " + " ".join(f"{value:>16}" for value in values))
    print()
    print("Handshakes and root hold flops: duty and toggles a cycle")
    rows = {}
    for data in runs.values():
        for name, duty, density in data["signals"]:
            rows.setdefault(name, []).append(f"{float(duty):.3f}/{float(density):.3f}")
    for name, values in rows.items():
        print(f"  {name:<59} " + " ".join(f"{value:>16}" for value in values))
    print()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_breakdown.py CHECKS_POWER_DIR")
    try:
        runs = load(Path(sys.argv[1]))
    except (ReportError, OSError) as error:
        print(f"power_breakdown: FAIL ({error})")
        sys.exit(1)
    parasitics = {data["parasitics"] for data in runs.values()}
    print(f"Parasitics: {', '.join(sorted(parasitics))}")
    print()
    print_split(runs)
    print_levels(runs)
    print_branches(runs)
    print_units(runs)
    print_gates(runs)
    for run, data in runs.items():
        print(f"FIGURE {run}_standard_cell_mw {data['cells'] * 1e3:.3f}")
    print("power_breakdown: done")


if __name__ == "__main__":
    main()
