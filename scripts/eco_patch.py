#!/usr/bin/env python3
"""Functional patch of an ECO, from two synthesized netlists and the layout's.

Synthesis restructures logic far from a change, so the changed end points
(register inputs) are found by comparing netlists register by register: the
old netlist with the patch so far against the new one, until they are equal.
Each differing end point gets its fan-in cone copied from the new netlist,
down to the leaves (input ports, register and macro outputs, which keep their
names) or to a net that the old netlist also has with the same structure and
that the layout still drives from the same cell; those nets are reused. The
result is a Tcl file of calls to the layout script's procedures eco_net,
eco_cell, eco_pin and eco_endpoint, the patched netlist, and a report.

    eco_patch.py --old OLD.v --new NEW.v --layout LAYOUT.v --lef A.lef ...
                 --compare COMMAND --work DIR --prefix eco1_ --tcl PATCH.tcl --report PATCH.txt

COMMAND GOLDEN CANDIDATE DIR exits 0 when the netlists are equal and 1 when
they differ, with DIR/differences.txt naming the points (INSTANCE:data).
"""

import argparse
import hashlib
import re
import shlex
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
FAMILY = re.compile(r"(x\d+\w*)?_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.declare(words[0], words[1])
            elif words[0] in KEYWORDS:
                continue
            else:
                self.instance(statement, directions)

    @staticmethod
    def statements(body):
        # Escaped names end at white space and may hold ';', so split with care
        current = []
        index = 0
        length = len(body)
        while index < length:
            char = body[index]
            if char == "\\":
                end = index
                while end < length and not body[end].isspace():
                    end += 1
                current.append(body[index:end] + " ")
                index = end
                continue
            if char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)
            index += 1

    def declare(self, kind, rest):
        match = re.match(r"(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", rest.strip(), re.S)
        names = [clean(name) for name in match.group(3).split(",")]
        bits = []
        for name in names:
            if match.group(1) is not None:
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
        (self.inputs if kind == "input" else self.outputs).update(bits)

    def instance(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_patch: can't read the statement: {statement[:120]}")
        master, name, pins_text = match.group(1), clean(match.group(2)), match.group(3)
        if master not in directions:
            sys.exit(f"eco_patch: no LEF for cell {master} of {name}")
        pins = {}
        for pin, net in self.connections(name, pins_text):
            pins[pin] = net
            direction = directions[master].get(pin)
            if direction is None:
                continue
            if direction == "OUTPUT":
                if net in self.driver:
                    sys.exit(f"eco_patch: net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))
        self.cells[name] = (master, pins)

    @staticmethod
    def connections(name, text):
        # .PIN(net), or a bus pin as .PIN({ msb, .., lsb })
        for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", text):
            pin, expression = match.group(1), match.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [clean(bit) for bit in expression[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if "'" in bit:
                        sys.exit(f"eco_patch: constant on {name}/{pin}[{index}]: {bit}")
                    yield f"{pin}[{index}]", bit
            elif "'" in expression:
                sys.exit(f"eco_patch: constant on {name}/{pin}: {expression}")
            else:
                yield pin, clean(expression)

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def endpoints(self, directions):
        for name, (master, pins) in self.cells.items():
            if self.is_sequential(name):
                for pin, net in pins.items():
                    if directions[master].get(pin) == "INPUT":
                        yield (name, pin), net
        for port in self.outputs:
            yield ("port", port), port

    def hashes(self, directions):
        memo = {}

        def leaf(net):
            if net in self.inputs:
                return f"in:{net}"
            source = self.driver.get(net)
            if source is None:
                return f"open:{net}"
            name, pin = source
            if self.is_sequential(name):
                return f"seq:{name}/{pin}"
            return None

        for start in list(self.driver) + list(self.inputs) + list(self.loads):
            if start in memo:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                text = leaf(net)
                if text is not None:
                    memo[net] = hashlib.sha1(text.encode()).hexdigest()
                    stack.pop()
                    continue
                name, out_pin = self.driver[net]
                master, pins = self.cells[name]
                inputs = sorted((pin, pin_net) for pin, pin_net in pins.items()
                                if directions[master].get(pin) == "INPUT")
                pending = [pin_net for _, pin_net in inputs if pin_net not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                if BUFFER.match(master):
                    memo[net] = memo[inputs[0][1]]
                else:
                    text = FAMILY.sub("", master) + "/" + out_pin + "(" + ",".join(f"{pin}={memo[pin_net]}" for pin, pin_net in inputs) + ")"
                    memo[net] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
        return memo


def tcl_name(name):
    return "{" + name + "}"


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


class Patch:
    def __init__(self, old, new, layout, directions, prefix):
        self.old, self.new, self.layout = old, new, layout
        self.directions = directions
        self.prefix = prefix
        old_hash = old.hashes(directions)
        self.new_hash = new.hashes(directions)
        self.by_hash = {}
        for net, value in old_hash.items():
            source = old.driver.get(net)
            if net in old.inputs or (source and layout.driver.get(net, (None,))[0] == source[0]):
                self.by_hash.setdefault(value, net)
        self.ends = dict(new.endpoints(directions))

    def cones(self, endpoints):
        copied, reused, leaves = {}, {}, {}
        stack = [self.ends[end] for end in endpoints]
        while stack:
            net = stack.pop()
            if net in copied or net in reused or net in leaves:
                continue
            if net in self.new.inputs:
                leaves[net] = ("port", net)
                continue
            source = self.new.driver.get(net)
            if source is None:
                sys.exit(f"eco_patch: net {net} of a changed cone has no driver")
            name, pin = source
            if self.new.is_sequential(name):
                if name not in self.layout.cells:
                    sys.exit(f"eco_patch: register or macro {name} is not in the layout")
                leaves[net] = ("pin", name, pin)
                continue
            if self.new_hash[net] in self.by_hash:
                reused[net] = self.by_hash[self.new_hash[net]]
                continue
            master, pins = self.new.cells[name]
            copied[net] = name
            for input_pin, input_net in pins.items():
                if self.directions[master].get(input_pin) == "INPUT":
                    stack.append(input_net)
        return copied, reused, leaves

    def outputs(self, copied):
        cells = sorted(set(copied.values()))
        nets = sorted({net for name in cells for pin, net in self.new.cells[name][1].items()
                       if self.directions[self.new.cells[name][0]].get(pin) == "OUTPUT"})
        return cells, nets

    def new_net(self, net):
        return self.prefix + "n" + net.strip("_")

    def new_cell(self, name):
        return self.prefix + name.strip("_").replace("$", "_")

    def netlist(self, endpoints, path):
        """The old netlist with the cones of the end points, for the comparison"""
        copied, reused, leaves = self.cones(endpoints)

        def old_net(net):
            if net in copied:
                return self.new_net(net)
            if net in reused:
                return reused[net]
            kind = leaves[net]
            if kind[0] == "port":
                return kind[1]
            return self.old.cells[kind[1]][1][kind[2]]

        with open(self.old_path) as handle:
            text = handle.read()
        for end in endpoints:
            name, pin = end
            pattern = re.compile(r"(" + re.escape(verilog_name(name)) + r"\s*\((?:[^;]*?))\." + pin + r"\(([^)]*)\)", re.S)
            text, count = pattern.subn(lambda match: match.group(1) + f".{pin}({verilog_name(old_net(self.ends[end]))})", text, count=1)
            if count != 1:
                sys.exit(f"eco_patch: can't find {name}/{pin} in {self.old_path}")
        cells, nets = self.outputs(copied)
        wires = "".join(f"  wire {verilog_name(self.new_net(net))};\n" for net in nets)
        lines = []
        for name in cells:
            master, pins = self.new.cells[name]
            connections = []
            for pin, pin_net in sorted(pins.items()):
                direction = self.directions[master].get(pin)
                if direction == "OUTPUT":
                    connections.append(f".{pin}({verilog_name(self.new_net(pin_net))})")
                elif direction == "INPUT":
                    connections.append(f".{pin}({verilog_name(old_net(pin_net))})")
            lines.append(f"  {master} {verilog_name(self.new_cell(name))} ({', '.join(connections)});\n")
        # Wires are declared ahead of every use
        start = text.index("\n  wire ") + 1
        end = text.rindex("endmodule")
        with open(path, "w") as handle:
            handle.write(text[:start] + wires + text[start:end] + "".join(lines) + text[end:])
        return copied, reused, leaves

    def tcl(self, endpoints, path, sources):
        copied, reused, leaves = self.cones(endpoints)

        def reference(net):
            if net in copied:
                return f"new {tcl_name(self.new_net(net))}"
            if net in reused:
                return f"net {tcl_name(reused[net])}"
            kind = leaves[net]
            if kind[0] == "port":
                return f"port {tcl_name(kind[1])}"
            return f"pin {tcl_name(kind[1])} {kind[2]}"

        with open(path, "w") as tcl:
            tcl.write(f"# Generated by scripts/eco_patch.py from {sources}\n")
            cells, nets = self.outputs(copied)
            for net in nets:
                tcl.write(f"eco_net {tcl_name(self.new_net(net))}\n")
            for name in cells:
                master, pins = self.new.cells[name]
                tcl.write(f"eco_cell {tcl_name(self.new_cell(name))} {master}\n")
                for pin, pin_net in sorted(pins.items()):
                    direction = self.directions[master].get(pin)
                    if direction == "OUTPUT":
                        tcl.write(f"eco_pin {tcl_name(self.new_cell(name))} {pin} new {tcl_name(self.new_net(pin_net))}\n")
                    elif direction == "INPUT":
                        tcl.write(f"eco_pin {tcl_name(self.new_cell(name))} {pin} {reference(pin_net)}\n")
            for end in sorted(endpoints):
                tcl.write(f"eco_endpoint {tcl_name(end[0])} {end[1]} {reference(self.ends[end])}\n")
        return copied, reused, leaves


def endpoint(point, new):
    if point in new.outputs:
        sys.exit(f"eco_patch: output port {point} differs; only register inputs are patched")
    name, _, kind = point.rpartition(":")
    if name not in new.cells or kind != "data" or not re.match(r"^(DFF|SDF)", new.cells[name][0]):
        sys.exit(f"eco_patch: can't patch the point {point}")
    return (name, "D")


def main():
    parser = argparse.ArgumentParser()
    for option in ("--old", "--new", "--layout", "--compare", "--work", "--prefix", "--tcl", "--report"):
        parser.add_argument(option, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rounds", type=int, default=10)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)
    patch = Patch(old, new, layout, directions, args.prefix)
    patch.old_path = args.old

    # Rounds of comparison, each adding the points that still differ
    endpoints = set()
    history = []
    for round_number in range(1, args.rounds + 1):
        netlist = f"{args.work}/patched_{round_number}.v"
        patch.netlist(sorted(endpoints), netlist)
        folder = f"{args.work}/compare_{round_number}"
        command = " ".join([args.compare] + [shlex.quote(path) for path in (netlist, args.new, folder)])
        status = subprocess.call(command, shell=True)
        if status == 0:
            history.append((round_number, 0))
            break
        if status != 1:
            sys.exit(f"eco_patch: the comparison of round {round_number} gave no answer (exit {status})")
        with open(f"{folder}/differences.txt") as handle:
            points = {endpoint(line.strip(), new) for line in handle if line.strip()}
        fresh = points - endpoints
        if not fresh:
            sys.exit(f"eco_patch: round {round_number} finds only points already patched: the patch is wrong")
        endpoints |= fresh
        history.append((round_number, len(fresh)))
    else:
        sys.exit(f"eco_patch: still different after {args.rounds} rounds")

    ordered = sorted(endpoints)
    copied, reused, leaves = patch.tcl(ordered, args.tcl, f"{args.old}, {args.new} and {args.layout}")
    masters = defaultdict(int)
    for name in set(copied.values()):
        masters[new.cells[name][0]] += 1
    with open(args.report, "w") as report:
        report.write(f"comparison rounds: {len(history)} (" +
                     ", ".join(f"round {number}: {count} new points" if count else f"round {number}: equal"
                               for number, count in history) + ")\n")
        report.write(f"changed end points: {len(ordered)}\n")
        for end in ordered:
            report.write(f"  {end[0]}/{end[1]}\n")
        report.write(f"cells copied from the new netlist: {len(set(copied.values()))}\n")
        for master in sorted(masters):
            report.write(f"  {master} {masters[master]}\n")
        report.write(f"nets reused from the layout: {len(reused)}\n")
        report.write(f"leaves: {sum(1 for kind in leaves.values() if kind[0] == 'port')} input ports, "
                     f"{sum(1 for kind in leaves.values() if kind[0] == 'pin')} register or macro outputs\n")
    print(f"eco_patch: {len(ordered)} changed end points, {len(set(copied.values()))} cells copied, {len(reused)} nets reused, "
          f"equal after {len(history)} comparisons")


if __name__ == "__main__":
    main()
