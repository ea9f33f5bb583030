#!/usr/bin/env python3
"""Compare the abstract and the timing models of two releases' views.

    compare_views.py OLD_VIEWS NEW_VIEWS [--tolerance PS]

The abstracts must hold the same macro, pins and obstructions, in any
order. The Liberty models of each corner must have the same pins, arcs and
tables, and every table value must lie within the tolerance. Prints what
differs and exits 1 when anything does.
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
    for line in path.read_text().splitlines():
        line = line.split("/*")[0].strip()
        if not line:
            continue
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
                moved.append((key, max(old[key]), max(new[key])))
        line = f"timing model {corner}: {len(new)} tables, largest change {worst:.2f} ps"
        if missing or added:
            line += f"; {len(missing)} tables of the older model missing or reshaped, {len(added)} new"
        if missing or added or moved:
            differences += 1
            line += f": differs in {len(moved)} tables"
        else:
            line += f": equal within {arguments.tolerance} ps"
        print(line)
        for key, before, after in moved[:6]:
            print(f"  {' '.join(part for part in key[:-1] if part != 'timing()')}: {before:.1f} -> {after:.1f} ps")

    if differences:
        print(f"compare_views: FAIL, {differences} views differ")
        sys.exit(1)
    print("compare_views: pass, the abstract and the timing models are those of the older views")


if __name__ == "__main__":
    main()
