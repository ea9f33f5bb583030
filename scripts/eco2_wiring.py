#!/usr/bin/env python3
"""Rerouted nets spliced into the patched DEF, and every other net compared with the start"""

import argparse
import re
import sys
from collections import Counter

WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def plain(name):
    return name.replace("\\", "")


def read_sections(path):
    """Lines of the file, with the index range of each top-level section."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    start = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", line)
        if match:
            start[match.group(1)] = index
            continue
        match = re.match(r"^END (VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s*$", line)
        if match and match.group(1) in start:
            sections[match.group(1)] = (start[match.group(1)], index)
    return lines, sections


def statements(lines, section, sections):
    """Statements of a section as (name, first line, last line), in order."""
    if section not in sections:
        return []
    first, last = sections[section]
    result = []
    begin = None
    for index in range(first + 1, last):
        line = lines[index]
        if begin is None:
            if not line.strip():
                continue
            if not line.lstrip().startswith("- "):
                raise SystemExit(f"eco2 wiring: unparsed line {index + 1} in {section}: {line[:80]}")
            begin = index
        if line.rstrip().endswith(";"):
            name = lines[begin].split()[1]
            result.append((name, begin, index))
            begin = None
    if begin is not None:
        raise SystemExit(f"eco2 wiring: statement at line {begin + 1} in {section} does not end")
    return result


def split_statement(text):
    """Head (name, connections, attributes) and wiring part of a net statement."""
    text = text.rstrip()
    if text.endswith(";"):
        text = text[:-1].rstrip()
    match = re.search(r"\+\s+(%s)\b" % "|".join(WIRE_STATUS), text)
    if not match:
        return " ".join(text.split()), ""
    return " ".join(text[:match.start()].split()), text[match.start():]


def wiring_elements(wiring):
    """Wiring as a multiset of path elements, each with its wire status."""
    elements = Counter()
    status = ""
    current = []
    for token in wiring.split():
        if token in ("+", "NEW"):
            if current:
                elements[(status, " ".join(current))] += 1
            current = []
            continue
        if token in WIRE_STATUS and not current:
            status = token
            continue
        current.append(token)
    if current:
        elements[(status, " ".join(current))] += 1
    return elements


def element_length(element):
    """Manhattan length of one path element, in DEF units."""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            end = tokens.index(")", index)
            points.append(tokens[index + 1:end])
            index = end + 1
            continue
        if tokens[index] == "RECT":
            return 0
        index += 1
    length = 0
    previous = None
    for point in points:
        if previous is not None and len(point) >= 2:
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        elif len(point) >= 2:
            previous = (int(point[0]), int(point[1]))
    return length


def net_table(lines, sections, section):
    table = {}
    for name, first, last in statements(lines, section, sections):
        head, wiring = split_statement("\n".join(lines[first:last + 1]))
        table[plain(name)] = (head, wiring_elements(wiring))
    return table


def read_touched(path):
    with open(path) as handle:
        return {plain(line.split()[0]) for line in handle if line.strip()}


def dbu(lines):
    for line in lines:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    raise SystemExit("eco2 wiring: no UNITS DISTANCE MICRONS line")


def splice(args):
    touched = read_touched(args.nets)
    patched, patched_sections = read_sections(args.patched)
    routed, routed_sections = read_sections(args.routed)

    routed_nets = {}
    for name, first, last in statements(routed, "NETS", routed_sections):
        if plain(name) in touched:
            routed_nets[plain(name)] = split_statement("\n".join(routed[first:last + 1]))

    output = list(patched)
    spliced = set()
    used_text = []
    for name, first, last in reversed(statements(patched, "NETS", patched_sections)):
        if plain(name) not in touched:
            continue
        head, wiring = split_statement("\n".join(patched[first:last + 1]))
        if wiring:
            raise SystemExit(f"eco2 wiring: touched net {name} still has wiring in {args.patched}")
        if plain(name) not in routed_nets:
            raise SystemExit(f"eco2 wiring: touched net {name} is not in {args.routed}")
        routed_head, routed_wiring = routed_nets[plain(name)]
        if routed_head != head:
            raise SystemExit(f"eco2 wiring: net {name} has other pins in {args.routed}")
        text = "\n".join(patched[first:last + 1]).rstrip()
        text = text[:-1].rstrip()
        if routed_wiring:
            text += "\n      " + routed_wiring.strip()
            used_text.append(routed_wiring)
        output[first:last + 1] = (text + " ;").split("\n")
        spliced.add(plain(name))
    missing = touched - spliced
    if missing:
        raise SystemExit(f"eco2 wiring: touched nets not in {args.patched}: {' '.join(sorted(missing))}")

    # Vias that the router defined in the scratch session
    def via_table(lines, sections):
        return {name: lines[first:last + 1] for name, first, last in statements(lines, "VIAS", sections)}

    patched_vias = via_table(patched, patched_sections)
    routed_vias = via_table(routed, routed_sections)
    used = set(" ".join(used_text).split())
    added = [name for name in routed_vias if name not in patched_vias and name in used]
    if added:
        first, last = patched_sections["VIAS"]
        insert = [line for name in added for line in routed_vias[name]]
        output[last:last] = insert
        output[first] = f"VIAS {len(patched_vias) + len(added)} ;"

    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco2 wiring: {len(spliced)} nets spliced into {args.out}, {len(added)} vias added")


def compare(args):
    touched = read_touched(args.nets)
    start, start_sections = read_sections(args.start)
    final, final_sections = read_sections(args.final)
    units = dbu(final)
    report = []

    # Cells and pins must match exactly
    cells_changed = 0
    for section in ("COMPONENTS", "PINS"):
        before = Counter(" ".join(" ".join(start[first:last + 1]).split())
                         for _, first, last in statements(start, section, start_sections))
        after = Counter(" ".join(" ".join(final[first:last + 1]).split())
                        for _, first, last in statements(final, section, final_sections))
        differing = sum(((before - after) + (after - before)).values())
        report.append(f"{section.lower()} statements that differ: {differing}")
        cells_changed += differing

    # Wiring of every net outside the touched ones
    changed = []
    for section in ("SPECIALNETS", "NETS"):
        before = net_table(start, start_sections, section)
        after = net_table(final, final_sections, section)
        for name in sorted(set(before) | set(after)):
            if name in touched:
                continue
            old = before.get(name, (None, Counter()))[1]
            new = after.get(name, (None, Counter()))[1]
            if name not in before or name not in after or old != new:
                changed.append((section, name))
    report.append(f"untouched nets whose wiring changed: {len(changed)}")
    for section, name in changed:
        report.append(f"  {section.lower()} {name}")

    # The touched nets
    before = net_table(start, start_sections, "NETS")
    after = net_table(final, final_sections, "NETS")
    report.append("touched nets: name, wire length before and after (um), vias after")
    total = 0
    for name in sorted(touched):
        old = sum(element_length(element) * count for (_, element), count in before.get(name, (None, Counter()))[1].items())
        elements = after.get(name, (None, Counter()))[1]
        new = sum(element_length(element) * count for (_, element), count in elements.items())
        vias = sum(count for (_, element), count in elements.items()
                   if re.search(r"\)\s+\S+$", element))
        total += new
        old_text = f"{old / units:.2f}" if name in before else "new"
        report.append(f"  {name} {old_text} {new / units:.2f} {vias}")
    report.append(f"wire length of the touched nets: {total / units:.2f} um")

    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:3 + min(len(changed), 20)]))
    if changed or cells_changed:
        sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
splice_parser = commands.add_parser("splice", help="wiring of the touched nets into the patched DEF")
splice_parser.add_argument("--patched", required=True)
splice_parser.add_argument("--routed", required=True)
splice_parser.add_argument("--nets", required=True)
splice_parser.add_argument("--out", required=True)
compare_parser = commands.add_parser("compare", help="every other net's wiring against the start")
compare_parser.add_argument("--start", required=True)
compare_parser.add_argument("--final", required=True)
compare_parser.add_argument("--nets", required=True)
compare_parser.add_argument("--report", required=True)
arguments = parser.parse_args()
{"splice": splice, "compare": compare}[arguments.command](arguments)
