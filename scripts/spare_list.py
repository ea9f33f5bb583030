#!/usr/bin/env python3
"""Spare cell list of an ECO layout, with the cells that the ECO used.

  spare_list.py --def FINAL.def --spares SPARES.txt --lef LEF.. --out LIST [--all-free] [--nearest N]
"""

import argparse
import math
import sys
from collections import defaultdict

HOST_PREFIX = "u_host."


def fail(message):
    print(f"spare_list: error: {message}", file=sys.stderr)
    sys.exit(2)


def read_lef(paths):
    # Pin directions and sizes of every macro
    macros = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            fail(str(error))
        macro = None
        pin = None
        with stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros:
        fail("no macros in the LEF files")
    return macros


def def_statements(path, section):
    header = None
    done = False
    tokens = []
    with open(path) as stream:
        for line in stream:
            if header is None:
                if line.startswith(section + " "):
                    header = line.split()
                continue
            if line.startswith("END " + section):
                done = True
                break
            tokens.extend(line.split())
            if tokens and tokens[-1] == ";":
                yield tokens[:-1]
                tokens = []
    if header is None:
        fail(f"{path}: no {section} section")
    if not done or tokens:
        fail(f"{path}: {section} section is cut short")


def read_def(path):
    units = None
    try:
        with open(path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                    break
    except OSError as error:
        fail(str(error))
    if units is None:
        fail(f"{path}: no UNITS statement")

    components = {}
    for tokens in def_statements(path, "COMPONENTS"):
        if len(tokens) < 3 or tokens[0] != "-":
            fail(f"{path}: component statement not understood: {' '.join(tokens[:8])}")
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED"):
                place = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units, tokens[index + 5])
        components[tokens[1]] = (tokens[2], place)

    # Net of every instance pin, from the connection list ahead of the first '+'
    pin_nets = {}
    for tokens in def_statements(path, "NETS"):
        if len(tokens) < 2 or tokens[0] != "-":
            fail(f"{path}: net statement not understood: {' '.join(tokens[:8])}")
        net = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
                fail(f"{path}: connection of net {net} not understood")
            pin_nets[(tokens[index + 1], tokens[index + 2])] = net
            index += 4
    return components, pin_nets


def read_spares(path):
    groups = defaultdict(list)
    try:
        stream = open(path)
    except OSError as error:
        fail(str(error))
    with stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 5:
                fail(f"{path}:{number}: line not understood")
            groups[words[0]].append((words[1], words[2], float(words[3]), float(words[4])))
    if not groups:
        fail(f"{path}: no spare cells")
    return groups


def centre(macros, master, place):
    width, height = macros[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[0] + width / 2, place[1] + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--all-free", action="store_true", help="fail when any spare cell reads used")
    parser.add_argument("--nearest", type=int, default=5)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    components, pin_nets = read_def(args.def_path)
    groups = read_spares(args.spares)

    # Used cells
    # A metal-only change keeps every spare in its place, so a spare that is
    # missing, moved or resized stops the list.
    used_by = {}
    free = {}
    for group, cells in groups.items():
        ties = [cell for cell in cells if cell[1].startswith("TIE")]
        if len(ties) != 1:
            fail(f"{group} has {len(ties)} tie cells")
        tie_pins = [pin for pin, direction in macros[ties[0][1]]["pins"].items() if direction == "OUTPUT"]
        tie_net = pin_nets.get((ties[0][0], tie_pins[0]))
        gate_inputs = set()

        free[group] = [0, 0]
        for instance, master, x, y in cells:
            if instance not in components:
                fail(f"{instance} of {group} is not in {args.def_path}")
            layout_master, place = components[instance]
            if layout_master != master:
                fail(f"{instance} is {layout_master} in the layout, {master} in the list")
            if place is None or abs(place[0] - x) > 1e-4 or abs(place[1] - y) > 1e-4:
                fail(f"{instance} is placed at {place}, the list has ({x}, {y})")
            if master not in macros:
                fail(f"{master} is not in the LEF files")
            if instance == ties[0][0]:
                continue
            used = False
            for pin, direction in macros[master]["pins"].items():
                net = pin_nets.get((instance, pin))
                if direction == "INPUT":
                    gate_inputs.add((instance, pin))
                    used |= net is None or net != tie_net
                elif direction == "OUTPUT":
                    used |= net is not None
            free[group][1] += 1
            free[group][0] += not used
            used_by[instance] = used

        # A tie cell is used when its net reaches a pin outside its own group's gates
        tie_loads = {key for key, net in pin_nets.items() if net == tie_net and key[0] != ties[0][0]}
        used_by[ties[0][0]] = tie_net is None or not tie_loads <= gate_inputs

    # Host unit centroid
    host = [centre(macros, master, place) for name, (master, place) in components.items()
            if name.startswith(HOST_PREFIX) and place is not None]
    if not host:
        fail(f"no {HOST_PREFIX} cells in {args.def_path}")
    host_x = sum(point[0] for point in host) / len(host)
    host_y = sum(point[1] for point in host) / len(host)

    nearest = []
    for group, cells in groups.items():
        points = [centre(macros, master, components[instance][1]) for instance, master, x, y in cells]
        group_x = sum(point[0] for point in points) / len(points)
        group_y = sum(point[1] for point in points) / len(points)
        if free[group][0]:
            nearest.append((math.hypot(group_x - host_x, group_y - host_y), group))
    nearest.sort()

    rows = [(group, instance, master, x, y, used_by[instance])
            for group, cells in groups.items() for instance, master, x, y in cells]
    lines = [f"# Spare cells of {args.def_path}, from {args.spares}, written by scripts/spare_list.py",
             "# group instance cell x_um y_um used (lower left; used when an input is off the group's tie net or the output drives a net)"]
    lines += [f"{group} {instance} {master} {x:.3f} {y:.3f} {'yes' if used else 'no'}"
              for group, instance, master, x, y, used in rows]
    lines.append("# free gates per group (tie cells not counted): group free gates")
    lines += [f"# free {group} {free[group][0]} {free[group][1]}" for group in groups]
    lines.append(f"# groups with free gates nearest the host unit ({len(host)} {HOST_PREFIX} cells, "
                 f"centroid at {host_x:.2f} {host_y:.2f} um): group free distance_um")
    lines += [f"# nearest {group} {free[group][0]} {distance:.1f}" for distance, group in nearest[:args.nearest]]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    used_cells = [row[1] for row in rows if row[5]]
    free_gates = sum(count[0] for count in free.values())
    all_gates = sum(count[1] for count in free.values())
    print(f"spare_list: {len(groups)} groups, {len(rows)} cells, {len(used_cells)} used, "
          f"{free_gates} of {all_gates} gates free, written to {args.out}")
    for distance, group in nearest[:args.nearest]:
        print(f"spare_list: {group} {free[group][0]} free at {distance:.1f} um from the host centroid")
    if args.all_free and used_cells:
        print(f"spare_list: FAIL, {len(used_cells)} spare cells read used: {' '.join(used_cells[:20])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
