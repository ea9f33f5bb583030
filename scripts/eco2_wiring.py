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
    owners = set()
    if args.reuse:
        with open(args.reuse) as handle:
            owners = {plain(line.split()[0]) for line in handle if line.strip()}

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
        if wiring and plain(name) not in owners:
            raise SystemExit(f"eco2 wiring: touched net {name} still has wiring in {args.patched}")
        if plain(name) not in routed_nets:
            raise SystemExit(f"eco2 wiring: touched net {name} is not in {args.routed}")
        routed_head, routed_wiring = routed_nets[plain(name)]
        pins = set(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
        routed_pins = set(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_head))
        if plain(name) in owners:
            # The owner of kept wiring was routed with part of its pins
            if not routed_pins <= pins:
                raise SystemExit(f"eco2 wiring: net {name} has other pins in {args.routed}")
        elif routed_head != head:
            raise SystemExit(f"eco2 wiring: net {name} has other pins in {args.routed}")
        text = "\n".join(patched[first:last + 1]).rstrip()
        text = text[:-1].rstrip()
        if routed_wiring and not wiring:
            text += "\n      " + routed_wiring.strip()
            used_text.append(routed_wiring)
        elif routed_wiring:
            kept = wiring_elements(wiring)
            added = []
            for (status, element), count in wiring_elements(routed_wiring).items():
                if status != "ROUTED":
                    raise SystemExit(f"eco2 wiring: net {name} has {status} wiring in {args.routed}")
                added += [element] * max(0, count - kept.get((status, element), 0))
            if added:
                text += "\n      NEW " + "\n      NEW ".join(added)
            used_text.append(" ".join(added))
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


def net_wiring(lines, sections, name):
    """Wiring elements of one net in file order, each as (status, text)."""
    for net, first, last in statements(lines, "NETS", sections):
        if plain(net) != name:
            continue
        _, wiring = split_statement("\n".join(lines[first:last + 1]))
        elements = []
        status = ""
        current = []
        for token in wiring.split():
            if token in ("+", "NEW"):
                if current:
                    elements.append((status, " ".join(current)))
                current = []
                continue
            if token in WIRE_STATUS and not current:
                status = token
                continue
            current.append(token)
        if current:
            elements.append((status, " ".join(current)))
        return elements
    raise SystemExit(f"eco2 wiring: net {name} not found")


