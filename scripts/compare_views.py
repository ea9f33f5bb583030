#!/usr/bin/env python3
"""Compare the abstract and the timing models of two releases' views.

    compare_views.py OLD_VIEWS NEW_VIEWS [--tolerance PS]

The abstracts must hold the same macro, pins and obstructions, in any
order. The Liberty models of each corner must have the same pins, arcs and
tables, and every table value must lie within the tolerance, with one
exception: a clock pin's minimum period, which stands for the paths inside
the block, may change as long as it stays within the clock's period in the
new views' functional constraints. Such a change means that chip
integration takes that model again; the script lists it. Prints what
differs and exits 1 when anything else does, or a minimum period exceeds
its clock's period.
"""

import argparse
import re
import sys
from pathlib import Path

TOP = "foxglove_brp"
CORNERS = ("ss", "tt", "ff")


def fail(message):
    sys.exit(f"compare_views: {message}")


def lef_parts(path):
    if not path.exists():
        fail(f"{path} not found")
    text = path.read_text()
    pin = r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)"
    obstruction = r"\n  OBS\n(.*?)\n  END(?=\n)"
    pins = dict(re.findall(pin, text, re.S))
    obstructions = re.findall(obstruction, text, re.S)
    rest = re.sub(obstruction, "", re.sub(pin, "", text, flags=re.S), flags=re.S)
    if not pins:
        fail(f"{path} has no pin")
    return pins, sorted(obstructions), rest


def liberty_tables(path):
    """Every table of the model, keyed by its place among the groups"""
    if not path.exists():
        fail(f"{path} not found")
    tables = {}
    stack = []
    attributes = []
    values = None
    # a table's rows continue over lines that end in a backslash
    text = re.sub(r"\\\s*\n\s*", "", path.read_text())
    for line in text.splitlines():
        line = line.split("/*")[0].strip()
        if not line:
            continue
        if line.startswith("values") and not re.match(r"values\s*\((.*)\)\s*;$", line):
            fail(f"unparsed table in {path}: {line[:80]}")
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{$", line)
        if group:
            stack.append(f"{group.group(1)}({group.group(2).strip()})")
            attributes.append({})
            continue
        if line == "}":
            if not stack:
                fail(f"unbalanced group in {path}")
            name = stack.pop()
            attributes.pop()
            if values is not None and name.split("(")[0] in TABLE_KINDS:
                # Arcs that differ in no attribute (early and late copies)
                # are told apart by their order
                key = tuple(part for part in stack if not part.startswith("library")) + (
                    describe(attributes), name.split("(")[0])
                copy = 0
                while key + (str(copy),) in tables:
                    copy += 1
                tables[key + (str(copy),)] = values
            values = None
            continue
        simple = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;$", line)
        if simple and attributes:
            attributes[-1][simple.group(1)] = simple.group(2)
            continue
        table = re.match(r"values\s*\((.*)\)\s*;$", line)
        if table:
            values = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table.group(1))]
    if stack:
        fail(f"unbalanced group in {path}")
    if not tables:
        fail(f"{path} has no table")
    return tables


TABLE_KINDS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
               "fall_constraint"}


def clock_periods(path):
    """Clock port and period (ps) of each create_clock in an SDC"""
    if not path.exists():
        fail(f"{path} not found")
    periods = {}
    for line in path.read_text().splitlines():
        if line.startswith("create_clock"):
            match = re.search(r"-period\s+([\d.]+).*get_ports\s+\{?(\w+)\}?", line)
            if not match:
                fail(f"unparsed clock in {path}: {line}")
            periods[match.group(2)] = float(match.group(1))
    if not periods:
        fail(f"{path} has no clock")
    return periods


def minimum_period_pin(key):
    """The pin of a minimum-period table, or None"""
    if "timing_type=minimum_period" not in key[-3]:
        return None
    for part in key:
        match = re.match(r'pin\("?(\w+)"?\)$', part)
        if match:
            return match.group(1)
    return None


def describe(attributes):
    timing = attributes[-1] if attributes else {}
    return " ".join(f"{name}={value}" for name, value in sorted(timing.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest change of a table value (ps)")
    arguments = parser.parse_args()
    differences = 0

    old_pins, old_obstructions, old_rest = lef_parts(arguments.old / f"{TOP}.lef")
    new_pins, new_obstructions, new_rest = lef_parts(arguments.new / f"{TOP}.lef")
    changed = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
    if changed or old_obstructions != new_obstructions or old_rest != new_rest:
        differences += 1
        print(f"abstract: differs ({len(changed)} pins, for example {' '.join(changed[:5])}; "
              f"obstructions {'equal' if old_obstructions == new_obstructions else 'differ'})")
    else:
        print(f"abstract: equal ({len(new_pins)} pins and the obstructions, in any order)")

    periods = clock_periods(arguments.new / f"{TOP}.func.sdc")
    taken = []
    for corner in CORNERS:
        old = liberty_tables(arguments.old / f"{TOP}_{corner}.lib")
        new = liberty_tables(arguments.new / f"{TOP}_{corner}.lib")
        missing, added = sorted(set(old) - set(new)), sorted(set(new) - set(old))
        worst, moved = 0.0, []
        for key in sorted(set(old) & set(new)):
            if len(old[key]) != len(new[key]):
                missing.append(key)
                continue
            change = max(abs(after - before) for before, after in zip(old[key], new[key]))
            worst = max(worst, change)
            if change > arguments.tolerance:
                clock = minimum_period_pin(key)
                if clock in periods and max(new[key]) <= periods[clock]:
                    taken.append((corner, key, max(old[key]), max(new[key]), periods[clock]))
                    continue
                moved.append((key, max(old[key]), max(new[key])))
        line = f"timing model {corner}: {len(new)} tables, largest change {worst:.2f} ps"
        allowed = [item for item in taken if item[0] == corner]
        if allowed:
            line += f", {len(allowed)} minimum-period tables changed within the clock period"
        if missing or added:
            line += f"; {len(missing)} tables of the older model missing or reshaped, {len(added)} new"
        if missing or added or moved:
            differences += 1
            line += f": differs in {len(moved)} tables"
        else:
            line += f": {'otherwise ' if allowed else ''}equal within {arguments.tolerance} ps"
        print(line)
        for key, before, after in moved[:6]:
            print(f"  {' '.join(part for part in key[:-1] if part != 'timing()')}: {before:.1f} -> {after:.1f} ps")

    for corner, key, before, after, period in taken:
        print(f"  {corner}: {' '.join(part for part in key[:-1] if part != 'timing()')}: {before:.1f} -> {after:.1f} ps "
              f"(clock period {period:.1f} ps): take this model again")
    if differences:
        print(f"compare_views: FAIL, {differences} views differ")
        sys.exit(1)
    if taken:
        models = sorted({corner for corner, *_ in taken})
        print(f"compare_views: pass, the abstract and every port arc are those of the older views; the minimum "
              f"period changes within the clock period, so the {' '.join(models)} models are taken again")
    else:
        print("compare_views: pass, the abstract and the timing models are those of the older views")


if __name__ == "__main__":
    main()
