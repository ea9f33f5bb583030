#!/usr/bin/env python3
"""Failing setup end points of a timing report, by unit and by kind.

    speed_table.py [--rst] FUNC_REPORT [SHIFT_REPORT]
    speed_table.py --groups COUNT REPORT..

Each report is written by speed_paths.tcl. The kind of an end point follows
from its worst path: a port at either end, a memory output at the start, a
clock gate's enable at the end, a start clock other than the end clock, a
synchronized reset at the start, or else register-to-register logic
(arithmetic depth). The shift report adds the scan row. --rst writes the two
tables as reStructuredText for the run record. --groups gives the worst
slack of each group of end points (unit and sub-unit, such as
u_chain0.u_square) in each report, one column a report, for the COUNT
groups that are worst anywhere; a group with no end point in a report
shows its bound. Fails on a line that it can't read, or when a report has
no kind lines.
"""

import re
import sys
from collections import defaultdict

KINDS = ["arithmetic depth", "memory output", "clock-gate enable", "port", "crossing",
         "synchronized reset", "scan"]


def read(path):
    paths, kinds = [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "kind" and len(words) == 5:
                kinds[words[1]] = (float(words[2]), words[3], words[4])
                continue
            if len(words) < 8:
                sys.exit(f"speed_table: {path}:{number}: can't read: {line.strip()}")
            try:
                slack, cells, data, wire = float(words[0]), int(words[5]), float(words[6]), float(words[7])
            except ValueError:
                sys.exit(f"speed_table: {path}:{number}: can't read: {line.strip()}")
            paths.append(dict(slack=slack, start=words[1], end=words[2], start_clock=words[3],
                              end_clock=words[4], cells=cells, data=data, wire=wire))
    if not kinds:
        sys.exit(f"speed_table: {path} has no kind lines")
    return paths, kinds


def is_register_pin(pin):
    return re.search(r"/(Q|QN)$", pin) is not None


def kind_of(path):
    start, end = path["start"], path["end"]
    if "/" not in start or "/" not in end:
        return "port"
    if not is_register_pin(start):
        return "memory output"
    if end.endswith("/ENA"):
        return "clock-gate enable"
    if path["start_clock"] != path["end_clock"]:
        return "crossing"
    if "reset_sync" in start.split("/")[0]:
        return "synchronized reset"
    return "arithmetic depth"


def unit_of(pin):
    name = pin.split("/")[0]
    top = name.split(".")[0]
    return re.sub(r"\$.*", "", top) if "/" in pin else "ports"


def row(label, group):
    worst = min(group, key=lambda path: path["slack"])
    share = 100.0 * worst["wire"] / worst["data"] if worst["data"] > 0 else 0.0
    deepest = max(path["cells"] for path in group)
    return (f"{label:<34} {len(group):>6} {worst['slack']:>8.1f} {worst['cells']:>6} {deepest:>6} "
            f"{worst['data']:>7.1f} {share:>6.1f}")


def rst_table(title, headers, rows, text_columns):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(width) if i in text_columns else str(cell).rjust(width)
                 for i, (cell, width) in enumerate(zip(row, widths))]
        return ("   " + " ".join(cells)).rstrip()

    return "\n".join([f".. table:: {title}", "", rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""])


