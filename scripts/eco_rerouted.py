#!/usr/bin/env python3
"""Nets whose wiring an ECO changed, split into those that it touched and
the neighbours that the router took as well.

    eco_rerouted.py START.def FINAL.def TOUCHED.txt ... > REPORT

A TOUCHED file lists net names one a line; a stage record's lines
'  added NAME CELL' and '  resized NAME ...' add every net of that cell.
"""

import re
import sys

CLOCK_NETS = set()


def nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    wiring = {}
    pins = {}
    for block in text[start:end].split(";\n"):
        match = re.search(r"^\s*- (\S+)(.*)", block, re.S)
        if not match:
            continue
        name, rest = match.group(1).replace("\\", ""), match.group(2)
        routed = rest.find("+ ROUTED")
        wiring[name] = " ".join(rest[routed:].split()) if routed >= 0 else ""
        pins[name] = re.findall(r"\( (\S+) (\S+) \)", rest[:routed] if routed >= 0 else rest)
        use = re.search(r"\+ USE (\w+)", rest)
        if use and use.group(1) != "SIGNAL":
            CLOCK_NETS.add(name)
    return wiring, pins


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    start, _ = nets(sys.argv[1])
    final, final_pins = nets(sys.argv[2])
    cells = set()
    touched = set()
    for path in sys.argv[3:]:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("added", "resized", "moved"):
                cells.add(words[1])
            elif len(words) == 1 and not line.startswith(" "):
                touched.add(words[0])
    for name, connections in final_pins.items():
        if any(cell.replace("\\", "") in cells for cell, _ in connections):
            touched.add(name)
    changed = {name for name in final if start.get(name) != final[name]}
    removed = set(start) - set(final)
    neighbours = sorted(changed - touched - {name for name in final if name not in start})
    print(f"nets in the final layout: {len(final)}, in the start: {len(start)}")
    print(f"nets whose wiring differs or that are new: {len(changed)}")
    print(f"  touched by the ECO (pins added or removed, new or repaired cells): {len(changed & touched)}")
    print(f"  new nets: {len([name for name in changed if name not in start])}")
    print(f"  neighbours that the router rerouted as well: {len(neighbours)}")
    print(f"nets removed: {len(removed)}")
    # The frozen check of sign-off counts signal nets only, removed ones too
    counted = {name for name in changed | removed if name not in CLOCK_NETS}
    print(f"signal nets whose wiring differs, new or removed (as the frozen check counts them): {len(counted)}")
    for name in neighbours:
        print(f"  neighbour {name}")


if __name__ == "__main__":
    main()
