#!/usr/bin/env python3
"""How early the 1.2 read clear can reach the counters from the 1.1 layout.

    eco2_bound.py pins --patch PATCH.txt --layout LAYOUT.v --lef A.lef.. --out PINS.txt
    eco2_bound.py report --patch PATCH.txt --layout LAYOUT.v --def LAYOUT.def --spares SPARES.txt
                  --liberty A.lib.. --lef A.lef.. --timing NET_TIMING.txt --pins PIN_TIMING.txt

The first form lists the input pins of the cells whose clear input the patch
moved, for a timing session. The second reads their required times and finds,
by bit-parallel simulation of the layout netlist, every net that carries one
literal of the read clear or a product of several, with its arrival. From the
earliest set of nets that covers every literal it gives the earliest arrival
of the clear that a tree of two-input spare gates could reach, with no wire,
and the spare groups near the command buffer. Wire, load and the polarity of
each literal are left out, so the figure is a bound and not a design.
"""

import argparse
import math
import random
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco2_patch import GATE_DELAY_PS, SEQUENTIAL, Model, read_functions, read_places, read_spares  # noqa: E402
from eco_patch import Netlist, read_lef_directions  # noqa: E402

VECTORS = 1 << 13

# The read clear of ERRORS in the host, from the RTL: a completing read
# header for address 0x05, with a free reply register, parsed from the head
# of the two-entry command buffer. An entry holds data[31:0], last, first.
HOST = "u_host."
ENTRY_BITS = 34
HEAD_FIELDS = {"first": (33, 1), "last": (32, 1), "op3": (31, 0), "op2": (30, 0), "op1": (29, 1), "op0": (28, 0)}
HEAD_FIELDS.update({f"a{bit}": (bit, value) for bit, value in enumerate((1, 0, 1, 0, 0, 0, 0, 0))})
STATE = {"parse_state[0]$_DFFE_PP_": 1, "parse_state[1]$_DFFE_PP_": 0, "reply_valid$_DFFE_PP_": 0}
COMMAND_RD = "command_rd$_DFF_P_"
COUNT = ("command_count[0]$_DFF_P_", "command_count[1]$_DFF_P_")


def fail(message):
    sys.exit(f"eco2_bound: {message}")


def entry_register(entry, bit):
    return f"{HOST}command_buffer[{entry * ENTRY_BITS + bit}]$_DFFE_PP_"


def moved_cells(patch):
    cells = []
    inside = False
    for line in open(patch):
        if line.startswith("load pins moved"):
            inside = True
            continue
        match = re.match(r"\s+(\S+)/(\S+) -> (\S+)$", line)
        if inside and match:
            cells.append(match.group(1))
        elif inside and line.strip():
            break
    if not cells:
        fail(f"{patch} lists no moved load pins")
    return cells


def input_pins(netlist, directions, cells):
    pins = []
    for cell in cells:
        master, connections = netlist.cells[cell]
        pins += [f"{cell}/{pin}" for pin in sorted(connections) if directions[master].get(pin) == "INPUT"]
    return pins


def read_net_timing(path):
    timing = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4:
            fail(f"unparsed line in {path}: {line.strip()}")
        timing[words[0]] = (max(float(words[1]), float(words[2])), float(words[3]))
    if not timing:
        fail(f"{path} is empty")
    return timing


def read_pin_timing(path):
    rows = []
    for line in open(path):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5:
            fail(f"unparsed line in {path}: {line.strip()}")
        rows.append((words[0], words[1], float(words[2]), float(words[3]), float(words[4])))
    if not rows:
        fail(f"{path} is empty")
    return rows


class Stimulus:
    """Register states that meet each literal of the clear 31 times in 32,
    so that products of the literals are seen true"""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.mask = (1 << VECTORS) - 1
        self.cache = {}
        self.pattern = {}
        for entry in (0, 1):
            for bit, value in HEAD_FIELDS.values():
                self.pattern[entry_register(entry, bit)] = value
        for name, value in STATE.items():
            self.pattern[HOST + name] = value

    def __call__(self, key):
        if key not in self.cache:
            if key[0] == "port" and key[1] == "scan_en":
                value = 0
            elif key[0] == "reg" and key[1] in self.pattern:
                flips = self.mask
                for _ in range(5):
                    flips &= self.random.getrandbits(VECTORS)
                value = (self.mask if self.pattern[key[1]] else 0) ^ flips
            else:
                value = self.random.getrandbits(VECTORS)
            self.cache[key] = value
        return self.cache[key]