def rst(failing, kinds, shift_kinds):
    by_kind = defaultdict(list)
    by_unit = defaultdict(list)
    for path in failing:
        by_kind[kind_of(path)].append(path)
        by_unit[(unit_of(path["end"]), kind_of(path))].append(path)
    worst_of = {"clock-gate enable": kinds["clock_gate_enable"][0],
                "crossing": min(kinds["crossing_lane_to_core"][0], kinds["crossing_core_to_lane"][0]),
                "scan": min(value[0] for value in shift_kinds.values()) if shift_kinds else None}
    rows = []
    for kind in KINDS:
        group = by_kind[kind]
        if group:
            worst = min(group, key=lambda path: path["slack"])
            share = 100.0 * worst["wire"] / worst["data"] if worst["data"] > 0 else 0.0
            rows.append([kind, len(group), f"{worst['slack']:.1f}", worst["cells"],
                         max(path["cells"] for path in group), f"{worst['data']:.1f}", f"{share:.1f}"])
        elif worst_of.get(kind) is not None:
            rows.append([kind, 0, f"{worst_of[kind]:+.1f}", "", "", "", ""])
        else:
            rows.append([kind, 0, "", "", "", "", ""])
    print(rst_table("Failing end points by kind (SS)",
                    ["kind", "ends", "worst ps", "cells worst", "cells most", "data ps", "wire %"], rows, {0}))
    rows = []
    for (unit, kind), group in sorted(by_unit.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(group, key=lambda path: path["slack"])
        rows.append([unit, kind, len(group), f"{worst['slack']:.1f}", worst["cells"],
                     max(path["cells"] for path in group), f"{worst['data']:.1f}"])
    print(rst_table("Failing end points by unit of the end point (SS)",
                    ["unit", "kind", "ends", "worst ps", "cells worst", "cells most", "data ps"], rows, {0, 1}))


def group_of(pin):
    parts = re.sub(r"\$.*", "", pin.split("/")[0]).split(".")
    name = ".".join(parts[:2])
    return re.sub(r"\[\d+\]", "", name) if parts[0].startswith("u_") else "ports"


def groups(count, reports):
    columns = []
    bounds = []
    for report in reports:
        paths, _ = read(report)
        with open(report) as handle:
            header = handle.readline()
        match = re.search(r"below (\S+) ps", header)
        if not match:
            sys.exit(f"speed_table: {report} has no bound in its first line")
        bounds.append(float(match.group(1)))
        worst = {}
        for path in paths:
            group = group_of(path["end"])
            worst[group] = min(worst.get(group, path["slack"]), path["slack"])
        columns.append(worst)
    names = sorted({name for column in columns for name in column},
                   key=lambda name: min(column.get(name, 1e9) for column in columns))[:count]
    rows = [[name] + [f"{column[name]:.1f}" if name in column else f">{bound:g}"
                      for column, bound in zip(columns, bounds)] for name in names]
    print(rst_table("Worst setup slack by group of end points (ps)",
                    ["group"] + [f"report {number + 1}" for number in range(len(reports))], rows, {0}))


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--groups"]:
        if len(arguments) < 3 or not arguments[1].isdigit():
            sys.exit(__doc__)
        groups(int(arguments[1]), arguments[2:])
        return
    as_rst = "--rst" in arguments
    arguments = [argument for argument in arguments if argument != "--rst"]
    if len(arguments) not in (1, 2):
        sys.exit(__doc__)
    paths, kinds = read(arguments[0])
    failing = [path for path in paths if path["slack"] < 0]
    if as_rst:
        rst(failing, kinds, read(arguments[1])[1] if len(arguments) == 2 else None)
        return
    header = f"{'':<34} {'ends':>6} {'worst':>8} {'cells':>6} {'most':>6} {'data':>7} {'wire%':>6}"
    print("Failing setup end points: count, worst slack (ps), cells on the worst path and the most on any,")
    print("data delay of the worst path (ps), and its share in wire")
    print()
    print("By kind")
    print(header)
    by_kind = defaultdict(list)
    for path in failing:
        by_kind[kind_of(path)].append(path)
    for kind in KINDS:
        if by_kind[kind]:
            print(row(kind, by_kind[kind]))
        else:
            print(f"{kind:<34} {0:>6}")
    print()
    print("By unit of the end point, and kind")
    print(header)
    by_unit = defaultdict(list)
    for path in failing:
        by_unit[(unit_of(path["end"]), kind_of(path))].append(path)
    for (unit, kind), group in sorted(by_unit.items(), key=lambda item: min(p["slack"] for p in item[1])):
        print(row(f"{unit} ({kind})", group))
    print()
    print("Worst path of each kind, failing or not (ps)")
    for name, (slack, start, end) in kinds.items():
        print(f"  {name:<24} {slack:>8.1f}  {start} -> {end}")
    if len(arguments) == 2:
        _, shift_kinds = read(arguments[1])
        worst = min(shift_kinds.values())
        print(f"  {'scan (shift mode)':<24} {worst[0]:>8.1f}  {worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
