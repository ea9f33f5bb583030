#!/usr/bin/env python3
"""Metal-only patch of an ECO, built from spare cells on the layout netlist.

The changed end points come from the register-by-register comparison of the
old and new synthesized netlists (their report, with the witnesses of the
differing points). On the layout netlist each group of changed points is
mended at one net: the net's loads that lead only to those points move to a
new signal made from the spare cells' functions (INV, NAND2, NOR2, AOI21,
OAI21, AO22, BUF) and from nets that the layout already has. Nets and
functions are matched by bit-parallel simulation of both netlists, on random
register states and on states near the comparison's witnesses; sign-off's
equivalence check is the proof.

    eco2_patch.py --old-compare DIR.. --new NEW.v --layout LAYOUT.v --def LAYOUT.def
                  --spares SPARES.txt --liberty A.lib.. --lef A.lef.. --prefix eco2_
                  --tcl PATCH.tcl --report PATCH.txt --netlist PATCHED.v
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_patch import Netlist, read_lef_directions, verilog_name  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
SPARE_FUNCTIONS = {"INV": "inv", "NAND2": "nand", "NOR2": "nor", "AOI21": "aoi", "OAI21": "oai", "AO22": "mux",
                   "BUF": "buf"}
FUNCTIONAL_MODE = {"scan_en": 0}
# Delays of the spare gates on a short net at the slow corner (ps), for the
# choice of literals and of where the new signal enters
GATE_DELAY_PS = {"INV": 20.0, "NAND2": 30.0, "AND2": 50.0, "AO22": 60.0}


def fail(message):
    sys.exit(f"eco2_patch: {message}")


# Liberty functions as Python expressions on integers used as bit vectors

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            result = f"v['{token}']"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def term():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!") or re.fullmatch(r"\w+", peek()))):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} ^ {term()})"
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {xor_term()})"
        return result

    code = expression()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda v, M: {code}")


class Model:
    """A netlist with cell functions, evaluated on bit vectors"""

    def __init__(self, netlist, directions, functions, label):
        self.netlist = netlist
        self.directions = directions
        self.label = label
        self.compiled = {}
        for name, (master, pins) in netlist.cells.items():
            if SEQUENTIAL.match(master) or master in self.compiled:
                continue
            outputs = [pin for pin in pins if directions[master].get(pin) == "OUTPUT"]
            if not outputs:
                continue
            if master not in functions:
                fail(f"no Liberty function for {master} ({label})")
            self.compiled[master] = {pin: compile_function(functions[master][pin]) for pin in outputs}

    def source_key(self, net):
        """Key of a net that is a source of the logic: port, register or macro pin"""
        if net in self.netlist.inputs:
            return ("port", net)
        source = self.netlist.driver.get(net)
        if source is None:
            return ("open", net)
        name, pin = source
        master = self.netlist.cells[name][0]
        if SEQUENTIAL.match(master):
            if master.startswith(("DFF", "SDF")):
                return ("reg", name, pin.endswith("N"))
            return ("pin", name, pin)
        return None

    def evaluate(self, nets, sources, mask, values=None, overrides=None, base=None, dirty=()):
        """Values of nets; sources(key) gives a source's vector, and base the
        values of nets outside dirty that need no new evaluation"""
        values = {} if values is None else values
        overrides = overrides or {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if base is not None and net not in dirty and net in base:
                    values[net] = base[net]
                    stack.pop()
                    continue
                key = self.source_key(net)
                if key is not None:
                    if key[0] == "reg":
                        state = sources(("reg", key[1]))
                        values[net] = (mask ^ state) if key[2] else state
                    else:
                        values[net] = sources(key)
                    stack.pop()
                    continue
                name, out_pin = self.netlist.driver[net]
                master, pins = self.netlist.cells[name]
                inputs = {pin: pin_net for pin, pin_net in pins.items()
                          if self.directions[master].get(pin) == "INPUT"}
                pending = [pin_net for pin, pin_net in inputs.items()
                           if pin_net not in values and (name, pin) not in overrides
                           and not (base is not None and pin_net not in dirty and pin_net in base)]
                if pending:
                    stack.extend(pending)
                    continue
                arguments = {}
                for pin, pin_net in inputs.items():
                    if (name, pin) in overrides:
                        arguments[pin] = overrides[(name, pin)]
                    elif pin_net in values:
                        arguments[pin] = values[pin_net]
                    else:
                        arguments[pin] = base[pin_net]
                values[net] = self.compiled[master][out_pin](arguments, mask)
                stack.pop()
        return values

    def endpoint_nets(self):
        ends = {}
        for name, (master, pins) in self.netlist.cells.items():
            if master.startswith(("DFF", "SDF")) and "D" in pins:
                ends[name] = pins["D"]
        return ends


# Stimulus: random register states, and states near the witnesses of the comparison

class Stimulus:
    def __init__(self, width, witnesses, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.cache = {}
        # Half the vectors are uniform. The other half each take one witness,
        # with every bit of it flipped at a rate of 1 in 16, so that the set
        # also holds close misses.
        self.witnesses = witnesses
        self.seeded = 0
        self.choice = []
        if witnesses:
            half = width // 2
            self.seeded = ((1 << half) - 1) << (width - half)
            chosen = [self.random.randrange(len(witnesses)) for _ in range(half)]
            self.choice = [0] * len(witnesses)
            for bit, index in enumerate(chosen):
                self.choice[index] |= 1 << (width - half + bit)

    def flips(self):
        value = self.mask
        for _ in range(4):
            value &= self.random.getrandbits(self.width)
        return value

    def __call__(self, key):
        if key in self.cache:
            return self.cache[key]
        if key[0] == "port" and key[1] in FUNCTIONAL_MODE:
            value = self.mask if FUNCTIONAL_MODE[key[1]] else 0
        else:
            value = self.random.getrandbits(self.width)
            name = key[1] if key[0] in ("reg", "port") else None
            for index, witness in enumerate(self.witnesses):
                if name in witness:
                    # A register's witness value is that of its output pin,
                    # which is QN for every flop of the library
                    fixed = self.mask if witness[name] else 0
                    if key[0] == "reg":
                        fixed ^= self.mask
                    chosen = self.choice[index]
                    value = (value & ~chosen & self.mask) | (((fixed ^ self.flips()) & chosen))
        self.cache[key] = value
        return value


def read_witnesses(folders):
    points, witnesses = [], []
    for folder in folders:
        report = json.load(open(f"{folder}/report.json"))
        for item in report["comparison"].get("differences", []):
            points.append(item["candidate"])
            witness = {}
            for key, bit in item.get("witness", {}).items():
                if key.startswith("$box"):
                    continue
                name = key[:-2] if key.endswith(":q") else key
                witness[name] = int(bit)
            witnesses.append(witness)
    return points, witnesses


# Placement of the layout's cells

def read_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not places:
        fail(f"no placed components in {path}")
    return places


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        group, name, master, x, y = line.split()
        kind = re.match(r"([A-Z]+\d*)", master.split("_")[0]).group(1)
        kind = "INV" if kind.startswith("INV") else kind
        kind = "BUF" if kind.startswith("BUF") else kind
        spares.append({"group": group, "name": name, "master": master, "kind": kind, "x": float(x), "y": float(y)})
    if not spares:
        fail(f"no spares in {path}")
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--compare", nargs="+", required=True, help="folders of the old/new comparison runs")
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vectors", type=int, default=1 << 15)
    parser.add_argument("--seed", type=int, default=12)
    parser.add_argument("--timing", required=True, help="net, rise and fall arrival and setup slack (ps) at the slow corner")
    parser.add_argument("--margin", type=float, default=20.0, help="setup slack (ps) that a load must keep")
    parser.add_argument("--literals", type=int, default=4, help="most literals of a new signal")
    parser.add_argument("--push", choices=("estimate", "critical"), default="estimate",
                        help="move the new signal onto side inputs where the estimate gains, or at every critical load")
    parser.add_argument("--earliest", action="store_true", help="take the cover whose latest literal is earliest")
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    new = Model(Netlist(arguments.new, directions), directions, functions, "new")
    layout = Model(Netlist(arguments.layout, directions), directions, functions, "layout")
    points, witnesses = read_witnesses(arguments.compare)
    changed = sorted({point.split(":")[0] for point in points if point.endswith(":data")})
    others = sorted({point for point in points if not point.endswith(":data")})
    if others:
        fail(f"changed points other than register inputs: {' '.join(others)}")
    if not changed:
        fail("the comparison names no changed register")
    report = [f"changed end points from the comparison of the syntheses: {len(changed)}"]
    report += [f"  {name}/D" for name in changed]

    stimulus = Stimulus(arguments.vectors, witnesses, arguments.seed)
    mask = stimulus.mask

    # Every register of the layout against the new synthesis
    new_ends = new.endpoint_nets()
    layout_ends = layout.endpoint_nets()
    missing = sorted(set(new_ends) ^ set(layout_ends))
    if missing:
        fail(f"registers not in both netlists: {' '.join(missing[:10])}")
    new_values = new.evaluate(list(new_ends.values()), stimulus, mask)
    layout_values = layout.evaluate(list(layout_ends.values()), stimulus, mask)
    differing = sorted(name for name in new_ends if new_values[new_ends[name]] != layout_values[layout_ends[name]])
    if differing != changed:
        fail("simulation and comparison disagree on the changed registers: "
             f"simulation {len(differing)} ({' '.join(differing[:8])}), comparison {len(changed)}")
    targets = {name: new_values[new_ends[name]] for name in changed}
    report.append(f"simulation on {arguments.vectors} vectors finds the same {len(differing)} registers differing "
                  f"between the layout netlist and the new synthesis, out of {len(layout_ends)}")

    # The fan-in cone of the changed points, and the gates that lead only to them
    netlist = layout.netlist
    cone_cells = set()
    stack = [layout_ends[name] for name in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if layout.source_key(net) is not None:
            continue
        cell = netlist.driver[net][0]
        cone_cells.add(cell)
        master, pins = netlist.cells[cell]
        stack += [pin_net for pin, pin_net in pins.items() if directions[master].get(pin) == "INPUT"]
    endpoint_of = {net: name for name, net in layout_ends.items()}

    only_changed = {}

    def leads_only_to_changed(cell):
        if cell in only_changed:
            return only_changed[cell]
        only_changed[cell] = False
        master, pins = netlist.cells[cell]
        result = True
        for pin, net in pins.items():
            if directions[master].get(pin) != "OUTPUT":
                continue
            if net in netlist.outputs:
                result = False
            for load, load_pin in netlist.loads.get(net, []):
                load_master = netlist.cells[load][0]
                if SEQUENTIAL.match(load_master):
                    if not (load_pin == "D" and load in changed):
                        result = False
                elif load not in cone_cells or not leads_only_to_changed(load):
                    result = False
        only_changed[cell] = result
        return result

    # Depth of each cone net from the end points, for the choice between equal fixes
    depth = {}
    frontier = __import__("collections").deque((layout_ends[name], 0) for name in changed)
    while frontier:
        net, level = frontier.popleft()
        if net in depth:
            continue
        depth[net] = level
        if layout.source_key(net) is None:
            master, pins = netlist.cells[netlist.driver[net][0]]
            frontier += [(pin_net, level + 1) for pin, pin_net in pins.items() if directions[master].get(pin) == "INPUT"]

    base = layout.evaluate([layout_ends[name] for name in changed], stimulus, mask, dict(layout_values))

    # Each cone net: where forcing it to 0 or 1 on its movable loads gives the target
    consumers = defaultdict(list)
    for cell in sorted(cone_cells):
        master, pins = netlist.cells[cell]
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT":
                consumers[net].append((cell, pin))

    def forced(net, loads, value):
        overrides = {load: value for load in loads}
        # Only the cells downstream of the loads are evaluated again
        dirty, stack = set(), [load[0] for load in loads]
        while stack:
            cell = stack.pop()
            if cell in dirty:
                continue
            dirty.add(cell)
            master, pins = netlist.cells[cell]
            for pin, out in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    stack += [load for load, _ in netlist.loads.get(out, []) if load in cone_cells]
        dirty_nets = {out for cell in dirty for pin, out in netlist.cells[cell][1].items()
                      if directions[netlist.cells[cell][0]].get(pin) == "OUTPUT"}
        values = layout.evaluate([layout_ends[name] for name in changed], stimulus, mask, {}, overrides,
                                 base=base, dirty=dirty_nets)
        return {name: values[layout_ends[name]] for name in changed}

    candidates = []
    for net in sorted(seen):
        loads = [load for load in consumers.get(net, []) if leads_only_to_changed(load[0])]
        if not loads:
            continue
        low, high = forced(net, loads, 0), forced(net, loads, mask)
        care, required, covered = 0, 0, []
        consistent = True
        for name in changed:
            target = targets[name]
            differs = low[name] ^ high[name]
            if (~differs & mask) & (low[name] ^ target):
                continue
            wants_high = differs & ~(high[name] ^ target)
            if (care & differs) & (required ^ wants_high):
                consistent = False
                break
            care |= differs
            required |= wants_high & mask
            covered.append(name)
        if consistent and covered:
            candidates.append({"net": net, "loads": loads, "care": care, "required": required & care,
                               "covered": covered, "depth": depth.get(net, 0)})
    if not candidates:
        fail("no net of the changed cones can be mended")

    # Literals: nets of the layout and their complements, and the spare gates to build them
    every_net = list(netlist.driver) + sorted(netlist.inputs)
    all_values = layout.evaluate(every_net, stimulus, mask, dict(layout_values))
    complement = {}
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("INV") and "A" in pins and "Y" in pins:
            complement.setdefault(pins["A"], pins["Y"])
            complement.setdefault(pins["Y"], pins["A"])
    timing = {}
    with open(arguments.timing) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                fail(f"can't read {arguments.timing}: {line.strip()}")
            try:
                timing[words[0]] = (max(float(words[1]), float(words[2])), float(words[3]))
            except ValueError:
                fail(f"can't read {arguments.timing}: {line.strip()}")
    if not timing:
        fail(f"{arguments.timing} is empty")

    def arrival(net):
        return timing.get(net, (1e6, 0))[0]

    def slack(net):
        return timing.get(net, (0, -1e6))[1]

    literal_nets = [net for net in every_net
                    if net in all_values and all_values[net] not in (0, mask) and net not in FUNCTIONAL_MODE]

    def literal_value(literal):
        net, positive = literal
        value = all_values[net]
        return value if positive else mask ^ value

    def and_cover(on, off, limit=None):
        """Fewest literals whose AND is 1 on 'on' and 0 on 'off', the
        latest of them as early as the layout's timing allows"""
        pool = []
        for net in literal_nets:
            for positive in (True, False):
                value = literal_value((net, positive))
                if on & ~value & mask:
                    continue
                if off & ~value & mask == off:
                    continue
                pool.append(((net, positive), value, arrival(net)))
        pool.sort(key=lambda item: (item[2], item[0][0], item[0][1]))
        limit = limit or arguments.literals
        best = None
        for size in range(1, limit + 1):
            # The earliest bound on the literals' arrival that still gives a
            # cover of this size, found by a greedy cover at each bound
            bounds = sorted({item[2] for item in pool})
            low, high = 0, len(bounds) - 1
            found = None
            while low <= high:
                middle = (low + high) // 2
                usable = [item for item in pool if item[2] <= bounds[middle]]
                chosen, remaining = [], off
                while remaining and len(chosen) < size and usable:
                    pick = min(usable, key=lambda item: (bin(remaining & item[1]).count("1"),
                                                         0 if item[0][1] or item[0][0] in complement else 1,
                                                         item[2], item[0][0]))
                    if remaining & pick[1] == remaining:
                        break
                    chosen.append(pick[0])
                    remaining &= pick[1]
                if not remaining:
                    found = chosen
                    high = middle - 1
                else:
                    low = middle + 1
            if found:
                # Beyond the two that the last gate takes, each literal costs
                # one more level of the AND tree
                cost = max(arrival(net) for net, _ in found)
                if not arguments.earliest:
                    cost += max(0, size - 2) * GATE_DELAY_PS["AND2"]
                if best is None or cost < best[0]:
                    best = (cost, found)
        return best[1] if best else None

    def fix_for(candidate):
        care, required = candidate["care"], candidate["required"]
        old = all_values.get(candidate["net"], base.get(candidate["net"]))
        if old is None:
            old = layout.evaluate([candidate["net"]], stimulus, mask, dict(base))[candidate["net"]]
        options = []
        # An existing net or its complement
        for net in literal_nets:
            value = all_values.get(net)
            if value is None:
                continue
            if (value ^ required) & care == 0:
                options.append(("wire", [(net, True)]))
                break
        if (old & care) & ~required == 0:
            literals = and_cover(required & ~old & care, care & ~required)
            if literals:
                options.append(("or", literals))
        if (required & care) & ~old == 0:
            literals = and_cover(care & ~required & old, care & required)
            if literals:
                options.append(("and_not", literals))
        return options

    # Gates of a fix, from the spare functions: (kind, inputs by pin, output)
    # Loads whose gate is OR-like in the mended net and another input take
    # the new signal on that other input instead, where the mended net is on
    # a path with too little slack for one more gate. g(n | r, x) equals
    # g(n, x | r) for such a gate.
    def side_input(cell, pin):
        master, pins = netlist.cells[cell]
        inputs = sorted(other for other in pins if directions[master].get(other) == "INPUT")
        outputs = [other for other in pins if directions[master].get(other) == "OUTPUT"]
        if len(inputs) != 2 or len(outputs) != 1:
            return None
        other = inputs[0] if inputs[1] == pin else inputs[1]
        function = layout.compiled[master][outputs[0]]
        for mended in (0, 1):
            for side in (0, 1):
                for signal in (0, 1):
                    if (function({pin: mended | signal, other: side}, 1)
                            != function({pin: mended, other: side | signal}, 1)):
                        return None
        return other

    def pushed_is_earlier(old_net, side_net, literals):
        """Estimated arrival of the new signal at the load: through the
        side input against through the gate on the mended net"""
        latest = max(arrival(net) + (0 if positive or net in complement else GATE_DELAY_PS["INV"])
                     for net, positive in literals)
        side = arrival(side_net) + (0 if side_net in complement else GATE_DELAY_PS["INV"])
        through_side = max(side, latest + GATE_DELAY_PS["NAND2"]) + GATE_DELAY_PS["NAND2"]
        through_gate = max(arrival(old_net), latest) + GATE_DELAY_PS["AO22"]
        return through_side < through_gate - GATE_DELAY_PS["INV"]

    def critical(cell):
        master, pins = netlist.cells[cell]
        outputs = [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]
        return min(slack(net) for net in outputs) < arguments.margin + GATE_DELAY_PS["AO22"]

    def build(kind, literals, old_net, loads, counter):
        gates, moves = [], []

        def fresh():
            counter[0] += 1
            return f"{arguments.prefix}n{counter[0]}"

        def literal_net(literal):
            net, positive = literal
            if positive:
                return net
            if net in complement:
                return complement[net]
            out = fresh()
            gates.append(("INV", {"A": net}, out))
            return out

        def and_of(literals):
            nets = [literal_net(literal) for literal in literals]
            while len(nets) > 1:
                inverted = fresh()
                gates.append(("NAND2", {"A": nets[0], "B": nets[1]}, inverted))
                out = fresh()
                gates.append(("INV", {"A": inverted}, out))
                nets = [out] + nets[2:]
            return nets[0]

        def nand_of(literals):
            if len(literals) == 1:
                return literal_net((literals[0][0], not literals[0][1]))
            first = and_of(literals[:-1])
            out = fresh()
            gates.append(("NAND2", {"A": first, "B": literal_net(literals[-1])}, out))
            return out

        if kind == "wire":
            out = literal_net(literals[0])
            return gates, [(cell, pin, out) for cell, pin in loads]
        if kind == "or":
            pushed = {}
            if arguments.margin is not None:
                for cell, pin in loads:
                    other = side_input(cell, pin)
                    if other and critical(cell) and (
                            arguments.push == "critical"
                            or pushed_is_earlier(old_net, netlist.cells[cell][1][other], literals)):
                        pushed[(cell, pin)] = other
            kept = [load for load in loads if load not in pushed]
            if pushed:
                # x | (a & b) as NAND2(!x, NAND2(a, b)), the NAND shared
                inverted_signal = nand_of(literals)
                for (cell, pin), other in sorted(pushed.items()):
                    side = netlist.cells[cell][1][other]
                    out = fresh()
                    gates.append(("NAND2", {"A": literal_net((side, False)), "B": inverted_signal}, out))
                    moves.append((cell, other, out))
            if kept:
                # old | (a & b): the new signal enters at the gate's last level
                first = and_of(literals[:-1]) if len(literals) > 2 else literal_net(literals[0])
                second = literal_net(literals[-1]) if len(literals) > 1 else first
                out = fresh()
                gates.append(("AO22", {"A1": first, "A2": second, "B1": old_net, "B2": old_net}, out))
                moves += [(cell, pin, out) for cell, pin in kept]
            return gates, moves
        # old & !(a & b)
        first = and_of(literals[:-1]) if len(literals) > 2 else literal_net(literals[0])
        second = literal_net(literals[-1]) if len(literals) > 1 else first
        inverted_old = literal_net((old_net, False))
        out = fresh()
        gates.append(("AOI21", {"A1": first, "A2": second, "B": inverted_old}, out))
        return gates, moves + [(cell, pin, out) for cell, pin in loads]

    # Cover the changed points: most points a fix, then fewest gates, then nearest the end points
    uncovered = set(changed)
    counter = [0]
    plan = []
    while uncovered:
        ranked = []
        best_gain = max(len(uncovered & set(candidate["covered"])) for candidate in candidates)
        if not best_gain:
            fail(f"no fix found for {' '.join(sorted(uncovered))}")
        shortlist = sorted((candidate for candidate in candidates
                            if len(uncovered & set(candidate["covered"])) == best_gain),
                           key=lambda candidate: (candidate["depth"], candidate["net"]))[:40]
        for candidate in shortlist:
            for kind, literals in fix_for(candidate):
                trial_gates, _ = build(kind, literals, candidate["net"], candidate["loads"], [0])
                latest = max(arrival(net) for net, _ in literals)
                ranked.append((-best_gain, len(trial_gates), latest, candidate["depth"], candidate["net"],
                               kind, literals, candidate))
        if not ranked:
            fail(f"no fix found for {' '.join(sorted(uncovered))}")
        ranked.sort(key=lambda item: item[:5])
        _, _, _, _, net, kind, literals, candidate = ranked[0]
        gates, moves = build(kind, literals, net, candidate["loads"], counter)
        plan.append({"net": net, "kind": kind, "literals": literals, "gates": gates, "moves": moves,
                     "loads": candidate["loads"], "covered": sorted(uncovered & set(candidate["covered"]))})
        uncovered -= set(candidate["covered"])

    for fix in plan:
        print(f"eco2_patch: fix at {fix['net']} ({fix['kind']}, {len(fix['gates'])} gates, "
              f"{len(fix['moves'])} pins moved, {len(fix['covered'])} points): "
              + " ".join(("" if positive else "!") + net for net, positive in fix["literals"]), file=sys.stderr)

    # Spares: each gate takes the free spare of its function nearest to the
    # centre of its connections, gates nearest the end points first
    places = read_places(arguments.def_file)
    spares = read_spares(arguments.spares)
    used = set()
    net_points = defaultdict(list)

    def cell_place(cell):
        if cell not in places:
            fail(f"{cell} has no place in {arguments.def_file}")
        return places[cell]

    def net_connections(net):
        points = list(net_points[net])
        if net in netlist.driver:
            points.append(cell_place(netlist.driver[net][0]))
        return points

    assignments = []
    for fix in plan:
        for load, _, net in fix["moves"]:
            net_points[net].append(cell_place(load))
        for kind, inputs, out in reversed(fix["gates"]):
            points = net_connections(out)
            for net in inputs.values():
                points += net_connections(net)
            if not points:
                fail(f"gate to {out} has no placed connection")
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            free = [spare for spare in spares if spare["kind"] == kind and spare["name"] not in used]
            if not free:
                fail(f"no free spare {kind} left")
            spare = min(free, key=lambda item: (abs(item["x"] - centre[0]) + abs(item["y"] - centre[1]), item["name"]))
            used.add(spare["name"])
            for net in list(inputs.values()):
                net_points[net].append((spare["x"], spare["y"]))
            net_points[out].append((spare["x"], spare["y"]))
            assignments.append((spare, inputs, out, centre))

    # Patched netlist, for a check of every register by simulation
    spare_by_name = {spare["name"]: spare for spare in spares}
    for spare, inputs, out, _ in assignments:
        master, pins = netlist.cells[spare["name"]]
        for pin in list(pins):
            if directions[master].get(pin) == "INPUT":
                old = pins[pin]
                netlist.loads[old] = [load for load in netlist.loads[old] if load != (spare["name"], pin)]
                pins[pin] = inputs[pin]
                netlist.loads[inputs[pin]].append((spare["name"], pin))
            elif directions[master].get(pin) == "OUTPUT":
                if pins.get(pin):
                    fail(f"spare {spare['name']} already drives {pins[pin]}")
        output_pin = [pin for pin in directions[master] if directions[master][pin] == "OUTPUT"][0]
        pins[output_pin] = out
        netlist.driver[out] = (spare["name"], output_pin)
    moves = []
    for fix in plan:
        for load, pin, net in fix["moves"]:
            master, pins = netlist.cells[load]
            netlist.loads[pins[pin]] = [item for item in netlist.loads[pins[pin]] if item != (load, pin)]
            pins[pin] = net
            netlist.loads[net].append((load, pin))
            moves.append((load, pin, net))
    patched = Model(netlist, directions, functions, "patched")
    for seed in (arguments.seed + 1, arguments.seed + 2):
        check = Stimulus(arguments.vectors, witnesses, seed)
        new_check = new.evaluate(list(new_ends.values()), check, check.mask)
        patched_check = patched.evaluate(list(layout_ends.values()), check, check.mask)
        wrong = sorted(name for name in new_ends if new_check[new_ends[name]] != patched_check[layout_ends[name]])
        if wrong:
            fail(f"the patched netlist differs from the new synthesis at {len(wrong)} registers: {' '.join(wrong[:8])}")
    report.append(f"the patched layout netlist equals the new synthesis at all {len(layout_ends)} registers "
                  f"on 2 x {arguments.vectors} further vectors (simulation; the proof is sign-off's equivalence check)")

    # Outputs
    new_nets = sorted({out for _, _, out, _ in assignments}, key=lambda net: int(net[len(arguments.prefix) + 1:]))
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco2_patch.py: spare cells wired to the layout's nets\n")
        for net in new_nets:
            handle.write(f"eco_net {{{net}}}\n")
        for spare, inputs, out, _ in assignments:
            for pin in sorted(inputs):
                handle.write(f"eco_connect {{{spare['name']}}} {pin} {{{inputs[pin]}}}\n")
            master = netlist.cells[spare["name"]][0]
            output_pin = [pin for pin in directions[master] if directions[master][pin] == "OUTPUT"][0]
            handle.write(f"eco_connect {{{spare['name']}}} {output_pin} {{{out}}}\n")
        for load, pin, net in moves:
            handle.write(f"eco_connect {{{load}}} {pin} {{{net}}}\n")

    write_netlist(arguments.layout, arguments.netlist, assignments, moves, netlist, directions)

    report.append("")
    report.append(f"fixes: {len(plan)}")
    for fix in plan:
        literals = " & ".join(("" if positive else "!") + net for net, positive in fix["literals"])
        form = {"wire": "{l}", "or": "{n} | ({l})", "and_not": "{n} & !({l})"}[fix["kind"]].format(n=fix["net"], l=literals)
        report.append(f"  net {fix['net']} becomes {form} at its {len(fix['loads'])} loads "
                      f"({len(fix['gates'])} gates, {len(fix['moves'])} pins moved), for {len(fix['covered'])} points")
        for net, _ in fix["literals"]:
            report.append(f"    {net}: arrival {arrival(net):.0f} ps, setup slack {slack(net):.0f} ps (1.1, slow corner)")
    report.append(f"spares used: {len(assignments)}")
    report.append("  spare group cell x_um y_um output inputs centre_x centre_y distance_um")
    for spare, inputs, out, centre in assignments:
        distance = abs(spare["x"] - centre[0]) + abs(spare["y"] - centre[1])
        report.append(f"  {spare['name']} {spare['group']} {spare['master']} {spare['x']:.3f} {spare['y']:.3f} {out} "
                      + ",".join(f"{pin}={net}" for pin, net in sorted(inputs.items()))
                      + f" {centre[0]:.1f} {centre[1]:.1f} {distance:.1f}")
    report.append(f"load pins moved: {len(moves)}")
    report += [f"  {load}/{pin} -> {net}" for load, pin, net in moves]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"eco2_patch: {len(changed)} changed points, {len(plan)} fixes, {len(assignments)} spares, "
          f"{len(moves)} load pins moved")