def clear_terms(netlist, directions, liberty, def_file, timing_path, seed):
    """The read clear's literals and every net near the command buffer that
    carries one of them or a product of several, with its arrival"""
    # Literals of the clear, as functions of the register states
    functions = read_functions(liberty)
    model = Model(netlist, directions, functions, "layout")
    stimulus = Stimulus(seed)
    mask = stimulus.mask

    def register(name):
        return stimulus(("reg", name))

    select = register(HOST + COMMAND_RD)
    literals = {}
    for field, (bit, value) in HEAD_FIELDS.items():
        head = (select & register(entry_register(1, bit))) | (~select & mask & register(entry_register(0, bit)))
        literals[field] = head if value else ~head & mask
    literals["head_valid"] = register(HOST + COUNT[0]) | register(HOST + COUNT[1])
    for name, value in STATE.items():
        state = register(HOST + name)
        literals[name.split("$")[0]] = state if value else ~state & mask
    clear = mask
    for value in literals.values():
        clear &= value
    if not clear:
        fail("the stimulus never meets the read clear")

    # Every net of the host's corner of the die, in both polarities
    places = read_places(def_file)
    xs = [places[name][0] for name in places if name.startswith(HOST + "command_buffer")]
    ys = [places[name][1] for name in places if name.startswith(HOST + "command_buffer")]
    if not xs:
        fail("no command buffer register placed")
    centre = (sum(xs) / len(xs), sum(ys) / len(ys))
    nets = [net for net, (cell, _) in netlist.driver.items()
            if cell in places and not SEQUENTIAL.match(netlist.cells[cell][0])
            and math.dist(places[cell], centre) <= 40.0]
    values = model.evaluate(nets, stimulus, mask)
    timing = read_net_timing(timing_path)

    terms = []
    for net, value in values.items():
        if net not in timing:
            continue
        for polarity, function in (("", value), ("!", ~value & mask)):
            if function in (0, mask):
                continue
            implied = [name for name, literal in literals.items() if not function & ~literal & mask]
            if not implied:
                continue
            product = mask
            for name in implied:
                product &= literals[name]
            if product == function:
                terms.append((timing[net][0], polarity + net, frozenset(implied)))
    terms.sort(key=lambda term: (term[0], -len(term[2]), term[1]))
    return literals, terms, values, stimulus, model, centre


def fastest_cover(terms, literals):
    """Covers of every literal by existing nets, one for each arrival
    threshold, each joined by a tree of two-input gates that always joins
    the two earliest signals (the fastest such tree), with a tap gate where
    the clear enters"""
    gate = GATE_DELAY_PS["NAND2"]
    best = None
    for threshold in sorted({term[0] for term in terms}):
        usable = [term for term in terms if term[0] <= threshold]
        left = set(literals)
        chosen = []
        while left:
            term = max(usable, key=lambda term: (len(term[2] & left), -term[0]))
            if not term[2] & left:
                break
            chosen.append(term)
            left -= term[2]
        if left:
            continue
        arrivals = sorted(term[0] for term in chosen)
        while len(arrivals) > 1:
            first, second = arrivals.pop(0), arrivals.pop(0)
            arrivals.append(max(first, second) + gate)
            arrivals.sort()
        reach = arrivals[0] + gate
        if best is None or reach < best[0]:
            best = (reach, chosen)
    if best is None:
        fail("the layout's nets do not cover the literals of the read clear")
    return best


