#!/usr/bin/env python3
"""A 1.2 patch whose read clear is rebuilt from the earliest nets of 1.1.

    eco2_tree.py --layout LAYOUT.v --new NEW.v --def LAYOUT.def --spares SPARES.txt --liberty A.lib..
                 --lef A.lef.. --timing NET_TIMING.txt --pins PIN_TIMING.txt --patch PATCH.tcl
                 --patch-report PATCH.txt --tcl OUT.tcl --report OUT.txt

The default patch (scripts/eco2_patch.py) ORs the read clear, made from two
late nets, into the write clear. Here the read clear is the AND of the
fastest cover of its literals (scripts/eco2_bound.py), joined by a NAND2 and
NOR2 tree in the literals' polarities into two inverted signals. Loads whose
count-side input has little time take the clear there, through an OAI21 with
an inverter on the count bit (count bit or clear); the others take the write
clear ORed with the clear by an AO22. The other fixes of the default patch
are kept. Every gate goes to the free spare that can make its function
nearest the centre of the cells that it joins, the gates with the least
time first.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco2_bound import Stimulus as BiasedStimulus, clear_terms, fastest_cover, polar_tree, read_pin_timing  # noqa: E402
from eco2_patch import GATE_DELAY_PS, Model, read_functions, read_places, read_spares  # noqa: E402
from eco_patch import Netlist, read_lef_directions  # noqa: E402

# Loads whose count-side input is required before this take an OAI21 tap
TAP_BEFORE_PS = 650.0

# Spare functions that make each gate, with the pins that its inputs take;
# pins left out stay on the group's tie net (low)
FORMS = {
    "INV": [("INV", ("A",))],
    "NAND2": [("NAND2", ("A", "B")), ("AOI21", ("A1", "A2")), ("OAI21", ("A1", "B"))],
    "NOR2": [("NOR2", ("A", "B")), ("AOI21", (("A1", "A2"), "B"))],
    "OAI21": [("OAI21", ("A1", "A2", "B"))],
    "AOI21": [("AOI21", ("A1", "A2", "B"))],
    "AO22": [("AO22", (("A1", "A2"), ("B1", "B2")))],
}


def fail(message):
    sys.exit(f"eco2_tree: {message}")


def read_default_patch(path):
    """Spare gates and load moves of the default patch, by new net"""
    gates = defaultdict(dict)
    outputs = {}
    moves = []
    for line in open(path):
        if line.startswith("#") or line.startswith("eco_net") or not line.strip():
            continue
        match = re.match(r"eco_connect \{(\S+)\} (\S+) \{(\S+)\}$", line.strip())
        if not match:
            fail(f"unparsed line in {path}: {line.strip()}")
        cell, pin, net = match.groups()
        if cell.startswith("spare_"):
            if pin == "Y":
                outputs[cell] = net
            else:
                gates[cell][pin] = net
        else:
            moves.append((cell, pin, net))
    return gates, outputs, moves


def main():
    parser = argparse.ArgumentParser()
    for name in ("layout", "new", "def", "spares", "timing", "pins", "patch", "patch-report", "tcl", "report"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    netlist = Netlist(arguments.layout, directions)
    literals, terms, _, _, _, _ = clear_terms(netlist, directions, arguments.liberty, getattr(arguments, "def"),
                                              arguments.timing, arguments.seed)
    best = fastest_cover(terms, literals)
    if best is None:
        fail("the layout's nets do not cover the literals of the read clear")
    _, cover = best
    reach, gate_count, signals = polar_tree(cover, arguments.seed)

    # The default patch: its clear fix is the one whose new net reaches the
    # most loads, and the rest is kept
    old_gates, old_outputs, old_moves = read_default_patch(arguments.patch)
    load_count = defaultdict(int)
    for _, _, net in old_moves:
        load_count[net] += 1
    clear_net = max(load_count, key=lambda net: (load_count[net], net))
    clear_loads = [(cell, pin) for cell, pin, net in old_moves if net == clear_net]
    write_clear = {netlist.cells[cell][1][pin] for cell, pin in clear_loads}
    if len(write_clear) != 1:
        fail(f"the clear's loads sit on {len(write_clear)} nets")
    write_clear = write_clear.pop()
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

    # Gates: (function, {role: net}, output)
    gates = []
    counter = [0]

    def fresh():
        counter[0] += 1
        return f"{arguments.prefix}n{counter[0]}"

    built = {}

    def net_of(signal):
        _, _, node = signal
        if isinstance(node, str):
            return node
        key = id(node)
        if key in built:
            return built[key]
        function, inputs = node
        nets = [net_of(item) for item in inputs]
        out = fresh()
        gates.append((function, nets, out))
        built[key] = out
        return out

    first, second = signals
    upper, lower = net_of(first), net_of(second)

    # Where each clear load takes the read clear
    required = {pin: value for pin, _, _, _, value in read_pin_timing(arguments.pins)}
    moves = []
    late_loads = []
    clear_or = None
    for cell, pin in clear_loads:
        master, pins = netlist.cells[cell]
        inputs = [other for other in sorted(pins) if directions[master].get(other) == "INPUT"]
        sides = [other for other in inputs if other != pin]
        side_required = required.get(f"{cell}/{sides[0]}") if len(sides) == 1 else None
        if side_required is not None and side_required < TAP_BEFORE_PS:
            count_bit = fresh()
            gates.append(("INV", [pins[sides[0]]], count_bit))
            tap = fresh()
            gates.append(("OAI21", [upper, lower, count_bit], tap))
            moves.append((cell, sides[0], tap))
        else:
            late_loads.append((cell, pin))
    if late_loads:
        read_clear = fresh()
        gates.append(("NOR2", [upper, lower], read_clear))
        clear_or = fresh()
        gates.append(("AO22", [write_clear, read_clear], clear_or))
        moves += [(cell, pin, clear_or) for cell, pin in late_loads]

    # The other fixes of the default patch, on new net names
    renamed = {}
    for cell in sorted(old_outputs, key=lambda cell: int(old_outputs[cell][len(arguments.prefix) + 1:])):
        if old_outputs[cell] in clear_cone:
            continue
        renamed[old_outputs[cell]] = fresh()
    for cell, out in old_outputs.items():
        if out in clear_cone:
            continue
        kind = netlist.cells[cell][0].split("x")[0].split("_")[0]
        kind = "INV" if kind.startswith("INV") else kind
        roles = old_gates[cell]
        order = {"INV": ("A",), "AOI21": ("A1", "A2", "B"), "OAI21": ("A1", "A2", "B"), "NAND2": ("A", "B"),
                 "NOR2": ("A", "B")}.get(kind)
        if order is None:
            fail(f"kept gate {cell} of kind {kind} is not handled")
        gates.append((kind, [renamed.get(roles[role], roles[role]) for role in order], renamed[out]))
    for cell, pin, net in old_moves:
        if net not in clear_cone:
            moves.append((cell, pin, renamed[net]))

    # Spares, the gates with the least time first. Each gate takes the free
    # spare that can make its function nearest the centre of the cells that
    # it joins: the drivers of the layout nets in its input cone and the
    # loads in its output cone. Slack is estimated from the layout's arrival
    # times and the required times of the loads, at the patch script's gate
    # delays, without wire.
    places = read_places(getattr(arguments, "def"))
    spares = read_spares(arguments.spares)
    timing = {}
    for line in open(arguments.timing):
        words = line.split()
        timing[words[0]] = max(float(words[1]), float(words[2]))
    delay = {"INV": GATE_DELAY_PS["INV"], "AO22": GATE_DELAY_PS["AO22"]}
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
                arrival[net] = max(arrive(item) for item in nets) + delay.get(function, GATE_DELAY_PS["NAND2"])
            else:
                arrival[net] = timing.get(net, 0.0)
        return arrival[net]

    load_required = {}
    for cell, pin, net in moves:
        value = required.get(f"{cell}/{pin}", 1e4)
        load_required[net] = min(load_required.get(net, 1e4), value)
    required_at = {}

    def require(net):
        if net not in required_at:
            value = load_required.get(net, 1e4)
            for out in consumers[net]:
                value = min(value, require(out) - delay.get(producer[out][0], GATE_DELAY_PS["NAND2"]))
            required_at[net] = value
        return required_at[net]

    anchors = {}

    def fan_in(net):
        if net in producer:
            result = []
            for item in producer[net][1]:
                result += fan_in(item)
            return result
        cell = netlist.driver.get(net, (None,))[0]
        return [places[cell]] if cell in places else []

    def fan_out(net):
        result = [places[cell] for cell, _, moved in moves if moved == net]
        for out in consumers[net]:
            result += fan_out(out)
        return result

    for function, nets, out in gates:
        inputs = []
        for net in nets:
            inputs += fan_in(net)
        anchors[out] = (inputs, fan_out(out))
    order = sorted(gates, key=lambda gate: (require(gate[2]) - arrive(gate[2]), gate[2]))

    used = set()
    assignments = []
    for function, nets, out in order:
        inputs, outputs = anchors[out]
        if not inputs or not outputs:
            fail(f"gate to {out} has no placed connection")
        centre_in = (sum(x for x, _ in inputs) / len(inputs), sum(y for _, y in inputs) / len(inputs))
        centre_out = (sum(x for x, _ in outputs) / len(outputs), sum(y for _, y in outputs) / len(outputs))
        centre = ((centre_in[0] + centre_out[0]) / 2, (centre_in[1] + centre_out[1]) / 2)
        options = []
        for kind, roles in FORMS[function]:
            for spare in spares:
                if spare["kind"] == kind and spare["name"] not in used:
                    distance = abs(spare["x"] - centre[0]) + abs(spare["y"] - centre[1])
                    options.append((distance, FORMS[function].index((kind, roles)), spare["name"], spare, roles))
        if not options:
            fail(f"no free spare for {function}")
        _, _, _, spare, roles = min(options, key=lambda option: option[:3])
        used.add(spare["name"])
        inputs_by_pin = {}
        for role, net in zip(roles, nets):
            for pin in (role if isinstance(role, tuple) else (role,)):
                inputs_by_pin[pin] = net
        assignments.append((spare, inputs_by_pin, out, centre, function))

    # The patched netlist against the new synthesis, every register
    functions = read_functions(arguments.liberty)
    for spare, inputs, out, _, _ in assignments:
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
    new = Model(Netlist(arguments.new, directions), directions, functions, "new")
    new_ends = new.endpoint_nets()
    patched_ends = patched.endpoint_nets()
    if set(new_ends) != set(patched_ends):
        fail("the registers of the two netlists differ")
    for seed in (arguments.seed + 1, arguments.seed + 2):
        stimulus = BiasedStimulus(seed)
        new_values = new.evaluate(list(new_ends.values()), stimulus, stimulus.mask)
        patched_values = patched.evaluate(list(patched_ends.values()), stimulus, stimulus.mask)
        wrong = sorted(name for name in new_ends if new_values[new_ends[name]] != patched_values[patched_ends[name]])
        if wrong:
            fail(f"the patched netlist differs from the new synthesis at {len(wrong)} registers: "
                 f"{' '.join(wrong[:8])}")

    # Outputs
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco2_tree.py: spare cells wired to the layout's nets\n")
        for _, _, out, _, _ in sorted(assignments, key=lambda item: int(item[2][len(arguments.prefix) + 1:])):
            handle.write(f"eco_net {{{out}}}\n")
        for spare, inputs, out, _, _ in assignments:
            for pin in sorted(inputs):
                handle.write(f"eco_connect {{{spare['name']}}} {pin} {{{inputs[pin]}}}\n")
            handle.write(f"eco_connect {{{spare['name']}}} Y {{{out}}}\n")
        for cell, pin, net in moves:
            handle.write(f"eco_connect {{{cell}}} {pin} {{{net}}}\n")

    head = []
    for line in open(arguments.patch_report):
        if line.startswith("fixes: "):
            break
        if line.strip():
            head.append(line.rstrip("\n"))
    head.append("the patched layout netlist equals the new synthesis at all "
                f"{len(patched_ends)} registers on 2 x {BiasedStimulus(0).mask.bit_length()} vectors biased to the "
                "read clear (simulation; the proof is sign-off's equivalence check)")
    head.append("")
    head.append(f"read clear rebuilt from {len(cover)} nets: " + " ".join(net for _, net, _ in cover))
    head.append(f"tree: {gate_count} gates, the clear at the taps at {reach:.1f} ps by the 30 ps model; "
                f"loads with a count-side input required before {TAP_BEFORE_PS:.0f} ps take an OAI21 tap")
    head.append(f"spares used: {len(assignments)}")
    head.append("  spare group cell x_um y_um output inputs centre_x centre_y distance_um")
    for spare, inputs, out, centre, function in assignments:
        distance = abs(spare["x"] - centre[0]) + abs(spare["y"] - centre[1])
        head.append(f"  {spare['name']} {spare['group']} {spare['master']} {spare['x']:.3f} {spare['y']:.3f} {out} "
                    + ",".join(f"{pin}={net}" for pin, net in sorted(inputs.items()))
                    + f" {centre[0]:.1f} {centre[1]:.1f} {distance:.1f}")
    head.append(f"load pins moved: {len(moves)}")
    head += [f"  {cell}/{pin} -> {net}" for cell, pin, net in moves]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(head) + "\n")
    groups = sorted({spare["group"] for spare, *_ in assignments})
    print(f"eco2_tree: {len(assignments)} spares in {len(groups)} groups ({' '.join(groups)}), "
          f"{len(moves)} load pins moved")


if __name__ == "__main__":
    main()
