#!/usr/bin/env python3
"""Power of two layouts side by side, from their sign-off power tables.

    power_compare.py OLD_TABLE NEW_TABLE --def OLD_DEF NEW_DEF [--names OLD NEW]

Each table is the per-instance power (W) that sign-off's power check writes
for the workload run at the typical corner. Prints the power by kind of cell
and by unit, the clock gates and clock buffers by master (size and
threshold voltage), and, from the routed DEF files, the flops and macro
clock pins behind a clock gate. Macros are the
models' figure alone, without the locked estimates.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

from power_groups import ReportError, is_flop, kind_of, read_instances, unit_of

KINDS = ["flops", "clock buffers", "clock gates", "other logic", "macros"]


def summary(rows):
    kinds = defaultdict(float)
    counts = Counter()
    units = defaultdict(float)
    masters = Counter()
    for name, cell, internal, switching, leakage, total in rows:
        if total == 0.0 and cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        kind = kind_of(name, cell)
        kinds[kind] += total * 1e3
        counts[kind] += 1
        if kind != "macros":
            units[unit_of(name)] += total * 1e3
        if kind in ("clock gates", "clock buffers"):
            masters[cell] += 1
    return kinds, counts, units, masters


def gated_sinks(path):
    """Flops, flops behind a clock gate and macro clock pins behind one, from a DEF.
    A gate's clock reaches its sinks through buffers that the tree adds."""
    masters = {}
    nets = []
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS" and words[0] == "-":
                net = line
                while ";" not in line:
                    line = next(text)
                    net += line
                nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net))
    output_net = {}
    for index, pins in enumerate(nets):
        for name, pin in pins:
            if pin in ("Y", "GCLK"):
                output_net[name] = index
    gated = [output_net[name] for name, master in masters.items()
             if master.startswith("ICG") and name in output_net]
    seen = set(gated)
    gated_flops = 0
    gated_macro_pins = 0
    while gated:
        index = gated.pop()
        for name, pin in nets[index]:
            master = masters.get(name, "")
            if pin == "CLK" and is_flop(master):
                gated_flops += 1
            elif master.startswith("fake"):
                gated_macro_pins += 1
            elif pin == "A" and re.match(r"(BUF|HB|INV)", master) and name in output_net:
                if output_net[name] not in seen:
                    seen.add(output_net[name])
                    gated.append(output_net[name])
    flops = sum(1 for master in masters.values() if is_flop(master))
    if not flops:
        raise ReportError(f"{path}: no flop")
    return flops, gated_flops, gated_macro_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--def", nargs=2, required=True, dest="defs", help="routed DEF files, old then new")
    parser.add_argument("--names", nargs=2, default=["old", "new"])
    arguments = parser.parse_args()
    try:
        old_rows = read_instances(arguments.old)
        new_rows = read_instances(arguments.new)
        sinks = [gated_sinks(path) for path in arguments.defs]
    except (OSError, ReportError) as error:
        sys.exit(f"power_compare: {error}")
    old, new = summary(old_rows), summary(new_rows)
    first, second = arguments.names

    print(f"Power by kind (mW, typical corner, whole workload run)")
    print(f"{'kind':<16}{first + ' cells':>12}{first:>9}{second + ' cells':>12}{second:>9}{'change':>9}")
    for kind in KINDS:
        print(f"{kind:<16}{old[1][kind]:>12}{old[0][kind]:>9.2f}{new[1][kind]:>12}{new[0][kind]:>9.2f}"
              f"{new[0][kind] - old[0][kind]:>+9.2f}")
    old_cells = sum(old[0][kind] for kind in KINDS if kind != "macros")
    new_cells = sum(new[0][kind] for kind in KINDS if kind != "macros")
    print(f"{'standard cells':<16}{'':>12}{old_cells:>9.2f}{'':>12}{new_cells:>9.2f}{new_cells - old_cells:>+9.2f}")
    print()

    print("Standard-cell power by unit (mW)")
    print(f"{'unit':<42}{first:>9}{second:>9}{'change':>9}")
    for unit in sorted(set(old[2]) | set(new[2]), key=lambda name: -old[2].get(name, 0.0)):
        before, after = old[2].get(unit, 0.0), new[2].get(unit, 0.0)
        print(f"{unit:<42}{before:>9.3f}{after:>9.3f}{after - before:>+9.3f}")
    print()

    print("Clock gates and clock buffers by master")
    print(f"{'master':<28}{first:>8}{second:>8}")
    for master in sorted(set(old[3]) | set(new[3])):
        print(f"{master:<28}{old[3][master]:>8}{new[3][master]:>8}")
    print()

    for name, (flops, gated, macro_pins) in zip((first, second), sinks):
        print(f"{name}: {flops} flops, {gated} of them behind a clock gate; {macro_pins} macro clock pins behind one")

if __name__ == "__main__":
    main()
