#!/usr/bin/env python3
"""Holds the share of SLVT cells in a layout to its limit."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*-\s+\S+\s+(\S+)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Tap, fill and decap cells carry no logic, so they count on neither side.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    counts = Counter()
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            if not in_components:
                continue
            match = CELL.match(line)
            if not match:
                continue
            master = match.group(1)
            flavour = FLAVOUR.search(master)
            if not flavour or PHYSICAL.match(master):
                continue
            counts[flavour.group(1)] += 1
    raise ValueError(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="percent of logic cells")
    args = parser.parse_args()

    try:
        counts = count_cells(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: {args.def_file}: no standard cells")
        return 1

    for flavour, name in [("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")]:
        print(f"{name:<5} {counts[flavour]:>7} cells  {100.0 * counts[flavour] / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    if share > args.limit:
        print(f"FAIL: SLVT share {share:.1f}% of {total} cells is over {args.limit:g}%")
        return 1
    print(f"SLVT share {share:.1f}% of {total} cells: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
