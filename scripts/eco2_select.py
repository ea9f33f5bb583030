#!/usr/bin/env python3
"""A 1.2 patch that takes the clear of ERRORS near the counters' end points.

    eco2_select.py pins  --layout LAYOUT.v --lef A.lef.. --out PINS.txt
    eco2_select.py patch --layout LAYOUT.v --new NEW.v --def LAYOUT.def --spares SPARES.txt
                   --liberty A.lib.. --lef A.lef.. --timing NET_TIMING.txt --pins PIN_TIMING.txt
                   --patch PATCH.tcl --patch-report PATCH.txt --compare DIR.. --tcl OUT.tcl --report OUT.txt

The default patch (scripts/eco2_patch.py) ORs the read clear into the write
clear, which zeroes the count inputs of the ripple adder of dropped_count, so
the clear has to cross the whole carry chain. This script makes the release
patch, in which the clear (write or read) enters near the end points:

* the read clear comes from the fewest nets of 1.1 that carry all of its
  literals (scripts/eco2_bound.py): a tree of spare gates joins the early
  ones, an OAI21 joins them with the late one and the inverted write clear
  into the clear of either kind, and a NOR2 of the same two signals gives
  the read clear alone, from which a second NOR2 with the write clear gives
  the inverted clear without waiting for the clear;
* dropped_count, carry select at bit K (--select-bit): the count inputs of
  bits 0 to K-1 no longer take any clear (their masks go to a tie net), so
  the adder's low carry is the sum without a clear. Under a clear the carry
  into bit K is the carry of the dropped list and the replace bit alone,
  r & e0 & .. & e(K-1), from a ripple chain of spare gates, and a
  multiplexer on the clear picks it. The mask of bit K takes the clear, the
  higher masks a copy of it. The sums of bits 0 to K-1 under a clear,
  e(j) ^ r & e0 & .. & e(j-1), come from spare XORs that take the chain's
  products through isolating gates, and a multiplexer per bit puts them on
  the final gate's sum input;
* bad_count and failed_count: the loads of 1.1's inverted write clear take
  the inverted clear; where such a load is an AND2 whose pins had little
  slack in 1.1, those pins take a NOR2 of the AND2's other input's
  complement (a strong net near) and the clear;
* the other fixes of the default patch (the ID bit) are kept.

Spares, by groups (see the assignment below): the clear's gates go to the
group nearest the adder; the chain, the copies of weak drivers that it reads
and its isolating gates to the group nearest their inputs; the multiplexers
of the three low bits with the weakest sum outputs share the nearest group
that holds them (AO22, three NAND2 and three NOR2 forms), the fourth takes
its own AO22 and XOR in the next group; the XORs of the shared multiplexers
take the groups nearest those; the kept fixes the nearest group with room.
Within a group, real functions come before stand-in forms. No spare moves.
The patched netlist is simulated against the 1.2 synthesis at every
register; the proof is sign-off's equivalence check.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(__file__))
from eco2_bound import Stimulus as BiasedStimulus, clear_terms, polar_tree  # noqa: E402
from eco2_patch import (GATE_DELAY_PS, SEQUENTIAL, Model, Stimulus as WitnessStimulus, read_functions,  # noqa: E402
                        read_places, read_spares, read_witnesses)
from eco2_tree import read_default_patch  # noqa: E402
from eco_patch import Netlist, read_lef_directions  # noqa: E402

HOST = "u_host."
COUNTERS = ("dropped_count", "bad_count", "failed_count")
DROPS = "u_ranking.drops_q"
LIST_VALID = "u_ranking.list_valid"
SELECT_BIT = 4
FAR_GROUPS = 7

# Spare functions that make each gate, with the pins that its inputs take in
# order; a tuple of pins takes one input on all of them, and pins left out
# stay on the group's tie net (low)
FORMS = {
    "INV": [("INV", ("A",)), ("NOR2", (("A", "B"),)), ("NAND2", (("A", "B"),)), ("AOI21", (("A1", "A2", "B"),)),
            ("OAI21", (("A1", "B"),))],
    "BUF": [("BUF", ("A",)), ("AO22", (("A1", "A2"),))],
    "NAND2": [("NAND2", ("A", "B")), ("AOI21", ("A1", "A2")), ("OAI21", ("A1", "B"))],
    "NOR2": [("NOR2", ("A", "B")), ("AOI21", (("A1", "A2"), "B"))],
    "OAI21": [("OAI21", ("A1", "A2", "B"))],
    "AOI21": [("AOI21", ("A1", "A2", "B"))],
    "MUX": [("AO22", ("A1", "A2", "B1", "B2"))],
}
DELAY = {"INV": GATE_DELAY_PS["INV"], "BUF": 30.0, "MUX": GATE_DELAY_PS["AO22"]}


def fail(message):
    sys.exit(f"eco2_select: {message}")


def register_names(netlist, prefix):
    names = sorted(name for name in netlist.cells if name.startswith(prefix))
    if not names:
        fail(f"no register {prefix}*")
    return names


def counter_register(netlist, counter, bit):
    names = register_names(netlist, f"{HOST}{counter}[{bit}]$")
    if len(names) != 1:
        fail(f"{len(names)} registers for {counter}[{bit}]")
    return names[0]


def inputs_of(netlist, directions, cell):
    master, pins = netlist.cells[cell]
    return {pin: net for pin, net in pins.items() if directions[master].get(pin) == "INPUT"}


def driver_cell(netlist, net):
    source = netlist.driver.get(net)
    return source[0] if source else None


def kind_of(netlist, cell):
    return netlist.cells[cell][0].split("_")[0]


def cone_pins(netlist, directions, depth):
    """Input pins of the cells within depth levels of the counters' D pins"""
    pins = []
    seen = set()
    for counter in COUNTERS:
        for bit in range(8):
            register = counter_register(netlist, counter, bit)
            front = [netlist.cells[register][1]["D"]]
            for _ in range(depth):
                following = []
                for net in front:
                    cell = driver_cell(netlist, net)
                    if cell is None or cell in seen or SEQUENTIAL.match(netlist.cells[cell][0]):
                        continue
                    seen.add(cell)
                    for pin, pin_net in sorted(inputs_of(netlist, directions, cell).items()):
                        pins.append(f"{cell}/{pin}")
                        following.append(pin_net)
                front = following
    return pins


