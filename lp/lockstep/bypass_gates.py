#!/usr/bin/env python3
"""Bypass the clock gates of the idle groups and memories in a copy of a netlist.

The gates are those of idle_gates.txt, which make_lockstep.py writes, and
those whose instance names match one of the patterns (* for any text). Each
is replaced by a wire from its clock input to its output, so the copy clocks
those registers and macro pins in every cycle, as 1.2 does. Tying the enable
high is not enough, because the gate's latch may power up closed. A listed
gate that the netlist lacks, or a pattern that matches none, stops the
script.

    python3 lp/lockstep/bypass_gates.py NETLIST GATE_LIST OUT [PATTERN..]
"""

import fnmatch
import re
import sys

PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist_path, gate_path, out_path = sys.argv[1:4]
    text = open(netlist_path).read()
    gates = [line.strip() for line in open(gate_path) if line.strip() and not line.startswith("#")]
    present = re.findall(r"^\s*ICG\w+\s+\\(\S+)", text, re.M)
    for pattern in sys.argv[4:]:
        matched = [gate for gate in present if fnmatch.fnmatchcase(gate, pattern) and gate not in gates]
        if not matched:
            sys.exit(f"bypass_gates: {pattern} matches no further gate in {netlist_path}")
        gates += matched

    for gate in gates:
        instance = re.compile(r"^\s*ICG\w+\s+" + re.escape("\\" + gate) + r"\s*\(([^;]*)\);", re.M)
        match = instance.search(text)
        if match is None:
            sys.exit(f"bypass_gates: no gate {gate} in {netlist_path}")
        pins = dict(PIN.findall(match.group(1)))
        wire = f"  assign {pins['GCLK']} = {pins['CLK']};"
        text = text[:match.start()] + "\n" + wire + text[match.end():]

    with open(out_path, "w") as out:
        out.write(f"// Written by lp/lockstep/bypass_gates.py from {netlist_path}\n")
        out.write(text)
    print(f"bypass_gates: {len(gates)} gates bypassed")


if __name__ == "__main__":
    main()