def polar_tree(cover, seed, rounds_count=4000):
    """The cover's nets joined in their polarities. A NAND2 joins two true
    signals into an inverted one and a NOR2 two inverted ones into a true
    one, an inverter turns one round, and an OAI21 tap takes the last two
    inverted signals with the count bit's true polarity from a spare inverter
    on its QN, so the tap also makes the last AND. Random greedy joins, the
    earliest result kept. Returns the arrival at the tap's output, the gate
    count and the two signals, each (arrival, inverted, node) with node a
    net name or (function, inputs)."""
    gate = GATE_DELAY_PS["NAND2"]
    inverter = GATE_DELAY_PS["INV"]
    rounds = random.Random(seed)
    best = None
    for _ in range(rounds_count):
        signals = [(arrival, net.startswith("!"), net.lstrip("!")) for arrival, net, _ in cover]
        gates = 0
        while True:
            true = sorted((signal for signal in signals if not signal[1]), key=lambda signal: signal[0])
            inverted = sorted((signal for signal in signals if signal[1]), key=lambda signal: signal[0])
            if len(signals) == 2 and len(inverted) == 2:
                reach = max(signal[0] for signal in inverted) + gate
                break
            options = []
            if len(true) >= 2 and len(signals) > 2:
                options.append((true[:2], (max(true[0][0], true[1][0]) + gate, True, ("NAND2", true[:2]))))
            if len(inverted) >= 2 and len(signals) > 2:
                options.append((inverted[:2], (max(inverted[0][0], inverted[1][0]) + gate, False,
                                               ("NOR2", inverted[:2]))))
            if len(signals) == 2 or rounds.random() < 0.2:
                first = min(true if len(signals) == 2 else signals, key=lambda signal: signal[0])
                options.append(([first], (first[0] + inverter, not first[1], ("INV", [first]))))
            used, result = min(options, key=lambda option: option[1][0] + rounds.random() * 15.0)
            for signal in used:
                signals.remove(signal)
            signals.append(result)
            gates += 1
        if best is None or (reach, gates) < best[:2]:
            best = (reach, gates, signals)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("pins", "report"))
    parser.add_argument("--patch", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--spares")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--timing")
    parser.add_argument("--pins")
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    netlist = Netlist(arguments.layout, directions)
    cells = moved_cells(arguments.patch)
    if arguments.mode == "pins":
        if not arguments.out:
            fail("pins needs --out")
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(input_pins(netlist, directions, cells)) + "\n")
        return
    for name in ("def_file", "spares", "liberty", "timing", "pins"):
        if not getattr(arguments, name):
            fail(f"report needs --{name.replace('_file', '')}")

    report = []

    # Required times where the clear enters
    rows = read_pin_timing(arguments.pins)
    report.append("required times at the cells whose clear input the patch moved (1.1 layout, func, SS):")
    report.append("  pin net arrival_ps slack_ps required_ps")
    for pin, net, arrival, slack, required in rows:
        report.append(f"  {pin} {net} {arrival:.1f} {slack:.1f} {required:.1f}")
    by_cell = {}
    for pin, net, arrival, slack, required in rows:
        by_cell.setdefault(pin.split("/")[0], []).append(required)
    # A tap gate may drive any input of such a cell, so each cell's latest
    # required time counts, and the earliest of those binds
    earliest_required = min(max(required) for required in by_cell.values())

    literals, terms, values, stimulus, model, centre = clear_terms(netlist, directions, arguments.liberty, arguments.def_file,
                                                          arguments.timing, arguments.seed)
    whole = [term for term in terms if len(term[2]) == len(literals)]

    report.append("")
    report.append(f"literals of the read clear: {len(literals)} ({' '.join(literals)})")
    report.append(f"nets within 40 um of the command buffer: {len(values)}")
    report.append("earliest net for each literal alone:")
    for name in literals:
        single = [term for term in terms if term[2] == {name}]
        report.append(f"  {name}: " + (f"{single[0][1]} {single[0][0]:.1f} ps" if single else "none"))
    report.append("earliest nets that carry a product of two or more literals:")
    seen = set()
    for arrival, net, implied in terms:
        if len(implied) < 2 or implied in seen:
            continue
        seen.add(implied)
        report.append(f"  {arrival:.1f} ps {net} ({len(implied)}: {' '.join(sorted(implied))})")
    report.append("nets that carry the whole read clear: " +
                  (", ".join(f"{net} {arrival:.1f} ps" for arrival, net, _ in whole) if whole else "none"))

    gate = GATE_DELAY_PS["NAND2"]
    best = fastest_cover(terms, literals)
    earliest, cover = best
    report.append("")
    report.append(f"fastest cover: {len(cover)} nets, the latest at {max(term[0] for term in cover):.1f} ps: " +
                  ", ".join(f"{net} ({' '.join(sorted(implied))})" for _, net, implied in cover))
    report.append(f"a tree of {len(cover) - 1} two-input spare gates and a tap gate, {gate:.0f} ps each and no wire, "
                  f"brings the clear to the counters at {earliest:.1f} ps at the earliest")
    report.append(f"earliest required time where the clear can enter: {earliest_required:.1f} ps")

    reach, gates, _ = polar_tree(cover, arguments.seed)
    polar = (reach, gates)
    inverter = GATE_DELAY_PS["INV"]
    report.append(f"with polarities, NAND2 and NOR2 at {gate:.0f} ps, inverters at {inverter:.0f} ps and an OAI21 tap "
                  f"that makes the last AND: {polar[1]} gates and the tap, the clear at the counters at "
                  f"{polar[0]:.1f} ps, no wire")

    # Spare groups by distance from the command buffer
    spares = read_spares(arguments.spares)
    groups = {}
    for spare in spares:
        if spare["kind"].startswith("TIE"):
            continue
        groups.setdefault(spare["group"], []).append(spare)
    report.append("")
    report.append(f"spare groups by distance from the command buffer ({centre[0]:.1f}, {centre[1]:.1f} um):")
    for group, members in sorted(groups.items(), key=lambda item: math.dist((item[1][0]["x"], item[1][0]["y"]),
                                                                              centre))[:6]:
        distance = math.dist((members[0]["x"], members[0]["y"]), centre)
        report.append(f"  {group} {distance:.1f} um, {len(members)} gates")

    report.append("")
    report.append(f"eco2_bound: the fastest spare tree leaves {earliest_required - polar[0]:+.1f} ps at the earliest "
                  "required time, before wire and load")
    print("\n".join(report))


if __name__ == "__main__":
    main()
