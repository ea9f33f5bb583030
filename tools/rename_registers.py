#!/usr/bin/env python3
"""Give the flip-flops of a gatesyn netlist the names of another synthesis.

    python3 tools/rename_registers.py NETLIST REGISTER_MAP LADDER REFERENCE_LADDER OUT

REGISTER_MAP has one line a flip-flop bit of the netlist's RTL: its name,
then the reference register and bit that it holds (lp/lockstep's
register_map.txt). The two ladders (ladder.txt of each synthesis's stages)
give each RTL bit its instance. A flip-flop whose reference bit has an
instance of another name in the reference synthesis takes that name, so
that eqcheck pairs it by name. Only names change.
"""

import math
import re
import sys
from collections import defaultdict

SOURCE = re.compile(r"^(.*?)((?:\[\d+\])*)$")


def kept(path):
    """RTL bit and instance of every kept flip-flop, and every bit listed, of a ladder."""
    instances = {}
    listed = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) < 3 or fields[1] not in ("kept", "removed"):
            continue
        listed.append(fields[0])
        if fields[1] == "kept":
            instances[fields[0]] = fields[2]
    return instances, listed


def split(source):
    """Base name and trailing indices: u_chain0.ring_q[3][1][57] gives u_chain0.ring_q and [3, 1, 57]."""
    head = source.rsplit(".", 1)
    match = SOURCE.match(head[-1])
    base = match.group(1) if len(head) == 1 else f"{head[0]}.{match.group(1)}"
    return base, [int(index) for index in re.findall(r"\d+", match.group(2))]


def by_bit(path):
    """Reference instances by (register, bit), a register array's bit counted as in register_map.txt."""
    instances, listed = kept(path)
    sizes = defaultdict(list)
    for source in listed:
        base, indices = split(source)
        size = sizes[base]
        while len(size) < len(indices):
            size.append(0)
        for place, index in enumerate(indices):
            size[place] = max(size[place], index + 1)
    table = {}
    for source, instance in instances.items():
        base, indices = split(source)
        if len(indices) <= 1:
            table[(base, indices[0] if indices else 0)] = instance
            continue
        *elements, bit = indices
        shape = sizes[base][:-1]
        linear = 0
        for index, size in zip(elements, shape):
            linear = linear * size + index
        table[(base, (math.prod(shape) - 1 - linear) * sizes[base][-1] + bit)] = instance
    return table


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    netlist_path, map_path, ladder_path, reference_path, out_path = sys.argv[1:]
    own, _ = kept(ladder_path)
    reference = by_bit(reference_path)

    renames = {}
    unmatched = 0
    for line in open(map_path):
        if line.startswith("#") or not line.strip():
            continue
        flop, register, bit = line.split()
        instance = own.get(flop)
        target = reference.get((register, int(bit)))
        if instance is None or target is None:
            unmatched += 1
            continue
        if instance != target:
            renames[instance] = target

    targets = list(renames.values())
    if len(set(targets)) != len(targets):
        sys.exit("rename_registers: two flip-flops would take one name")

    text = open(netlist_path).read()
    declared = set(re.findall(r"^\s*\w+\s+\\(\S+)\s*\(", text, re.M))
    clashes = (set(targets) & declared) - set(renames)
    if clashes:
        sys.exit(f"rename_registers: {len(clashes)} names are taken already, such as {sorted(clashes)[0]}")
    missing = set(renames) - declared
    if missing:
        sys.exit(f"rename_registers: {len(missing)} flip-flops are not in the netlist, such as {sorted(missing)[0]}")

    def rename(match):
        name = match.group(2)
        return f"{match.group(1)}\\{renames.get(name, name)}{match.group(3)}"

    text = re.sub(r"^(\s*\w+\s+)\\(\S+)(\s*\()", rename, text, flags=re.M)
    with open(out_path, "w") as out:
        out.write(f"// Written by tools/rename_registers.py from {netlist_path}\n")
        out.write(text)
    print(f"rename_registers: {len(renames)} flip-flops renamed, {unmatched} bits of the map without an instance")


if __name__ == "__main__":
    main()