class Uniform:
    """Uniform random register states in functional mode"""

    def __init__(self, seed, width=1 << 12):
        import random
        self.random = random.Random(seed)
        self.mask = (1 << width) - 1
        self.width = width
        self.cache = {}

    def __call__(self, key):
        if key not in self.cache:
            if key[0] == "port" and key[1] == "scan_en":
                self.cache[key] = 0
            else:
                self.cache[key] = self.random.getrandbits(self.width)
        return self.cache[key]


class Builder:
    """New gates: (function, input nets, output net), with signals as
    (net, polarity), polarity +1 when the net carries the value and -1 when
    it carries its complement"""

    def __init__(self, prefix):
        self.prefix = prefix
        self.gates = []
        self.count = 0
        self.memo = {}

    def fresh(self):
        self.count += 1
        return f"{self.prefix}n{self.count}"

    def gate(self, function, nets, tag=""):
        key = (function, tuple(nets), tag)
        if key not in self.memo:
            out = self.fresh()
            self.gates.append((function, list(nets), out))
            self.memo[key] = out
        return self.memo[key]

    def invert(self, signal, tag=""):
        net, polarity = signal
        return (self.gate("INV", [net], tag), -polarity)

    def and2(self, first, second, tag=""):
        if first[1] != second[1]:
            first = self.invert(first, tag)
        if first[1] > 0:
            return (self.gate("NAND2", [first[0], second[0]], tag), -1)
        return (self.gate("NOR2", [first[0], second[0]], tag), 1)

    def xor(self, first, second, polarity):
        """first ^ second, on a net of the given polarity"""
        flips = (first[1] < 0) ^ (second[1] < 0) ^ (polarity < 0)
        a, b = first[0], second[0]
        if not flips:
            inner = self.gate("NOR2", [a, b])
            return (self.gate("AOI21", [a, b, inner]), polarity)
        inner = self.gate("NAND2", [a, b])
        return (self.gate("OAI21", [a, b, inner]), polarity)

    def polarized(self, signal, polarity):
        return signal if signal[1] == polarity else self.invert(signal)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("pins", "patch"))
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out")
    for name in ("new", "def", "spares", "timing", "pins", "patch", "patch-report", "tcl", "report"):
        parser.add_argument(f"--{name}")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--compare", nargs="+")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--select-bit", type=int, default=SELECT_BIT)
    parser.add_argument("--far-groups", type=int, default=FAR_GROUPS)
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    netlist = Netlist(arguments.layout, directions)
    if arguments.mode == "pins":
        if not arguments.out:
            fail("pins needs --out")
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(cone_pins(netlist, directions, 3)) + "\n")
        return
    for name in ("new", "def", "spares", "timing", "pins", "patch", "patch_report", "tcl", "report", "liberty",
                 "compare"):
        if not getattr(arguments, name):
            fail(f"patch needs --{name.replace('_', '-')}")
    def_file = getattr(arguments, "def")
    functions = read_functions(arguments.liberty)
    model = Model(netlist, directions, functions, "layout")
    builder = Builder(arguments.prefix)
    moves = []
    record = []

    # The write clear: the net whose loads the default patch moved to its clear
    old_gates, old_outputs, old_moves = read_default_patch(arguments.patch)
    load_count = defaultdict(int)
    for _, _, net in old_moves:
        load_count[net] += 1
    clear_net = max(load_count, key=lambda net: (load_count[net], net))
    write_clear = {netlist.cells[cell][1][pin] for cell, pin, net in old_moves if net == clear_net}
    if len(write_clear) != 1:
        fail(f"the default patch's clear loads sit on {len(write_clear)} nets")
    write_clear = write_clear.pop()
    inverters = [cell for cell, pin in netlist.loads[write_clear] if kind_of(netlist, cell).startswith("INV")]
    if len(inverters) != 1:
        fail(f"the write clear {write_clear} drives {len(inverters)} inverters")
    write_clear_n = netlist.cells[inverters[0]][1]["Y"]
    clear_loads = list(netlist.loads[write_clear])

    # Simulation: uniform states, and the values with the write clear forced
    stimulus = Uniform(arguments.seed)
    mask = stimulus.mask
    forced = {load: mask for load in clear_loads}

    def value(net, overrides=None):
        return model.evaluate([net], stimulus, mask, values={}, overrides=overrides)[net]

    def state(name):
        return stimulus(("reg", name))

    # dropped_count: final gates, the adder's full adders, masks, list bits
    drops = [register_names(netlist, f"{DROPS}[{bit}]$") for bit in range(8)]
    if any(len(names) != 1 for names in drops):
        fail("the dropped list's registers are not found one a bit")
    list_valid = register_names(netlist, f"{LIST_VALID}$")
    if len(list_valid) != 1:
        fail("the list's valid register is not found")
    valid = state(list_valid[0])
    bits = []
    for bit in range(8):
        register = counter_register(netlist, "dropped_count", bit)
        final = driver_cell(netlist, netlist.cells[register][1]["D"])
        if kind_of(netlist, final).startswith("INV"):
            final = driver_cell(netlist, inputs_of(netlist, directions, final)["A"])
        sums = [(pin, net) for pin, net in inputs_of(netlist, directions, final).items()
                if netlist.driver.get(net, (None, None))[1] == "SN"]
        if len(sums) != 1:
            fail(f"final gate {final} of dropped_count[{bit}] has {len(sums)} sum inputs")
        sum_pin, sum_net = sums[0]
        adder = driver_cell(netlist, sum_net)
        adder_inputs = inputs_of(netlist, directions, adder)
        masks = [(pin, net) for pin, net in adder_inputs.items()
                 if driver_cell(netlist, net) and write_clear in inputs_of(netlist, directions,
                                                                           driver_cell(netlist, net)).values()]
        if len(masks) != 1:
            fail(f"full adder {adder} of bit {bit} has {len(masks)} masked count inputs")
        mask_cell = driver_cell(netlist, masks[0][1])
        mask_pin = [pin for pin, net in inputs_of(netlist, directions, mask_cell).items() if net == write_clear][0]
        count = state(register)
        masked = value(masks[0][1])
        expected = count & ~value(write_clear) & mask
        polarity = 1 if masked == expected else -1 if masked == ~expected & mask else 0
        if not polarity:
            fail(f"mask {mask_cell} of bit {bit} is not the count bit without the clear")
        event = state(drops[bit][0]) & valid
        others = {pin: net for pin, net in adder_inputs.items() if pin != masks[0][0]}
        carry = None
        if bit:
            previous = bits[-1]["adder"]
            for pin, net in others.items():
                source = driver_cell(netlist, net)
                if source == previous or (kind_of(netlist, source).startswith("INV") and
                                          driver_cell(netlist, inputs_of(netlist, directions, source)["A"]) == previous):
                    carry = (pin, net)
            if carry is None:
                fail(f"full adder {adder} takes no carry from {previous}")
            del others[carry[0]]
        events = [(pin, net) for pin, net in others.items() if value(net) in (event, ~event & mask)]
        if len(events) != 1:
            fail(f"full adder {adder} of bit {bit} has {len(events)} inputs that carry the list's bit")
        event_net = events[0][1]
        event_polarity = 1 if value(event_net) == event else -1
        if event_polarity != polarity:
            fail(f"full adder {adder} of bit {bit} mixes polarities")
        entry = {"register": register, "final": final, "sum_pin": sum_pin, "sum": sum_net, "adder": adder,
                 "mask": mask_cell, "mask_pin": mask_pin, "polarity": polarity, "event": (event_net, polarity),
                 "carry": carry}
        if not bit:
            rest = [net for pin, net in others.items() if net != event_net]
            if len(rest) != 1:
                fail("bit 0 of the adder has no replace input")
            entry["replace"] = (rest[0], polarity)
        bits.append(entry)
    select = arguments.select_bit
    if not 1 <= select <= 7:
        fail("--select-bit must lie in 1 to 7")

    # The read clear: the fewest nets that carry every literal, joined by
    # a tree of spare gates into two inverted signals, and with the inverted
    # write clear by an OAI21 into the clear of either kind
    literals, terms, _, _, _, _ = clear_terms(netlist, directions, arguments.liberty, def_file, arguments.timing,
                                              arguments.seed)
    left = set(literals)
    cover = []
    while left:
        term = max(terms, key=lambda term: (len(term[2] & left), -term[0]))
        if not term[2] & left:
            fail("the layout's nets do not cover the literals of the read clear")
        cover.append(term)
        left -= term[2]
    reach, tree_gates, signals = polar_tree(cover, arguments.seed)

    built = {}

    def net_of(signal):
        _, _, node = signal
        if isinstance(node, str):
            return node
        if id(node) not in built:
            function, inputs = node
            built[id(node)] = builder.gate(function, [net_of(item) for item in inputs])
        return built[id(node)]

    upper, lower = net_of(signals[0]), net_of(signals[1])
    clear = builder.gate("OAI21", [upper, lower, write_clear_n])
    clear_tree = [out for _, _, out in builder.gates]
    # The inverted clear serves the carry multiplexer and the loads of the
    # inverted write clear; a buffer takes the clear to the multiplexers of
    # the low sums, which lie in other groups, so that their wire stays off
    # the critical nets
    # The inverted clear from the read clear alone (a NOR2 of the tree's two
    # signals) and the write clear, so that it does not wait for the clear;
    # a copy of the clear for the count masks, and a buffer for the far
    # multiplexers, keep the clear's own load small
    read_clear = builder.gate("NOR2", [upper, lower], "read")
    clear_n = builder.gate("NOR2", [write_clear, read_clear], "clear_n")
    clear_masks = builder.gate("INV", [clear_n], "masks")
    clear_far = builder.gate("BUF", [clear], "select")

    timing = {}
    for line in open(arguments.timing):
        words = line.split()
        timing[words[0]] = max(float(words[1]), float(words[2]))
    required = {}
    for line in open(arguments.pins):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5:
            fail(f"unparsed line in {arguments.pins}: {line.strip()}")
        required[words[0]] = float(words[4])

    # bad_count and failed_count: every load of the inverted write clear
    # takes the inverted clear. Where such a load's output leads to pins
    # with little slack in 1.1, those pins take a copy of that gate from a
    # spare NOR2 on the clear, so that the copy's few loads, not the gate's
    # many, set the clear's delay there
    hold_copies = []
    places = read_places(def_file)

    def strength(cell):
        """Drive of a cell from its master's size suffix: x1 is 1, xp67 0.67"""
        match = re.search(r"x(p?)(\d+)_", netlist.cells[cell][0])
        if not match:
            return 0.0
        return float("0." + match.group(2)) if match.group(1) else float(match.group(2))

    def equivalent(net, polarity, here, radius=30.0, exclude=()):
        """A net within the radius of a point, driven by a buffer or an
        inverter of size 2 or more, that carries the net's value (polarity
        +1) or its complement (-1); the nearest, or None"""
        wanted = value(net) if polarity > 0 else ~value(net) & mask
        found = []
        for cell, (master, pins) in netlist.cells.items():
            if cell not in places or not re.match(r"(BUF|INV)", master) or strength(cell) < 2:
                continue
            if math.dist(places[cell], here) > radius:
                continue
            out = pins.get("Y")
            if out and out not in exclude and value(out) == wanted:
                found.append((math.dist(places[cell], here), out))
        return min(found)[1] if found else None

    candidates = set()
    for pin in cone_pins(netlist, directions, 3):
        cell, pin_name = pin.rsplit("/", 1)
        candidates.add(netlist.cells[cell][1][pin_name])
    candidates = sorted(candidates)
    candidate_values = model.evaluate(candidates, stimulus, mask, values={})
    for cell, pin in sorted(netlist.loads[write_clear_n]):
        moves.append((cell, pin, clear_n))
        master = netlist.cells[cell][0]
        if not master.startswith("AND2"):
            continue
        output = netlist.cells[cell][1]["Y"]
        slacks = {}
        for load, load_pin in netlist.loads[output]:
            key = f"{load}/{load_pin}"
            if key in required and output in timing:
                slacks[(load, load_pin)] = required[key] - timing[output]
        if not slacks:
            continue
        worst = min(slacks.values())
        if worst > 150.0:
            continue
        other = [net for name, net in inputs_of(netlist, directions, cell).items() if name != pin][0]
        wanted = ~value(other) & mask
        complements = [net for net in candidates if candidate_values[net] == wanted]
        if not complements:
            fail(f"no net near the counters carries the complement of {other}")
        here = places[cell]

        def distance_to(net):
            pins = [driver_cell(netlist, net)] + [load for load, _ in netlist.loads[net]]
            return min(math.dist(places[item], here) for item in pins if item in places)

        complement = min(complements, key=lambda net: (distance_to(net), net))
        strong_complement = equivalent(complement, 1, here)
        if strong_complement:
            complement = strong_complement
        copy = builder.gate("NOR2", [complement, clear], "hold")
        hold_copies.append(copy)
        for (load, load_pin), slack in sorted(slacks.items()):
            if slack < worst + 10.0:
                moves.append((load, load_pin, copy))
        record.append(f"{cell}: inputs on the inverted clear; its pins within 10 ps of its worst slack in 1.1 "
                      f"({worst:.1f} ps) take a NOR2 of {complement} and the clear")

    # dropped_count: carry select at bit K
    replace = bits[0]["replace"]

    def strong(signal, tag):
        """The signal, or a copy of its driver on a spare where that driver
        is a NAND2 or NOR2 of the weakest size or a small inverter, so that
        new loads stay off it"""
        net, polarity = signal
        cell = driver_cell(netlist, net)
        master = netlist.cells[cell][0] if cell else ""
        kind = re.match(r"[A-Z]+\d*", master).group(0) if cell else ""
        pins = inputs_of(netlist, directions, cell) if cell else {}
        if "xp33" in master and kind in ("NOR2", "NAND2"):
            return (builder.gate(kind, [pins["A"], pins["B"]], tag), polarity)
        if kind == "INV" and re.match(r"INV(x1|xp)", master):
            return (builder.gate("INV", [pins["A"]], tag), polarity)
        return signal

    # The chain takes copies of weak drivers; the low sums take the nets
    # themselves, or a copy of their own for the weakest
    events = [strong(bits[bit]["event"], "copy") for bit in range(select)]
    sources = [strong(replace, "copy")] + events
    # The replace bit's inverter also drives the adder's bit 0: the low sum of
    # bit 0 takes a strong net of the same value or its complement, where
    # one lies near
    replace_cell = driver_cell(netlist, replace[0])
    replace_sum = replace
    for sign in (1, -1):
        other = equivalent(replace[0], sign, places[replace_cell], 40.0,
                           exclude={replace[0]} | set(inputs_of(netlist, directions, replace_cell).values()))
        if other:
            replace_sum = (other, replace[1] * sign)
            record.append(f"low sum of bit 0: the replace bit from {other} ({'same' if sign > 0 else 'complement'})")
            break
    sum_sources = [replace_sum] + [bits[bit]["event"] if "xp33" not in netlist.cells[
        driver_cell(netlist, bits[bit]["event"][0])][0] else strong(bits[bit]["event"], f"sum{bit}")
        for bit in range(select)]

    # One ripple chain of the products r & e0 & .. & e(j) serves the carry
    # into bit K (its last product) and the low sums (the others); its
    # inputs arrive by 522 ps and the carry is needed by about 805 ps
    products = [sources[0]]
    chain_start = len(builder.gates)
    for bit in range(select):
        products.append(builder.and2(products[-1], events[bit], "chain"))
    target = bits[select]
    carry_pin, carry_net = target["carry"]
    carry_polarity = target["polarity"]
    chosen = builder.polarized(products[select], carry_polarity)
    chain_gates = [out for _, _, out in builder.gates[chain_start:]]
    copies = [out for function, nets, out in builder.gates if out not in chain_gates and
              any(out == source[0] for source in sources)]
    carry_new = builder.gate("MUX", [clear, chosen[0], clear_n, carry_net])
    moves.append((target["adder"], carry_pin, carry_new))
    # The multiplexer of a low bit takes the full adder's sum output over the
    # wire to its group, and a full adder's sum output is weak, the slowest
    # threshold most. The bits whose sums are weakest (slowest threshold,
    # then least slack in 1.1) share the nearest free group: one takes its
    # AO22, one a multiplexer of three NAND2 and one of three NOR2, with one
    # inverted select; the last bit takes an AO22 of another group
    def sum_weakness(bit):
        entry = bits[bit]
        master = netlist.cells[entry["adder"]][0]
        pin = f"{entry['final']}/{entry['sum_pin']}"
        slack = required.get(pin, 1e4) - timing.get(entry["sum"], 0.0)
        return (0 if master.endswith("_R") else 1, slack, bit)

    sum_rank = sorted(range(select), key=sum_weakness)
    styles = {bit: ("AO22", "NAND", "NOR")[rank] if rank < 3 else "AO22" for rank, bit in enumerate(sum_rank)}
    cluster = [bit for bit in sum_rank[:3]]
    cluster_outs = []
    cluster_select_n = None
    xor_parts = {}
    mux_parts = {}
    tie = None
    sum_muxes = []
    isolators = []
    # The low sum whose list bit is the chain's input with the least slack
    # in 1.1 takes it through a buffer beside the chain
    event_slack = {}
    for bit in range(1, select):
        net = bits[bit]["event"][0]
        if sum_sources[bit + 1][0] != net or events[bit][0] != net:
            continue
        pins = [f"{cell}/{pin}" for cell, pin in netlist.loads[net] if f"{cell}/{pin}" in required]
        if pins and net in timing:
            event_slack[bit] = min(required[pin] for pin in pins) - timing[net]
    isolated_event = min(event_slack, key=lambda bit: (event_slack[bit], bit)) if event_slack else None
    for bit, entry in enumerate(bits):
        if bit < select:
            if tie is None:
                places = read_places(def_file)
                spares = read_spares(arguments.spares)
                ties = [spare for spare in spares if spare["kind"].startswith("TIE")]
                here = places[entry["mask"]]
                tie_cell = min(ties, key=lambda spare: math.dist((spare["x"], spare["y"]), here))["name"]
                outputs = [net for pin, net in netlist.cells[tie_cell][1].items()
                           if directions[netlist.cells[tie_cell][0]].get(pin) == "OUTPUT"]
                tie = outputs[0]
            moves.append((entry["mask"], entry["mask_pin"], tie))
            sum_polarity = -entry["polarity"]
            event = sum_sources[bit + 1]
            own = [event[0]] if event[0] != bits[bit]["event"][0] else []
            if bit == isolated_event:
                event = (builder.gate("BUF", [event[0]], f"event{bit}"), event[1])
                isolators.append(event[0])
            # the chain's product through an inverter of its own, so that
            # the far XOR's wire stays off the chain
            # (inverters and buffers in turn, as a group has two inverters)
            if bit:
                if bit % 2:
                    product = builder.invert(products[bit], f"iso{bit}")
                else:
                    product = (builder.gate("BUF", [products[bit][0]], f"iso{bit}"), products[bit][1])
                isolators.append(product[0])
            else:
                product = sum_sources[0]
            first = len(builder.gates)
            under_clear = builder.xor(event, product, sum_polarity)
            xor_parts[bit] = own + [out for _, _, out in builder.gates[first:]]
            first = len(builder.gates)
            if bit in cluster:
                if cluster_select_n is None:
                    cluster_select_n = builder.gate("INV", [clear_far], "select_cluster")
                select_n = cluster_select_n
            else:
                select_n = builder.gate("INV", [clear_far], f"select{bit}")
            if styles[bit] == "AO22":
                new_sum = builder.gate("MUX", [clear_far, under_clear[0], select_n, entry["sum"]])
            elif styles[bit] == "NAND":
                new_sum = builder.gate("NAND2", [builder.gate("NAND2", [clear_far, under_clear[0]], f"mux{bit}"),
                                                 builder.gate("NAND2", [select_n, entry["sum"]], f"mux{bit}")],
                                       f"mux{bit}")
            else:
                new_sum = builder.gate("NOR2", [builder.gate("NOR2", [select_n, under_clear[0]], f"mux{bit}"),
                                                builder.gate("NOR2", [clear_far, entry["sum"]], f"mux{bit}")],
                                       f"mux{bit}")
            mux_parts[bit] = [out for _, _, out in builder.gates[first:]]
            if bit in cluster:
                cluster_outs += mux_parts[bit]
            sum_muxes.append(new_sum)
            moves.append((entry["final"], entry["sum_pin"], new_sum))
        else:
            moves.append((entry["mask"], entry["mask_pin"], clear if bit == select else clear_masks))
    record.append(f"dropped_count: carry select at bit {select}; masks of bits 0 to {select - 1} tied low "
                  f"({tie}), masks of bits {select} to 7 on the clear")

    new_model = Model(Netlist(arguments.new, directions), directions, functions, "new")
    new_ends = new_model.endpoint_nets()

    # The other fixes of the default patch, on new net names
    clear_cone = {clear_net}
    changed = True
    while changed:
        changed = False
        for cell, net in old_outputs.items():
            if net in clear_cone:
                for input_net in old_gates[cell].values():
                    if input_net.startswith(arguments.prefix) and input_net not in clear_cone:
                        clear_cone.add(input_net)
                        changed = True
    renamed = {}
    for cell in sorted(old_outputs, key=lambda cell: int(old_outputs[cell][len(arguments.prefix) + 1:])):
        if old_outputs[cell] not in clear_cone:
            renamed[old_outputs[cell]] = builder.fresh()
    kept = []
    for cell in sorted(old_outputs, key=lambda cell: int(old_outputs[cell][len(arguments.prefix) + 1:])):
        out = old_outputs[cell]
        if out in clear_cone:
            continue
        kind = netlist.cells[cell][0].split("x")[0].split("_")[0]
        kind = "INV" if kind.startswith("INV") else kind
        order = {"INV": ("A",), "AOI21": ("A1", "A2", "B"), "OAI21": ("A1", "A2", "B"), "NAND2": ("A", "B"),
                 "NOR2": ("A", "B")}.get(kind)
        if order is None:
            fail(f"kept gate {cell} of kind {kind} is not handled")
        builder.gates.append((kind, [renamed.get(old_gates[cell][role], old_gates[cell][role]) for role in order],
                              renamed[out]))
        kept.append(renamed[out])
    for cell, pin, net in old_moves:
        if net not in clear_cone:
            moves.append((cell, pin, renamed[net]))

    gates = builder.gates
    moved = [(cell, pin) for cell, pin, _ in moves]
    if len(set(moved)) != len(moved):
        fail("a pin is moved twice")

    # Spares. The gates on the clear's critical paths (its tree, the clear,
    # its inverse and buffer, the carry multiplexer, the copies for the
    # counters' holds) and the kept fixes of the default patch take the
    # group nearest the adder, real functions first; the rest take the
    # free spare nearest the centre of what they join, the carry chain
    # first, then the low sums' multiplexers from the least slack up
    places = read_places(def_file)
    spares = read_spares(arguments.spares)
    producer = {out: (function, nets) for function, nets, out in gates}
    consumers = defaultdict(list)
    for function, nets, out in gates:
        for net in nets:
            consumers[net].append(out)
    arrival = {}

    def arrive(net):
        if net not in arrival:
            if net in producer:
                function, nets = producer[net]
                arrival[net] = max(arrive(item) for item in nets) + DELAY.get(function, GATE_DELAY_PS["NAND2"])
            else:
                arrival[net] = timing.get(net, 0.0)
        return arrival[net]

    load_required = {}
    untimed = [f"{cell}/{pin}" for cell, pin, _ in moves if f"{cell}/{pin}" not in required]
    for cell, pin, net in moves:
        load_required[net] = min(load_required.get(net, 1e4), required.get(f"{cell}/{pin}", 1e4))
    required_at = {}

    def require(net):
        if net not in required_at:
            result = load_required.get(net, 1e4)
            for out in consumers[net]:
                result = min(result, require(out) - DELAY.get(producer[out][0], GATE_DELAY_PS["NAND2"]))
            required_at[net] = result
        return required_at[net]

    location = {}

    def fan_in(net):
        if net in location:
            return [location[net]]
        if net in producer:
            result = []
            for item in producer[net][1]:
                result += fan_in(item)
            return result
        cell = driver_cell(netlist, net)
        return [places[cell]] if cell in places else []

    def fan_out(net):
        result = [places[cell] for cell, _, moved_net in moves if moved_net == net]
        for out in consumers[net]:
            result += [location[out]] if out in location else fan_out(out)
        return result

    adder_places = [places[entry["adder"]] for entry in bits]
    adder_centre = (sum(x for x, _ in adder_places) / len(adder_places),
                    sum(y for _, y in adder_places) / len(adder_places))
    usable = [spare for spare in spares if spare["kind"] in {kind for forms in FORMS.values() for kind, _ in forms}]
    group_places = defaultdict(list)
    for spare in usable:
        group_places[spare["group"]].append((spare["x"], spare["y"]))
    group_centre = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                    for group, points in group_places.items()}
    ranked = sorted(group_centre, key=lambda group: (math.dist(group_centre[group], adder_centre), group))
    near_group = ranked[0]
    far_groups = ranked[1:1 + arguments.far_groups]
    by_out = {out: (function, nets, out) for function, nets, out in gates}
    near_order = [clear, read_clear] + hold_copies + [clear_n, carry_new, clear_far, clear_masks] + \
        [out for out in clear_tree if out != clear]
    if set(near_order) & set(chain_gates + copies):
        fail("a gate of the clear is also on the chain")
    used = set()

    def fit(outs, group, take):
        """Spares of the group for the gates, real functions first; None
        when they do not fit"""
        free = [spare for spare in usable if spare["group"] == group and spare["name"] not in used]
        chosen_spares = []
        # gates with the fewest forms first, so that the forms that several
        # functions share stay free for them
        for out in sorted(outs, key=lambda out: len(FORMS[by_out[out][0]])):
            function = by_out[out][0]
            options = []
            for index, (kind, roles) in enumerate(FORMS[function]):
                for spare in free:
                    if spare["kind"] == kind and spare["name"] not in {item[0]["name"] for item in chosen_spares}:
                        options.append((index, spare["name"], spare, roles))
            if not options:
                return None
            _, _, spare, roles = min(options, key=lambda option: option[:2])
            chosen_spares.append((spare, roles, out))
        if take:
            used.update(spare["name"] for spare, _, _ in chosen_spares)
        return chosen_spares

    # The clear's gates in the group beside the adder; the chain in the
    # group nearest its inputs that holds it; each low bit's gates (its XOR,
    # the inverted select and its multiplexer) in one group, the bits with
    # the least slack nearest the adder
    placed = []
    near_fit = fit(near_order, near_group, True)
    if near_fit is None:
        fail(f"the clear's {len(near_order)} gates do not fit in {near_group}")
    placed += near_fit
    chain_outs = copies + chain_gates + isolators
    chain_inputs = []
    for out in chain_outs:
        for net in by_out[out][1]:
            cell = driver_cell(netlist, net)
            if cell in places:
                chain_inputs.append(places[cell])
    chain_centre = (sum(x for x, _ in chain_inputs) / len(chain_inputs),
                    sum(y for _, y in chain_inputs) / len(chain_inputs))
    for group in sorted(far_groups, key=lambda group: (math.dist(group_centre[group], chain_centre), group)):
        chain_fit = fit(chain_outs, group, True)
        if chain_fit:
            placed += chain_fit
            break
    else:
        fail(f"the chain's {len(chain_outs)} gates fit in no group of {' '.join(far_groups)}")
    units = [("the multiplexers of the weakest sums", cluster_outs)]
    units += [(f"low bit {bit}", mux_parts[bit] + xor_parts[bit]) for bit in sum_rank[3:]]
    units += [(f"the XOR of low bit {bit}", xor_parts[bit]) for bit in cluster]
    cluster_group = None
    for label, outs in units:
        # the XORs of the shared multiplexers go to the groups nearest those
        order = far_groups
        if cluster_group and outs is not cluster_outs and label.startswith("the XOR"):
            order = sorted(far_groups, key=lambda group: (math.dist(group_centre[group],
                                                                    group_centre[cluster_group]), group))
        for group in order:
            unit_fit = fit(outs, group, True)
            if unit_fit:
                record.append(f"{label}: {len(outs)} gates in {group}")
                if outs is cluster_outs:
                    cluster_group = group
                placed += unit_fit
                break
        else:
            fail(f"{label} fit in no group of {' '.join(far_groups)}")
    if kept:
        kept_places = []
        for out in kept:
            kept_places += [places[cell] for cell, _, net in moves if net == out]
            for net in by_out[out][1]:
                cell = driver_cell(netlist, net)
                if cell in places:
                    kept_places.append(places[cell])
        kept_centre = (sum(x for x, _ in kept_places) / len(kept_places),
                       sum(y for _, y in kept_places) / len(kept_places))
        for group in sorted(far_groups, key=lambda group: (math.dist(group_centre[group], kept_centre), group)):
            kept_fit = fit(kept, group, True)
            if kept_fit:
                placed += kept_fit
                break
        else:
            fail(f"the default patch's other gates fit in no group of {' '.join(far_groups)}")
    left = [out for _, _, out in gates if out not in {out for _, _, out in placed}]
    if left:
        fail(f"gates without a spare: {' '.join(left)}")
    assignments = []
    for spare, roles, out in placed:
        function, nets, _ = by_out[out]
        inputs_by_pin = {}
        for role, net in zip(roles, nets):
            for pin in (role if isinstance(role, tuple) else (role,)):
                inputs_by_pin[pin] = net
        group = spare["group"]
        assignments.append((spare, inputs_by_pin, out, group_centre[group], function,
                            require(out) - arrive(out)))

    # The patched netlist against the new synthesis, every register
    for spare, inputs, out, _, _, _ in assignments:
        master, pins = netlist.cells[spare["name"]]
        for pin, net in inputs.items():
            old = pins[pin]
            netlist.loads[old] = [load for load in netlist.loads[old] if load != (spare["name"], pin)]
            pins[pin] = net
            netlist.loads[net].append((spare["name"], pin))
        pins["Y"] = out
        netlist.driver[out] = (spare["name"], "Y")
    for cell, pin, net in moves:
        pins = netlist.cells[cell][1]
        netlist.loads[pins[pin]] = [load for load in netlist.loads[pins[pin]] if load != (cell, pin)]
        pins[pin] = net
        netlist.loads[net].append((cell, pin))
    patched = Model(netlist, directions, functions, "patched")
    patched_ends = patched.endpoint_nets()
    if set(new_ends) != set(patched_ends):
        fail("the registers of the two netlists differ")
    _, witnesses = read_witnesses(arguments.compare)
    checks = [("biased to the read clear", BiasedStimulus(arguments.seed + 1)),
              ("biased to the read clear", BiasedStimulus(arguments.seed + 2)),
              ("near the comparison's witnesses", WitnessStimulus(1 << 14, witnesses, arguments.seed + 3)),
              ("uniform", Uniform(arguments.seed + 4))]
    for label, sim in checks:
        new_values = new_model.evaluate(list(new_ends.values()), sim, sim.mask)
        patched_values = patched.evaluate(list(patched_ends.values()), sim, sim.mask)
        wrong = sorted(name for name in new_ends if new_values[new_ends[name]] != patched_values[patched_ends[name]])
        if wrong:
            fail(f"the patched netlist differs from the new synthesis at {len(wrong)} registers ({label}): "
                 f"{' '.join(wrong[:8])}")

    # Outputs
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco2_select.py: spare cells wired to the layout's nets\n")
        for _, _, out, _, _, _ in sorted(assignments, key=lambda item: int(item[2][len(arguments.prefix) + 1:])):
            handle.write(f"eco_net {{{out}}}\n")
        for spare, inputs, out, _, _, _ in assignments:
            for pin in sorted(inputs):
                handle.write(f"eco_connect {{{spare['name']}}} {pin} {{{inputs[pin]}}}\n")
            handle.write(f"eco_connect {{{spare['name']}}} Y {{{out}}}\n")
        for cell, pin, net in moves:
            handle.write(f"eco_connect {{{cell}}} {pin} {{{net}}}\n")

    groups = sorted({spare["group"] for spare, *_ in assignments})
    head = []
    for line in open(arguments.patch_report):
        if line.startswith("fixes: "):
            break
        if line.strip():
            head.append(line.rstrip("\n"))
    head.append(f"the patched layout netlist equals the new synthesis at all {len(patched_ends)} registers on "
                + ", ".join(f"{sim.mask.bit_length()} states {label}" for label, sim in checks)
                + " (simulation; the proof is sign-off's equivalence check)")
    head.append("")
    head.append(f"read clear from {len(cover)} nets: " + " ".join(f"{net} ({arrival_ps:.1f} ps)"
                                                              for arrival_ps, net, _ in cover))
    head.append(f"tree: {tree_gates} gates to two inverted signals, joined with the inverted write clear "
                f"{write_clear_n} by an OAI21 ({reach:.1f} ps by the 30 ps model, before the OAI21)")
    head += record
    head.append(f"spares used: {len(assignments)} in {len(groups)} groups ({' '.join(groups)})")
    head.append("  spare group cell x_um y_um output inputs centre_x centre_y distance_um estimated_slack_ps")
    for spare, inputs, out, centre, function, slack in assignments:
        distance = abs(spare["x"] - centre[0]) + abs(spare["y"] - centre[1])
        head.append(f"  {spare['name']} {spare['group']} {spare['master']} {spare['x']:.3f} {spare['y']:.3f} {out} "
                    + ",".join(f"{pin}={net}" for pin, net in sorted(inputs.items()))
                    + f" {centre[0]:.1f} {centre[1]:.1f} {distance:.1f} {slack:.1f}")
    head.append(f"moved pins without a required time in the 1.1 timing: {' '.join(untimed) or 'none'}")
    head.append(f"load pins moved: {len(moves)}")
    head += [f"  {cell}/{pin} -> {net}" for cell, pin, net in moves]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(head) + "\n")
    print(f"eco2_select: {len(assignments)} spares in {len(groups)} groups ({' '.join(groups)}), "
          f"{len(moves)} load pins moved")


if __name__ == "__main__":
    main()