def net_pins(lines, sections, name):
    for net, first, last in statements(lines, "NETS", sections):
        if plain(net) == name:
            head, _ = split_statement("\n".join(lines[first:last + 1]))
            return [f"{plain(inst)}/{pin}" if inst != "PIN" else f"PIN/{pin}"
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    raise SystemExit(f"eco2 wiring: net {name} not found")


VIA_ELEMENT = re.compile(r"^(\S+) \( (-?\d+) (-?\d+) \) (\S+)$")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def element_top(element, via_tops):
    """Highest routing layer that one wiring element draws on."""
    tokens = element.split()
    layer = tokens[0]
    top = layer
    match = VIA_ELEMENT.match(element)
    names = [match.group(4)] if match else [token for token in tokens if token in via_tops]
    for name in names:
        if name not in via_tops:
            raise SystemExit(f"eco2 wiring: unknown via {name} in {element}")
        top = max(top, via_tops[name], key=LAYER_ORDER.index)
    return top


def reuse(args):
    """Old wiring of the touched nets, kept for the net that now holds most
    of its pins. Only the first-layer vias on pins that went to another net
    are cut; the rest keeps its shapes, so that its layers need no new mask."""
    start, start_sections = read_sections(args.start)
    patched, patched_sections = read_sections(args.patched)
    via_tops = {}
    with open(args.vias) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3:
                via_tops[words[0]] = words[2]
    old_pins = {}
    now_pins = {}
    boxes = {}
    shapes = {}
    with open(args.pins) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "OLD" and len(words) == 4:
                old_pins.setdefault(words[1], []).append((words[2], words[3]))
            elif words[0] == "NOW" and len(words) == 3:
                now_pins.setdefault(words[1], []).append((words[2], words[1]))
            elif words[0] == "BOX" and len(words) == 7:
                rect = tuple(int(word) for word in words[3:7])
                shapes.setdefault(words[1], []).append((words[2], rect))
            else:
                raise SystemExit(f"eco2 wiring: unparsed pin line: {line.strip()}")
    for pin, items in shapes.items():
        boxes[pin] = (min(r[0] for _, r in items), min(r[1] for _, r in items),
                      max(r[2] for _, r in items), max(r[3] for _, r in items))
    touched_rows = []
    with open(args.nets) as handle:
        for line in handle:
            if line.strip():
                touched_rows.append(line.split())
    touched = [row[0] for row in touched_rows]

    old_top = {row[0]: row[3] for row in touched_rows}
    owners = {}
    plan = []
    for old in touched:
        if old not in old_pins:
            continue
        if old_top[old] == "-" or LAYER_ORDER.index(old_top[old]) <= LAYER_ORDER.index(args.above):
            plan.append((old, None, f"its old wiring stays at or below {args.above}"))
            continue
        pins = old_pins[old]
        if any(pin.startswith("PIN/") for pin, _ in pins):
            plan.append((old, None, "has a block pin"))
            continue
        counts = Counter(now for _, now in pins if now != "-")
        best = max(counts.values())
        candidates = sorted(net for net, count in counts.items() if count == best)
        owner = old if old in candidates else candidates[0]
        if owner in owners:
            owner = old
        if owner in owners:
            plan.append((old, None, f"its net {owner} already takes other wiring"))
            continue
        owners[owner] = old
        plan.append((old, owner, ""))

    reused = {}
    records = []
    removed_top = {}
    for old, owner, reason in plan:
        if owner is None:
            records.append(f"{old}: rerouted, {reason}")
            continue
        elements = net_wiring(start, start_sections, old)
        if any(status != "ROUTED" for status, _ in elements):
            raise SystemExit(f"eco2 wiring: net {old} has wiring other than ROUTED")
        lost = [pin for pin, now in old_pins[old] if now != owner]
        kept, cut = [], []
        reached = set()
        for status, element in elements:
            match = VIA_ELEMENT.match(element)
            hits = []
            if match and match.group(1) == "M1":
                x, y = int(match.group(2)), int(match.group(3))
                hits = [pin for pin, _ in old_pins[old]
                        if any(layer == "M1" and r[0] <= x <= r[2] and r[1] <= y <= r[3]
                               for layer, r in shapes.get(pin, []))]
            if len(hits) > 1:
                raise SystemExit(f"eco2 wiring: net {old}: via {element} lies on {' '.join(hits)}")
            if hits and hits[0] in lost:
                cut.append((element, hits[0]))
            else:
                kept.append(element)
                reached.update(hits)
        cut_pins = {pin for _, pin in cut}
        uncut = [pin for pin in lost if pin not in cut_pins]
        if uncut:
            raise SystemExit(f"eco2 wiring: net {old}: no first-layer via to cut on {' '.join(uncut)}")
        covered = sorted(pin for pin, now in old_pins[old] if now == owner)
        new_pins = [pin for pin, _ in now_pins.get(owner, []) if pin not in covered]
        anchor = "-"
        if new_pins and covered:
            def centre(pin):
                x1, y1, x2, y2 = boxes[pin]
                return (x1 + x2) / 2, (y1 + y2) / 2
            cx = sum(centre(pin)[0] for pin in new_pins) / len(new_pins)
            cy = sum(centre(pin)[1] for pin in new_pins) / len(new_pins)
            # The anchor's first-layer via is left out of the scratch session
            # so that the router can reach the pin, so only a pin that the
            # kept wiring reaches by such a via can anchor it (a pin drawn on
            # M2 is reached from above)
            anchors = [pin for pin in covered if pin in reached]
            if not anchors:
                raise SystemExit(f"eco2 wiring: net {old}: no covered pin is reached by a first-layer via")
            anchor = min(anchors, key=lambda pin: (abs(centre(pin)[0] - cx) + abs(centre(pin)[1] - cy), pin))
        reused[owner] = kept
        removed_top[old] = max((element_top(element, via_tops) for element, _ in cut),
                               key=LAYER_ORDER.index, default="-")
        records.append(f"{old}: wiring kept for {owner}, {len(kept)} elements kept, {len(cut)} vias cut"
                       f" ({' '.join(pin for _, pin in cut) or 'none'}), anchor {anchor},"
                       f" pins covered {len(covered)}, new pins {len(new_pins)}")
        plan_line = f"{owner} {old} {anchor} {','.join(covered) if covered else '-'}"
        records.append("  reuse " + plan_line)

    # The patched DEF with the kept wiring on its owners
    output = list(patched)
    for name, first, last in reversed(statements(patched, "NETS", patched_sections)):
        if plain(name) not in reused:
            continue
        head, wiring = split_statement("\n".join(patched[first:last + 1]))
        if wiring:
            raise SystemExit(f"eco2 wiring: touched net {name} still has wiring in {args.patched}")
        text = "\n".join(patched[first:last + 1]).rstrip()[:-1].rstrip()
        kept = reused[plain(name)]
        if kept:
            text += "\n      + ROUTED " + "\n      NEW ".join(kept)
        output[first:last + 1] = (text + " ;").split("\n")
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    with open(args.reuse, "w") as handle:
        for line in records:
            if line.startswith("  reuse "):
                handle.write(line[len("  reuse "):] + "\n")
    with open(args.nets_out, "w") as handle:
        for row in touched_rows:
            if row[0] in removed_top:
                row = row[:3] + [removed_top[row[0]]]
            handle.write(" ".join(row) + "\n")
    with open(args.record, "w") as handle:
        handle.write("\n".join(records) + "\n")
    print("\n".join(record for record in records if not record.startswith("  ")))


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
splice_parser.add_argument("--reuse", help="owners of kept old wiring, from the reuse step")
reuse_parser = commands.add_parser("reuse", help="old wiring of the touched nets kept, with cuts")
reuse_parser.add_argument("--start", required=True)
reuse_parser.add_argument("--patched", required=True)
reuse_parser.add_argument("--pins", required=True)
reuse_parser.add_argument("--nets", required=True)
reuse_parser.add_argument("--vias", required=True)
reuse_parser.add_argument("--out", required=True)
reuse_parser.add_argument("--reuse", required=True)
reuse_parser.add_argument("--nets-out", required=True)
reuse_parser.add_argument("--record", required=True)
reuse_parser.add_argument("--above", required=True,
                          help="keep only old wiring that reaches above this layer; the rest is rerouted")
compare_parser = commands.add_parser("compare", help="every other net's wiring against the start")
compare_parser.add_argument("--start", required=True)
compare_parser.add_argument("--final", required=True)
compare_parser.add_argument("--nets", required=True)
compare_parser.add_argument("--report", required=True)
arguments = parser.parse_args()
{"splice": splice, "reuse": reuse, "compare": compare}[arguments.command](arguments)
