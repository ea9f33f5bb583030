#!/usr/bin/env python3
"""Cell area, free row area and utilization of the floorplan's regions in a placed DEF."""

import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeregfile_32x46.lef", "fakeregfile_128x64.lef", "fakeram_256x64.lef"]
BUFFER = "fakeregfile_32x46"
WINDOW = "fakeregfile_128x64"
BANK = "fakeram_256x64"
# Fill carries nothing and is left out of the cell area. Taps count, since
# they take row space like any cell.
FILL = re.compile(r"^FILLER")
TURNED = {"E", "W", "FE", "FW"}

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)| \+ (UNPLACED))? ;$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
REGION = re.compile(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(?: \+ TYPE \S+)? ;$")


class InputError(Exception):
    pass


def read_sizes():
    sizes = {}
    for name in CELL_LEFS + MACRO_LEFS:
        path = os.path.join(LEF_DIR, name)
        if not os.path.exists(path):
            raise InputError(f"{path} not found")
        with open(path) as handle:
            text = handle.read()
        found = 0
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if not size:
                raise InputError(f"{path}: macro {macro.group(1)} has no SIZE")
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            found += 1
        if found == 0:
            raise InputError(f"{path}: no macros")
    return sizes


def read_def(path, sizes):
    if not os.path.exists(path):
        raise InputError(f"{path} not found")
    dbu = None
    rows = []
    regions = {}
    components = []
    declared = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: row not understood: {line}")
                x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
                if count_y != 1:
                    raise InputError(f"{path}:{number}: vertical row not expected")
                rows.append((x, y, x + count_x * step_x))
            elif line.startswith("REGIONS"):
                section = "REGIONS"
            elif line.startswith("COMPONENTS"):
                section = "COMPONENTS"
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif line.startswith("END "):
                section = None
            elif section == "REGIONS":
                match = REGION.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: region not understood: {line}")
                regions[match.group(1)] = [int(v) for v in match.groups()[1:]]
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: component not understood: {line}")
                name, master, status, x, y, orient, _ = match.groups()
                if status is None:
                    raise InputError(f"{path}:{number}: {name} is not placed")
                if master not in sizes:
                    raise InputError(f"{path}:{number}: master {master} is in none of the LEFs")
                components.append((name, master, int(x), int(y), orient))
        else:
            raise InputError(f"{path}: no END COMPONENTS")
    if dbu is None or not rows:
        raise InputError(f"{path}: no units or no rows")
    if declared != len(components):
        raise InputError(f"{path}: {declared} components declared, {len(components)} read")
    return dbu, rows, regions, components


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/pnr/final.def")
    args = parser.parse_args()

    try:
        sizes = read_sizes()
        dbu, rows, regions, components = read_def(args.def_file, sizes)
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # Boxes in um
    cells = []
    macros = {BUFFER: [], WINDOW: [], BANK: []}
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if orient in TURNED:
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if master in macros:
            macros[master].append(box)
        elif not FILL.match(master):
            cells.append(box)
    if any(len(found) != 4 for found in macros.values()):
        print(f"FAIL: expected four of each macro, found {', '.join(f'{m} {len(b)}' for m, b in macros.items())}")
        return 1
    lanes = [f"lane{lane}" for lane in range(4)]
    if sorted(regions) != lanes:
        print(f"FAIL: expected regions lane0 to lane3, found {sorted(regions) or 'none'}")
        return 1

    row_ys = sorted({y for _, y, _ in rows})
    if len(row_ys) < 2:
        print(f"FAIL: {args.def_file}: fewer than two rows")
        return 1
    row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:])) / dbu
    row_boxes = [(x / dbu, y / dbu, end / dbu, y / dbu + row_height) for x, y, end in rows]
    left = min(r[0] for r in row_boxes)
    bottom = min(r[1] for r in row_boxes)
    right = max(r[2] for r in row_boxes)
    top = max(r[3] for r in row_boxes)

    # Regions: the lane fences from the DEF, then the bands east of them
    # with the stripes cut as the floorplan cuts them
    stripe_rows = round((top - bottom) / 4.0 / row_height)
    stripes = []
    for chain in range(4):
        stripe_top = top - chain * stripe_rows * row_height
        stripes.append((stripe_top - stripe_rows * row_height if chain < 3 else bottom, stripe_top))
    lane_end = max(regions[name][2] for name in lanes) / dbu
    window_west = min(box[0] for box in macros[WINDOW])
    bank_west = min(box[0] for box in macros[BANK])
    bank_east = max(box[2] for box in macros[BANK])
    report = [(name, [v / dbu for v in regions[name]]) for name in lanes]
    report += [(f"correlator{chain}", (lane_end, stripes[chain][0], window_west, stripes[chain][1]))
               for chain in range(4)]
    report += [("window band", (window_west, bottom, bank_west, top)),
               ("bank band", (bank_west, bottom, bank_east, top)),
               ("host band", (bank_east, bottom, right, top)),
               ("core", (left, bottom, right, top))]

    print(f"{args.def_file}: core {right - left:.3f} x {top - bottom:.3f} um, {len(cells)} cells without fill")
    print(f"{'region':<12} {'x (um)':>15} {'y (um)':>15} {'area':>9} {'free':>9} {'cells':>9} {'cell area':>10} {'util':>7}")
    for name, box in report:
        area = (box[2] - box[0]) * (box[3] - box[1])
        free = sum(overlap(row, box) for row in row_boxes)
        inside = [overlap(cell, box) for cell in cells]
        count = sum(1 for cell in cells if box[0] <= (cell[0] + cell[2]) / 2 < box[2]
                    and box[1] <= (cell[1] + cell[3]) / 2 < box[3])
        used = sum(inside)
        utilization = 100.0 * used / free if free > 0 else 0.0
        print(f"{name:<12} {box[0]:>7.2f}-{box[2]:<7.2f} {box[1]:>7.2f}-{box[3]:<7.2f} {area:>9.1f} {free:>9.1f} "
              f"{count:>9} {used:>10.1f} {utilization:>6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
