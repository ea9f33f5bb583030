#!/usr/bin/env python3
"""Spares used by the 1.2 patch, with group, place and longest new net.

    eco2_spare_record.py --report PATCH.txt --wiring FINAL_WIRING.txt [--out FILE]

PATCH.txt is the patch script's report (its 'spares used' section), and
FINAL_WIRING.txt the comparison of the final 1.2 DEF with 1.1, whose
'touched nets' section gives each touched net's wire length after routing.
A spare's longest new net is the longest of the touched nets on its pins.
Fails when a spare's net has no wire length, or a section is missing.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco2_spare_record: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--wiring", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    spares = []
    inside = False
    for line in open(arguments.report):
        if line.startswith("spares used:"):
            inside = True
            continue
        if inside and not line.startswith("  "):
            break
        if inside:
            words = line.split()
            if words[0] == "spare":
                continue
            if len(words) < 8:
                fail(f"unparsed spare line: {line.strip()}")
            name, group, master, x, y, out, inputs = words[:7]
            nets = [out] + [item.split("=", 1)[1] for item in inputs.split(",") if "=" in item]
            spares.append((name, group, master, float(x), float(y), out, nets))
    if not spares:
        fail(f"no 'spares used' section in {arguments.report}")

    lengths = {}
    inside = False
    for line in open(arguments.wiring):
        if line.startswith("touched nets:"):
            inside = True
            continue
        if inside and not line.startswith("  "):
            break
        if inside:
            words = line.split()
            if len(words) != 4:
                fail(f"unparsed wiring line: {line.strip()}")
            lengths[words[0]] = float(words[2])
    if not lengths:
        fail(f"no 'touched nets' section in {arguments.wiring}")

    rows = []
    for name, group, master, x, y, out, nets in spares:
        known = [(lengths[net], net) for net in set(nets) if net in lengths]
        if out not in lengths:
            fail(f"output net {out} of {name} has no wire length")
        length, net = max(known)
        rows.append(f"{name} {group} {master} {x:.3f} {y:.3f} {out} {length:.2f} {net}")
    groups = sorted({group for _, group, *_ in spares})
    text = (f"# Spares used by release 1.2, written by scripts/eco2_spare_record.py from {arguments.report}\n"
            f"# and {arguments.wiring}: {len(spares)} spares in {len(groups)} groups ({' '.join(groups)})\n"
            "# spare group cell x_um y_um (lower left) output longest_new_net_um longest_new_net\n"
            + "\n".join(rows) + "\n")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