def write_netlist(source, path, assignments, moves, netlist, directions):
    """The layout netlist with the spares wired, for sign-off's inputs and own checks"""
    with open(source) as handle:
        text = handle.read()
    changes = defaultdict(dict)
    for spare, inputs, out, _ in assignments:
        master = netlist.cells[spare["name"]][0]
        for pin, net in inputs.items():
            changes[spare["name"]][pin] = net
        output_pin = [pin for pin in directions[master] if directions[master][pin] == "OUTPUT"][0]
        changes[spare["name"]][output_pin] = out
    for load, pin, net in moves:
        changes[load][pin] = net
    for cell, pins in changes.items():
        start = text.find(" " + verilog_name(cell))
        if start < 0:
            start = text.find(verilog_name(cell).strip() + " (")
        if start < 0:
            fail(f"can't find {cell} in {source}")
        end = text.index(";", start)
        statement = text[start:end]
        for pin, net in pins.items():
            statement, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({verilog_name(net)})", statement)
            if count == 0:
                statement = statement.rstrip()
                if not statement.endswith(")"):
                    fail(f"can't read the statement of {cell} in {source}")
                statement = statement[:-1] + f",\n    .{pin}({verilog_name(net)}))"
        text = text[:start] + statement + text[end:]
    nets = sorted({out for _, _, out, _ in assignments})
    declaration = "".join(f" wire {verilog_name(net)};\n" for net in nets)
    start = text.index("\n wire ") + 1 if "\n wire " in text else text.index("\n  wire ") + 1
    text = text[:start] + declaration + text[start:]
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
