#!/usr/bin/env python3
"""Holds the placed block and the layout settings to the floorplan and scan plan."""

import argparse
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACROS = ["fakeregfile_32x46", "fakeregfile_128x64", "fakeram_256x64"]

# DEF orientation names
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270",
          "FE": "MY90", "FW": "MX90"}
BANK_ORIENT = {0: "MY", 1: "R0", 2: "R180", 3: "MX"}
TAP_REACH = 30.0
FLUSH = 0.3


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, what):
        if ok:
            self.passes += 1
            print(f"pass: {what}")
        else:
            self.failures += 1
            print(f"FAIL: {what}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs():
    sizes = {}
    directions = defaultdict(dict)
    for name in CELL_LEFS + [m + ".lef" for m in MACROS]:
        with open(os.path.join(LEF_DIR, name)) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)\s+DIRECTION (\w+)", body):
                directions[macro.group(1)][pin.group(1)] = pin.group(2)
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(v) for v in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for comp in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = comp.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu,
                            ORIENT[place.group(4)])
            self.components[unescape(name)] = (master, location)
        self.pins = {}
        section = self.section(text, "PINS")
        for pin in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
            name, net, rest = pin.groups()
            layer = re.search(r"LAYER (\S+)", rest)
            place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None
            self.pins[unescape(name)] = (unescape(net), layer.group(1) if layer else None, location, rest)
        self.regions = {}
        for region in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                  self.section(text, "REGIONS")):
            self.regions[region.group(1)] = [int(v) / self.dbu for v in region.groups()[1:]]
        self.groups = {}
        for group in re.finditer(r"- (\S+)(.*?);", self.section(text, "GROUPS"), re.S):
            members = [unescape(m) for m in group.group(2).split() if not m.startswith("+")]
            region = re.search(r"\+ REGION (\S+)", group.group(2))
            self.groups[group.group(1)] = (set(members) - {"REGION", region.group(1) if region else ""},
                                           region.group(1) if region else None)
        self.nets = {}
        section = self.section(text, "NETS")
        for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
            name, body = net.groups()
            head = body.split("+", 1)[0]
            pins = [(unescape(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", head)]
            layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", body))
            self.nets[unescape(name)] = (pins, layers)
        self.special = self.section(text, "SPECIALNETS")

    @staticmethod
    def section(text, name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        if not start:
            return ""
        end = text.find(f"END {name}", start.end())
        return text[start.end():end]

    def core(self):
        left = min(r[0] for r in self.rows)
        bottom = min(r[1] for r in self.rows)
        right = max(r[2] for r in self.rows)
        top = max(r[1] for r in self.rows) + 0.27
        return left, bottom, right, top


def box_of(component, sizes):
    master, (x, y, orient) = component
    width, height = sizes[master]
    if orient in ("R90", "R270", "MY90", "MX90"):
        width, height = height, width
    return x, y, x + width, y + height


def chain_index(name):
    match = re.search(r"(\d+)", name)
    return int(match.group(1)) if match else None


def check_settings(settings, report):
    report.check(float(settings.get("CORE_UTILIZATION", 0)) == 54, "utilization target is 54%")
    report.check(abs(float(settings.get("CORE_ASPECT_RATIO", 0)) - 1 / 1.6) < 1e-6,
                 "outline aspect is 1.6:1 (width to height)")
    layers = [f"M{n}" for n in range(1, 8)]
    report.check(settings.get("MAX_ROUTING_LAYER") == "M7" and settings.get("MIN_ROUTING_LAYER") in layers,
                 "signal routing layers lie within M1 to M7")
    report.check(int(settings.get("SCAN_CORE_CHAINS", 0)) == 12, "twelve core scan chains")


def check_utilization(floorplan, sizes, settings, report, frozen=None):
    left, bottom, right, top = floorplan.core()
    area = 0.0
    for master, _ in floorplan.components.values():
        width, height = sizes[master]
        area += width * height
    core_area = (right - left) * (top - bottom)
    utilization = 100.0 * area / core_area
    target = float(settings.get("CORE_UTILIZATION", 54))
    if frozen:
        # A later netlist in the frozen outline: the outline binds, and the
        # utilization follows from the netlist
        report.check(abs(right - left - frozen[0]) < 0.001 and abs(top - bottom - frozen[1]) < 0.001,
                     f"core {right - left:.3f} x {top - bottom:.3f} um is the frozen outline "
                     f"{frozen[0]:g} x {frozen[1]:g} um (utilization at the floorplan {utilization:.2f}%)")
    else:
        report.check(abs(utilization - target) <= 1.0,
                     f"utilization at the floorplan {utilization:.2f}% within 1 point of {target:g}%")
    aspect = (right - left) / (top - bottom)
    report.check(abs(aspect - 1.6) <= 0.02, f"core {right - left:.2f} x {top - bottom:.2f} um, aspect {aspect:.3f}")
    registers = [m for m, _ in floorplan.components.values() if re.match(r"(DFF|SDF)", m)]
    report.check(registers and all(m.startswith("SDFH") for m in registers),
                 f"all {len(registers)} registers are scan flops at the floorplan")


def check_macros(placed, sizes, settings, report):
    left, bottom, right, top = placed.core()
    width = right - left
    height = top - bottom
    macros = defaultdict(dict)
    for name, component in placed.components.items():
        if component[0] in MACROS and component[1]:
            macros[component[0]][chain_index(name)] = (name, box_of(component, sizes), component[1][2])
    for master in MACROS:
        report.check(sorted(macros[master]) == [0, 1, 2, 3], f"{master}: one instance per chain 0 to 3")
    if any(sorted(macros[m]) != [0, 1, 2, 3] for m in MACROS):
        return

    stripe = height / 4.0
    for lane, (name, box, orient) in sorted(macros["fakeregfile_32x46"].items()):
        stripe_top = top - lane * stripe
        report.check(orient == "MY" and abs(box[0] - left) < FLUSH,
                     f"elastic buffer {lane} is MY (pins east) and flush with the west edge")
        report.check(box[1] >= stripe_top - stripe - FLUSH and box[3] <= stripe_top + FLUSH,
                     f"elastic buffer {lane} lies in its lane's stripe")

    windows = macros["fakeregfile_128x64"]
    report.check(all(w[2] == "R0" for w in windows.values()), "window memories are R0 (pins west)")
    report.check(abs(windows[0][1][0] - windows[2][1][0]) < 0.01 and abs(windows[1][1][0] - windows[3][1][0]) < 0.01
                 and windows[0][1][0] < windows[1][1][0],
                 "window memories stand in two columns, chains 0 and 2 west of 1 and 3")
    for chain, (name, box, orient) in windows.items():
        centre = (box[1] + box[3]) / 2.0
        stripe_top = top - chain * stripe
        report.check(stripe_top - stripe - FLUSH <= centre <= stripe_top + FLUSH,
                     f"window memory {chain} is centred in its chain's stripe")

    banks = macros["fakeram_256x64"]
    for chain, (name, box, orient) in banks.items():
        north = chain < 2
        flush = abs(box[3] - top) < FLUSH if north else abs(box[1] - bottom) < FLUSH
        report.check(orient == BANK_ORIENT[chain] and flush,
                     f"channel bank {chain} is {BANK_ORIENT[chain]} and flush with the {'north' if north else 'south'} edge")
    channel = banks[1][1][0] - banks[0][1][2]
    report.check(abs(channel - float(settings["BANK_CHANNEL"])) < 0.5 and abs(banks[3][1][0] - banks[1][1][0]) < 0.01
                 and abs(banks[2][1][0] - banks[0][1][0]) < 0.01,
                 f"bank columns face a vertical channel of {channel:.2f} um")
    gap = banks[0][1][1] - banks[2][1][3]
    report.check(gap > 0, f"horizontal gap between the bank pairs is {gap:.2f} um")
    bank_band = (left + float(settings["BANK_REGION_START"]) * width, left + float(settings["HOST_REGION_START"]) * width)
    report.check(banks[0][1][0] >= bank_band[0] - 5 and banks[1][1][2] <= bank_band[1] + 5,
                 "channel banks lie in the bank band")


def check_keepouts(placed, sizes, settings, report):
    left, bottom, right, top = placed.core()
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    keepouts = []
    cells = []
    for name, component in placed.components.items():
        master, location = component
        if location is None:
            continue
        box = box_of(component, sizes)
        if master in MACROS:
            keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
        else:
            cells.append((name, master, box))
    intruders = []
    outside = []
    for name, master, box in cells:
        if box[0] < left - 1e-3 or box[1] < bottom - 1e-3 or box[2] > right + 1e-3 or box[3] > top + 1e-3:
            outside.append(name)
        for macro, keepout in keepouts:
            if box[0] < keepout[2] - 1e-3 and keepout[0] < box[2] - 1e-3 and box[1] < keepout[3] - 1e-3 and keepout[1] < box[3] - 1e-3:
                intruders.append(f"{name} in the halo of {macro}")
    report.check(not outside, f"every cell lies in the core ({len(outside)} outside)")
    report.check(not intruders, f"no cell in a macro halo ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # Lane regions
    report.check(sorted(placed.regions) == ["lane0", "lane1", "lane2", "lane3"], "four lane regions")
    stray = []
    for lane in range(4):
        region = placed.regions.get(f"lane{lane}")
        members, _ = placed.groups.get(f"lane{lane}", (set(), None))
        if region is None:
            continue
        for name, component in placed.components.items():
            if re.match(rf"u_lane\[?{lane}\]?[._]", name) and name not in members and component[0] not in MACROS:
                stray.append(f"{name} not in region lane{lane}")
        for name in members:
            component = placed.components.get(name)
            if component and component[1]:
                box = box_of(component, sizes)
                if box[0] < region[0] - 1e-3 or box[1] < region[1] - 1e-3 or box[2] > region[2] + 1e-3 or box[3] > region[3] + 1e-3:
                    stray.append(f"{name} outside region lane{lane}")
    report.check(not stray, f"lane cells stay in their regions ({len(stray)} stray{': ' + stray[0] if stray else ''})")

    # Taps: every cell within reach of a tap in its own row
    taps = defaultdict(list)
    for name, master, box in cells:
        if master.startswith("TAPCELL"):
            taps[round(box[1], 3)].append((box[0] + box[2]) / 2.0)
    far = []
    for name, master, box in cells:
        if master.startswith("TAPCELL"):
            continue
        centre = (box[0] + box[2]) / 2.0
        row_taps = taps.get(round(box[1], 3), [])
        if not row_taps or min(abs(centre - t) for t in row_taps) > TAP_REACH:
            far.append(name)
    report.check(not far, f"every cell within {TAP_REACH:g} um of a tap in its row ({len(far)} beyond)")


def check_pins(placed, report):
    left, bottom, right, top = placed.core()
    die_left, die_bottom, die_right, die_top = placed.die
    middle_y = (bottom + top) / 2.0
    middle_x = (left + right) / 2.0

    def side(name):
        location = placed.pins[name][2]
        if location is None:
            return None
        x, y = location
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        return min(distances, key=distances.get)

    wrong = []
    for name in placed.pins:
        if name in ("VDD", "VSS"):
            continue
        bit = re.search(r"\[(\d+)\]$", name)
        if re.match(r"lane|lane_clk|lane_rst_n", name) or (name.startswith("scan_") and bit and int(bit.group(1)) < 4):
            expected = "west"
        elif re.match(r"cmd_|res_", name):
            expected = "east"
        else:
            expected = "south"
        if side(name) != expected:
            wrong.append(f"{name} on the {side(name)} edge")
        elif name.startswith("cmd_") and placed.pins[name][2][1] < middle_y:
            wrong.append(f"{name} in the south half")
        elif name.startswith("res_") and placed.pins[name][2][1] > middle_y:
            wrong.append(f"{name} in the north half")
    report.check(not wrong, f"pin sides ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")

    centre = [abs(placed.pins[p][2][0] - middle_x) for p in ("core_clk", "core_rst_n")]
    report.check(max(centre) < 0.05 * (right - left), "core_clk and core_rst_n at the centre of the south edge")

    previous_bottom = None
    order_ok = True
    for lane in range(4):
        names = [f"lane_clk{lane}", f"lane{lane}_valid", f"lane{lane}_marker"] + \
                [f"lane{lane}_data[{b}]" for b in range(24)] + [f"lane_rst_n{lane}", f"scan_in[{lane}]", f"scan_out[{lane}]"]
        ys = [placed.pins[n][2][1] for n in names]
        if ys[0] < max(ys[1:]) or ys[-3] > min(ys[:-3]) or max(ys[-2:]) > min(ys[:-2]):
            order_ok = False
        if previous_bottom is not None and max(ys) > previous_bottom:
            order_ok = False
        previous_bottom = min(ys)
    report.check(order_ok, "lane pins north to south: clock, data, reset, scan, lane 0 first")

    supply = [placed.pins[n][1] for n in ("VDD", "VSS") if n in placed.pins]
    report.check(supply and all(layer == "M9" for layer in supply), "supply pins are M9 straps")


def check_power(placed, report):
    wires = defaultdict(float)
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)(?! \w)",
                             placed.special):
        layer, _, shape, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        length = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / placed.dbu
        if shape != "DRCFILL":
            wires[layer] = max(wires[layer], length)
    middle = [layer for layer in wires if layer in ("M3", "M4", "M5", "M6", "M7")]
    report.check(not middle, f"no supply wires on M3 to M7, only via stacks ({', '.join(middle) or 'none'})")
    report.check(wires.get("M8", 0) > 0 and wires.get("M9", 0) > 0 and set(wires) <= {"M1", "M2", "M8", "M9"},
                 f"supply straps on M8 and M9, rails on M1 and M2 (wires on {', '.join(sorted(wires))})")


def check_signal_layers(placed, settings, report):
    top = int(settings["MAX_ROUTING_LAYER"][1:])
    high = [name for name, (_, layers) in placed.nets.items()
            if any(int(layer[1:]) > top for layer in layers if re.match(r"M\d$", layer))]
    report.check(not high, f"no signal wire above {settings['MAX_ROUTING_LAYER']} ({len(high)} nets)")


def check_chains(placed, directions, settings, report):
    masters = {name: comp[0] for name, comp in placed.components.items()}
    driver = {}
    loads = defaultdict(list)
    net_of = {}
    for net, (pins, _) in placed.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if placed.pins.get(pin, (None,))[0] is not None and pin.startswith(("scan_out",)):
                    loads[net].append((inst, pin))
                else:
                    driver[net] = (inst, pin)
                continue
            direction = directions.get(masters.get(inst, ""), {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def through(master):
        return re.match(r"(BUF|HB|INV)", master)

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(200):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = masters[source]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif through(master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def traces_to(net, port):
        for _ in range(200):
            if net is None or net not in driver:
                return False
            source, pin = driver[net]
            if source == "PIN":
                return pin == port
            if not through(masters[source]):
                return False
            net = net_of.get((source, "A"))
        return False

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    sync_pattern = settings.get("SCAN_SYNC_FIRST_STAGE", "stage1_q")
    seen = set()
    chains = 0
    faults = []
    lengths = []
    def reachable(net):
        """Scan inputs and scan outputs that a net reaches through buffers."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append((inst, pin))
                elif pin == "SI" and inst in scan_flops:
                    found.append((inst, pin))
                elif through(masters[inst]) and pin == "A":
                    pending.append(net_of.get((inst, "Y")))
        return found

    for index in range(16):
        net = placed.pins.get(f"scan_in[{index}]", (None,))[0]
        flops = []
        ended = False
        while net is not None and len(flops) <= len(scan_flops):
            targets = reachable(net)
            if (("PIN", f"scan_out[{index}]")) in targets:
                ended = True
                break
            following = [inst for inst, pin in targets if inst != "PIN"]
            if len(following) != 1:
                faults.append(f"chain {index} forks or stops after {len(flops)} flops")
                break
            flops.append(following[0])
            net = net_of.get((following[0], "QN"))
        if not ended:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
            continue
        chains += 1
        lengths.append(len(flops))
        domains = {clock_root(f) for f in flops}
        expected = f"lane_clk{index}" if index < 4 else "core_clk"
        if domains != {expected}:
            faults.append(f"chain {index} runs on {sorted(str(d) for d in domains)}, not {expected}")
        if flops and sync_pattern in flops[-1]:
            faults.append(f"chain {index} ends on synchronizer first stage {flops[-1]}")
        repeated = seen & set(flops)
        if repeated:
            faults.append(f"chain {index} repeats {sorted(repeated)[0]}")
        seen |= set(flops)
    report.check(chains == 16, f"16 scan chains traced from scan_in to scan_out ({chains} found)")
    report.check(not faults, f"chains stay in one domain and end clear of synchronizers ({'; '.join(faults[:3]) or 'ok'})")
    report.check(seen == scan_flops, f"every scan flop is on a chain ({len(scan_flops - seen)} left out)")
    if lengths:
        print(f"      chain lengths: lanes {lengths[:4]}, core {min(lengths[4:], default=0)} to {max(lengths[4:], default=0)}")

    scan_enable = placed.pins.get("scan_en", (None,))[0]
    off_enable = [f"{inst}/SE" for inst in scan_flops | {n for n, m in masters.items() if m.startswith("ICG")}
                  if not traces_to(net_of.get((inst, "SE")), "scan_en")]
    report.check(scan_enable and not off_enable,
                 f"every scan flop and clock gate takes SE from scan_en ({len(off_enable)} do not)")
    fanout = 0
    pending = [scan_enable]
    while pending:
        net = pending.pop()
        fanout = max(fanout, len(loads.get(net, [])))
        for inst, pin in loads.get(net, []):
            if inst != "PIN" and through(masters[inst]):
                pending.append(net_of.get((inst, "Y")))
    report.check(0 < fanout <= 64, f"scan_en has a buffer tree (largest net {fanout} loads)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--floorplan", default="build/pnr/4_scan.def", help="DEF at the floorplan, with scan flops")
    parser.add_argument("--placed", default="build/pnr/8_place.def", help="DEF after placement")
    parser.add_argument("--frozen-outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="core of a later release in the outline fixed at RTL freeze (um), held in place "
                             "of the utilization target")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.config)
    sizes, directions = read_lefs()
    for path in (args.floorplan, args.placed):
        if not os.path.exists(path):
            print(f"FAIL: {path} not found")
            return 1
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)

    check_settings(settings, report)
    check_utilization(floorplan, sizes, settings, report, args.frozen_outline)
    check_macros(placed, sizes, settings, report)
    check_keepouts(placed, sizes, settings, report)
    check_pins(placed, report)
    check_power(placed, report)
    check_signal_layers(placed, settings, report)
    check_chains(placed, directions, settings, report)

    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
