#!/usr/bin/env python3
"""Build the reference comparison of the speed grade with the 1.3 design.

The reference copy (1.3 with the grade's time constants) is renamed with the
prefix ref_ and placed beside the bench's design, as for the 1.3 lockstep.
The units named with --units (instance paths, u_chain?.u_correlator) must
have the same sources in both copies; their registers, arrays and memory
contents are compared cycle for cycle, each unit with the cycle offset given
after its name (u_deskew:2 compares the grade's registers with the
reference's of two cycles before).

    python3 hs/compare/make_compare.py --reference DIR --candidate DIR
        --units UNIT[:OFFSET].. --models FILE.. --cell-model FILE --out DIR
"""

import argparse
import fnmatch
import importlib.util
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GENERATOR = "hs/compare/make_compare.py"
DUT = "foxglove_brp_tb.dut"
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^;]|\n)*?\))?\s+(u_\w+)\s*\(", re.M)
COMMAND_INPUTS = ("cmd_data", "cmd_first", "cmd_last", "cmd_valid")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def lockstep_module():
    path = ROOT / "lp" / "lockstep" / "make_lockstep.py"
    spec = importlib.util.spec_from_file_location("make_lockstep", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def module_files(sources):
    """Module name to the file that defines it."""
    found = {}
    for source in sources:
        for name in re.findall(r"^\s*(?:module|package)\s+(\w+)", Path(source).read_text(), re.M):
            found[name] = Path(source)
    return found


def instance_paths(top, files):
    """Every instance below the top that sits outside a generate block, as a
    dotted path, with its module."""
    paths = {}
    pending = [("", top)]
    while pending:
        prefix, module = pending.pop()
        if module not in files:
            continue
        for child, name in INSTANCE.findall(COMMENT.sub("", files[module].read_text())):
            path = f"{prefix}{name}"
            paths[path] = child
            pending.append((path + ".", child))
    return paths


def unit_files(module, files):
    """Files that make up one module: its own, those of the modules below it
    and of the packages they use."""
    wanted = {module}
    seen = set()
    while wanted - seen:
        module = sorted(wanted - seen)[0]
        seen.add(module)
        if module not in files:
            continue
        text = COMMENT.sub("", files[module].read_text())
        for child, _ in INSTANCE.findall(text):
            if child in files:
                wanted.add(child)
        for package in re.findall(r"\b(\w+)::", text):
            if package in files:
                wanted.add(package)
    return sorted(files[module].name for module in seen if module in files)


def file_named(modules, name):
    return next(path for path in modules.values() if path.name == name)


def parse_units(specs):
    units = []
    for spec in specs:
        name, _, offset = spec.partition(":")
        if offset and not offset.isdigit():
            sys.exit(f"make_compare: bad offset in {spec}, a number of cycles of 0 or more is expected")
        units.append((name, int(offset or 0)))
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--units", nargs="*", default=[])
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--cell-model", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lockstep = lockstep_module()
    out = Path(options.out)
    (out / "reference").mkdir(parents=True, exist_ok=True)
    top, reference_sources, _ = lockstep.design_files(options.reference)
    candidate_top, candidate_sources, bench = lockstep.design_files(options.candidate)
    if candidate_top != top:
        sys.exit("make_compare: the two designs have different tops")

    # Units with the same sources in both copies
    reference_modules = module_files(reference_sources)
    candidate_modules = module_files(candidate_sources)
    units = parse_units(options.units)
    reference_paths = instance_paths(top, reference_modules)
    candidate_paths = instance_paths(top, candidate_modules)
    unit_offset = {}
    for pattern, offset in units:
        matched = [path for path in sorted(reference_paths) if fnmatch.fnmatchcase(path, pattern)]
        if not matched:
            sys.exit(f"make_compare: no instance of the reference matches {pattern}")
        for path in matched:
            if path not in candidate_paths:
                sys.exit(f"make_compare: the candidate has no instance {path}")
            reference_files = unit_files(reference_paths[path], reference_modules)
            candidate_files = unit_files(candidate_paths[path], candidate_modules)
            if reference_files != candidate_files:
                sys.exit(f"make_compare: {path} is made of {candidate_files} in the candidate "
                         f"and of {reference_files} in the reference")
            changed = [file for file in reference_files
                       if file_named(reference_modules, file).read_bytes() != file_named(candidate_modules, file).read_bytes()]
            if changed:
                sys.exit(f"make_compare: {path} is listed as unchanged, but {' '.join(changed)} differs")
            unit_offset[path] = offset
    unit_offset = {path: offset for path, offset in unit_offset.items()
                   if not any(path.startswith(other + ".") for other in unit_offset)}

    # Register lists
    model_names = [Path(model).stem for model in options.models]
    stubs = out / "gate_cells.v"
    lockstep.gate_stubs(reference_sources + candidate_sources, stubs)
    reference = lockstep.elaborate(top, reference_sources, options.models, stubs, out / "reference.json",
                                   out / "reference.log")
    candidate = lockstep.elaborate(top, candidate_sources, options.models, stubs, out / "candidate.json",
                                   out / "candidate.log")
    reference_registers = lockstep.registers(reference, model_names)
    candidate_registers = lockstep.registers(candidate, model_names)

    compared = {}
    for name, entry in reference_registers.items():
        unit = next((path for path in unit_offset if name.startswith(path + ".")), None)
        if unit is None:
            continue
        other = candidate_registers.get(name)
        if other != entry:
            sys.exit(f"make_compare: {name} of the unchanged unit {unit} is {other} in the candidate, {entry} in the reference")
        compared[name] = dict(entry, offset=unit_offset[unit])

    ports = reference["ports"]
    candidate_ports = {name: (port["direction"], len(port["bits"])) for name, port in candidate["ports"].items()}
    if {name: (port["direction"], len(port["bits"])) for name, port in ports.items()} != candidate_ports:
        sys.exit("make_compare: the ports differ")

    with open(out / "registers.txt", "w") as listing:
        listing.write(f"# Generated by {GENERATOR}: name, kind, bits, clock, offset in cycles\n")
        for name in sorted(compared):
            entry = compared[name]
            listing.write(f"{name} {entry['kind']} {entry['width'] * entry.get('size', 1)} {entry['domain']} "
                          f"{entry['offset']}\n")

    # Reference instance
    # The command inputs come from the harness, which replays the words that
    # the bench's design took; every other input is the bench's own.
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    lines = [f"// Generated by {GENERATOR}: the reference on the bench's inputs", ""]
    for name in outputs:
        width = len(ports[name]["bits"])
        lines.append(f"wire {f'[{width - 1}:0] ' if width > 1 else ''}ref_{name};")
    lines.append("")
    lines.append(f"ref_{top} reference (")
    connections = [f"  .{name} ({'replay_' + name if name in COMMAND_INPUTS else DUT + '.' + name})"
                   for name in inputs]
    connections += [f"  .{name} (ref_{name})" for name in outputs]
    lines.append(",\n".join(connections))
    lines.append(");")
    (out / "compare_reference.svh").write_text("\n".join(lines) + "\n")

    # Unit comparisons, one block a clock
    clocks = sorted({entry["domain"] for entry in compared.values()})
    lines = [f"// Generated by {GENERATOR}: unit registers on the falling edge of each clock", ""]
    lines.append(f"localparam int UNIT_CLOCKS = {max(len(clocks), 1)};")
    lines.append("string unit_clock_name [UNIT_CLOCKS] = '{" + (", ".join(f'"{clock}"' for clock in clocks) or '""')
                 + "};")
    lines.append("longint unit_clock_cycles [UNIT_CLOCKS];")
    counts = {kind: sum(1 for entry in compared.values() if entry["kind"] == kind)
              for kind in ("register", "array", "memory")}
    listed = " ".join(f"{unit}" + (f"+{offset}" if offset else "") for unit, offset in sorted(unit_offset.items()))
    bits = {kind: sum(entry["width"] * entry.get("size", 1) for entry in compared.values() if entry["kind"] == kind)
            for kind in ("register", "array", "memory")}
    lines.append(f'localparam string UNITS_COMPARED = "{counts["register"]} registers ({bits["register"]} bits), '
                 f'{counts["array"]} register arrays ({bits["array"]} bits), {counts["memory"]} memory contents '
                 f'({bits["memory"]} bits) of {len(unit_offset)} units: {listed}";')
    for index, clock in enumerate(clocks):
        lines.append("")
        delayed = [name for name in sorted(compared) if compared[name]["domain"] == clock and compared[name]["offset"]]
        for number, name in enumerate(delayed):
            bits = compared[name]["width"] * compared[name].get("size", 1)
            lines.append(f"logic [{bits - 1}:0] delayed_{index}_{number} [{compared[name]['offset']}];")
        lines.append(f"always @(negedge {DUT}.{clock}) begin")
        lines.append(f"  unit_clock_cycles[{index}]++;")
        for name in sorted(compared):
            entry = compared[name]
            if entry["domain"] != clock:
                continue
            bits = entry["width"] * entry.get("size", 1)
            shown = ('"(contents)", "(contents)"' if entry["kind"] == "memory" else None)
            if entry["offset"]:
                # The reference's value of offset cycles before, kept as a bit stream
                history = f"delayed_{index}_{delayed.index(name)}"
                offset = entry["offset"]
                lines.append("  begin")
                lines.append(f"    logic [{bits - 1}:0] design_bits;")
                lines.append(f"    design_bits = {{>>{{{DUT}.{name}}}}};")
                lines.append(f"    if (unit_clock_cycles[{index}] > {offset} && unit_compared({offset}) && "
                             f"((design_bits ==? {history}[{offset - 1}]) !== 1'b1))")
                lines.append(f'      unit_differ("{entry["kind"]} {name}", "{clock}", '
                             + (shown or f'$sformatf("%h", design_bits), $sformatf("%h", {history}[{offset - 1}])')
                             + ");")
                lines.append(f"    for (int step = {offset - 1}; step > 0; step--) {history}[step] = {history}[step - 1];")
                lines.append(f"    {history}[0] = {{>>{{reference.{name}}}}};")
                lines.append("  end")
            elif entry["kind"] == "register":
                lines.append(f"  if (({DUT}.{name} ==? reference.{name}) !== 1'b1)")
                lines.append(f'    unit_differ("register {name}", "{clock}", $sformatf("%h", {DUT}.{name}), '
                             f'$sformatf("%h", reference.{name}));')
            else:
                lines.append("  begin")
                lines.append(f"    logic [{bits - 1}:0] design_bits, reference_bits;")
                lines.append(f"    design_bits = {{>>{{{DUT}.{name}}}}};")
                lines.append(f"    reference_bits = {{>>{{reference.{name}}}}};")
                lines.append("    if ((design_bits ==? reference_bits) !== 1'b1)")
                lines.append(f'      unit_differ("{entry["kind"]} {name}", "{clock}", '
                             + (shown or '$sformatf("%h", design_bits), $sformatf("%h", reference_bits)') + ");")
                lines.append("  end")
        lines.append("end")
    (out / "compare_units.svh").write_text("\n".join(lines) + "\n")

    # Simulation file list
    copies = lockstep.rename(reference_sources, out / "reference")
    with open(out / "files.f", "w") as listing:
        for path in candidate_sources + [str(copy) for copy in copies] + options.models + [options.cell_model]:
            listing.write(f"{path}\n")
        for path in bench["files"]:
            listing.write(f"{path}\n")
        listing.write(f"+incdir+{out}\n")
        listing.write("hs/compare/hs_compare.sv\n")
    print(f"make_compare: {len(compared)} registers and arrays of {len(unit_offset)} unchanged units "
          f"({counts}), clocks {' '.join(clocks) or 'none'}")


if __name__ == "__main__":
    main()
