#!/usr/bin/env python3
"""Register gating report of the workload: load and valid fractions per register group."""

import argparse
import math
import re
import sys
from collections import defaultdict

DUT = "foxglove_brp_tb.dut."
CLOCK = "core_clk"
FLOP_CELLS = ("SDFH", "DFF", "ASYNC_DFF")
GATE_FLOPS = 32
MACRO_EDGE_J = 1.345e-12
UNKNOWN = re.compile("[xXzZ]")
BRACES = re.compile(r"\{([^}]+)\}")
SLICE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")


class ReportError(Exception):
    pass


# Register groups
# A part is one gate's worth of a group in one unit: its registers (regular
# expressions relative to the unit, trailing indices free) and either a load
# condition or, for registers that load every cycle, the valid of the data
# they hold. Conditions are Python expressions over the dumped signals in
# braces, relative to the unit, or absolute with a leading slash.

class Part:
    def __init__(self, scope, registers, load=None, valid=None, dumped=True):
        self.scope = scope
        self.registers = registers
        self.load = load
        self.valid = valid
        self.dumped = dumped


class Group:
    def __init__(self, unit, name, parts, enable, note=""):
        self.unit = unit
        self.name = name
        self.parts = parts
        self.enable = enable
        self.note = note

    @property
    def every_cycle(self):
        return self.parts[0].load is None


def plain(condition):
    return condition.replace("{", "").replace("}", "")


def ranking_groups():
    unit = "u_ranking"
    groups = []

    def every(name, registers, valid):
        groups.append(Group(unit, name, [Part(unit, registers, valid=valid)], plain(valid), "loads every cycle"))

    def load(name, registers, condition):
        groups.append(Group(unit, name, [Part(unit, registers, load=condition)], plain(condition)))

    every("part event", ["part_event", "part_noise", "part_t"], "{part_valid} | {part_fail}")
    every("part products", ["part_high", "part_cross", "part_low"], "{part_valid}")
    every("square event", ["square_event", "square_noise", "square_t"], "{square_valid} | {square_fail}")
    every("squares", ["square"], "{square_valid}")
    every("tap event", ["tap_event", "tap_noise", "tap_t"], "{tap_valid} | {tap_fail}")
    every("tap powers", ["tap_power"], "{tap_valid}")
    every("pair event", ["pair_event", "pair_noise", "pair_t"], "{pair_valid} | {pair_fail}")
    every("pair powers", ["pair_power"], "{pair_valid}")
    load("numerators", ["acc_num"], "{pair_valid}")
    load("denominators", ["acc_den"], "{pair_valid}")
    every("accumulator event", ["acc_event"], "{acc_valid} | {acc_fail}")
    every("log event", ["log_event"], "{log_valid} | {log_fail}")
    every("logarithms", ["log_num", "log_den"], "{log_valid}")
    every("score event", ["score_event"], "{score_valid} | {score_fail}")
    every("scores", ["score", "score_used"], "{score_valid}")
    every("half event", ["half_event"], "{half_valid} | {half_fail}")
    every("half minimum", ["half_score", "half_stream", "half_upper_used"], "{half_valid}")
    every("minimum stage", ["min_event", "min_score", "min_stream"], "{min_valid} | {min_fail}")
    every("compare stage", ["compare_seq", "compare_score", "compare_drops", "compare_ahead", "compare_cand",
                            "compare_cause", "compare_stream", "compare_tx_m1", "compare_last", "compare_listed"],
          "{compare_valid} | {compare_fail}")
    load("list entries", ["list_q"], "{compare_valid} | {compare_fail}")
    load("list header", ["seq_q", "ranked_q", "count_q", "status_q", "drops_q", "tx_m1_q"],
         "{compare_valid} | {compare_fail}")
    return groups


def bank_groups():
    unit = "u_bank_ctrl"
    queue = [Part(unit, [rf"queue\[{entry}\]", f"queue_fail[{entry}:{entry}]"],
                  load=f"{{push}} & ({{queue_wr}} == {entry})") for entry in range(4)]
    return [
        Group(unit, "job queue", queue, "push & queue_wr == entry"),
        Group(unit, "read data", [Part(unit, ["read_q"], valid="{s2_word} | {s2_host}")],
              "s2_word | s2_host", "loads every cycle"),
        Group(unit, "job stage 1", [Part(unit, ["s1_job", "s1_t"], valid="{s1_word} | {s1_fail}")],
              "s1_word | s1_fail", "loads every cycle"),
        Group(unit, "job stage 2", [Part(unit, ["s2_job", "s2_t"], valid="{s2_word} | {s2_fail}")],
              "s2_word | s2_fail", "loads every cycle"),
    ]


def window_groups():
    unit = "u_window_ctrl"
    stages = [Part(unit, [rf"data_pipe\[{stage}\]"],
                   valid=f"(({{fail_pipe}} | {{open_pipe}} | {{pop_pipe}}) >> {stage}) & 1") for stage in range(7)]
    return [
        Group(unit, "control data pipe", stages, "(fail_pipe | open_pipe | pop_pipe)[stage]", "loads every cycle"),
        Group(unit, "sequence count", [Part(unit, ["seq_count"], load="{reset} | {open}")], "reset | open"),
        Group(unit, "current sequence", [Part(unit, ["current_seq", "current_cfg"], load="{open}")], "open"),
        Group(unit, "despread context", [Part(unit, ["despread_seq", "despread_cfg", "despread_cand",
                                                     "despread_rotation"], load="{despread_start}")],
              "despread_start"),
        Group(unit, "failure queue", [Part(unit, ["fail_seq", "fail_cfg", "fail_cause", "fail_drops"],
                                           load="{fail}")], "fail"),
        Group(unit, "peak stream data", [Part(unit, ["pk_seq", "pk_cfg", "pk_drops", "pk_cand", "pk_cause",
                                                     "pk_t", "pk_last"], valid="{pk_valid} | {pk_fail}")],
              "pk_valid | pk_fail", "loads every cycle"),
    ]


def host_groups():
    unit = "u_host"
    buffer = [Part(unit, [f"command_buffer[{34 * entry + 33}:{34 * entry}]"],
                   load=f"{{command_push}} & ({{command_wr}} == {entry})") for entry in range(2)]
    return [
        Group(unit, "command buffer", buffer, "command_push & command_wr == entry"),
        Group(unit, "configuration", [Part(unit, ["noise", "threshold", "config_tx_m1", "config_cand_m1"],
                                           load="{reset} | {write_now}")], "reset | write_now"),
        Group(unit, "waiting list", [Part(unit, ["wait_entry", "wait_seq", "wait_status", "wait_ranked",
                                                 "wait_count", "wait_tx_m1", "wait_drops"],
                                          load="{list_valid}")], "list_valid"),
        Group(unit, "sending list", [Part(unit, ["send_entry"], load="{list_start}")], "list_start"),
        Group(unit, "reply", [Part(unit, ["reply_data", "reply_field", "reply_bank"], load="{reply_load}")],
              "reply_load"),
        Group(unit, "result output", [Part(unit, ["res_data", "res_first", "res_last"],
                                           load="{output_free} & ({skid_valid} | {beat_fire})")],
              "output_free & (skid_valid | beat_fire)"),
        Group(unit, "result skid", [Part(unit, ["skid_data", "skid_first", "skid_last"],
                                         load="(1 - {output_free}) & {beat_fire}")],
              "~output_free & beat_fire"),
    ]


def deskew_groups():
    unit = "u_deskew"
    words = [Part(unit, [f"corr_word[{24 * lane + 23}:{24 * lane}]"], valid=f"({{corr_valid}} >> {lane}) & 1")
             for lane in range(4)]
    history = [Part(unit, [f"history_q[{6 * lane + 5}:{6 * lane}]"],
                    load=f"(({{rd_reset}} | {{pop}} & ({{head_lost}} | ~{{history_full}})) >> {lane}) & 1")
               for lane in range(4)]
    return [
        Group(unit, "correlator words", words, "corr_valid[lane]", "loads every cycle"),
        Group(unit, "sequence configuration", [Part(unit, ["cfg_q"], load="{open}")], "open"),
        Group(unit, "lane history", history, "rd_reset | pop & (head_lost | ~history_full), per lane"),
        Group(unit, "sequences started", [Part(unit, ["seq_started"], valid="{reset} | {ctl_open}")],
              "reset | ctl_open", "loads every cycle, changes only on ctl_open"),
    ]


# Chain strobe fields (brp_pkg::chain_strobe_t)
DESP_VALID = "(({strobe} >> 9) & 1)"
DESP_UNIT = "(({strobe} >> 7) & 3)"
PEAK_STEP = "(({strobe} >> 6) & 1)"
EMIT = "{/u_window_ctrl.emit_pipe}"


def chain_groups():
    groups = []
    chains = [f"u_chain{chain}" for chain in range(4)]

    def add(name, registers, enable, note="", load=None, valid=None, scope=""):
        parts = [Part(chain + scope, registers, load=load, valid=valid) for chain in chains]
        groups.append(Group("u_chain*", name, parts, enable, note))

    add("peak ring", ["ring_q"], "peak_step", load=PEAK_STEP)
    add("despread accumulators", [r"g_cover\[\d\]\.g_part\[\d\]\.acc_q"], "desp_valid & desp_unit != 3",
        load=f"{DESP_VALID} & ({DESP_UNIT} != 3)")
    add("hold 2", [r"hold_q\[2\]"], "pair_done", load="{pair_done}")
    add("hold 1", [r"hold_q\[1\]"], "emit_pipe[1:0]", "loads every cycle", valid=f"({EMIT} & 3) != 0")
    add("hold 0", [r"hold_q\[0\]"], "emit_pipe[2:0]", "loads every cycle", valid=f"({EMIT} & 7) != 0")
    add("emit", ["emit_q"], "emit_pipe[3:0]", "loads every cycle", valid=f"({EMIT} & 15) != 0")
    add("squares", ["square_q", "square_taps_q"], "emit_pipe[4:1]", "loads every cycle",
        valid=f"({EMIT} & 30) != 0")
    add("tap powers", ["power_q", "power_taps_q"], "peak_step", "loads every cycle", valid=PEAK_STEP)
    add("correlator input", ["in_word_q"], "in_valid_q", "loads every cycle", valid="{in_valid_q}",
        scope=".u_correlator")
    parts = []
    for chain in chains:
        for stage in range(1, 8):
            parts.append(Part(f"{chain}.u_correlator.u_stage{stage}", ["out_a", "out_b"], valid="{out_valid}"))
    groups.append(Group("u_chain*", "correlator stage outputs", parts, "out_valid", "loads every cycle"))
    parts = []
    for chain in chains:
        for stage in range(1, 8):
            parts.append(Part(f"{chain}.u_correlator.u_stage{stage}", [r"g_cluster\[\d+\]\.bits_q"],
                              load="{in_valid}", dumped=False))
    groups.append(Group("u_chain*", "correlator delay lines", parts, "in_valid", "gated in 1.2"))
    return groups


def lane_groups():
    parts = [Part(f"u_lane{lane}", ["head_word_q"], load="{head_load}") for lane in range(4)]
    return [Group("u_lane*", "head word (core side)", parts, "head_load")]


def all_groups():
    return ranking_groups() + bank_groups() + window_groups() + host_groups() + deskew_groups() \
        + chain_groups() + lane_groups()


# Flops that are not core_clk or never gated, by name relative to the design
LANE_SIDE = re.compile(r"u_lane\d\.(wr_|u_wr_sync\.)|u_lane\d_wr_")

# Memory clock pins: (name, pins, condition)
MEMORIES = (
    [(f"bank {bank}", 1, f"{{/u_bank_ctrl.mem_enable}} >> {bank} & 1", "enable") for bank in range(4)]
    + [(f"window {chain} write", 1, f"{{/u_chain{chain}.u_window.wen}}", "wen") for chain in range(4)]
    + [(f"window {chain} read", 1, f"{{/u_chain{chain}.u_window.ren}}", "ren") for chain in range(4)]
    + [(f"elastic buffer {lane} read", 1, f"{{/u_lane{lane}.mem_ren}}", "ren (core side)") for lane in range(4)]
)


# Power table

def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ReportError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed line") from None
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def is_flop(cell):
    return cell.startswith(FLOP_CELLS)


def kind_of(name, cell):
    if cell.startswith("fake"):
        return "macros"
    if is_flop(cell):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf_"):
        return "clock buffers"
    return "other logic"


def unit_of(name):
    head = name.split(".", 1)[0]
    if "." in name and head.startswith("u_"):
        return head
    return "(flattened: synthesis and layout cells)"


def register_name(instance):
    return instance.split("$", 1)[0]


# Value-change dump

class Dump:
    """Samples the dumped signals just before every rising edge of core_clk."""

    def __init__(self, path):
        self.path = path
        self.codes = {}
        self.widths = {}
        self.names_by_code = defaultdict(list)

    def read_header(self):
        scope = []
        with open(self.path) as dump:
            for line in dump:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4]
                    full = ".".join(scope + [name])
                    if full.startswith(DUT):
                        full = full[len(DUT):]
                    self.codes[full] = code
                    self.widths[full] = width
                    self.names_by_code[code].append(full)
                elif words[0] == "$enddefinitions":
                    return
        raise ReportError(f"{self.path}: no $enddefinitions")

    def code(self, name):
        if name not in self.codes:
            raise ReportError(f"{self.path}: signal {name} is not in the dump")
        return self.codes[name]

    def run(self, control_codes, data_codes, on_edge):
        """Calls on_edge(values) before each rising clock edge. Control values are
        integers (unknown bits read as 0), data values the dumped text."""
        clock = self.code(CLOCK)
        values = {code: 0 for code in control_codes}
        values.update({code: "x" for code in data_codes})
        clock_level = "x"
        edges = 0
        block = []

        # Changes of one time step; flops sample the values from before it
        def settle():
            nonlocal clock_level, edges
            rising = False
            for code, text in block:
                if code == clock:
                    rising = rising or (clock_level == "0" and text == "1")
                    clock_level = text
            if rising:
                on_edge(values)
                edges += 1
            for code, text in block:
                if code in control_codes:
                    values[code] = int(UNKNOWN.sub("0", text), 2)
                elif code in data_codes:
                    values[code] = text
            block.clear()

        with open(self.path) as dump:
            for line in dump:
                if line.startswith("$enddefinitions"):
                    break
            for line in dump:
                first = line[:1]
                if first == "#":
                    settle()
                elif first in "01xzXZ":
                    block.append((line[1:].rstrip("\n"), first))
                elif first in "bB":
                    text, _, code = line[1:].rstrip("\n").partition(" ")
                    if not code:
                        raise ReportError(f"{self.path}: unparsed line {line.strip()}")
                    block.append((code, text))
                elif first not in "rR$" and line.strip():
                    raise ReportError(f"{self.path}: unparsed line {line.strip()}")
            settle()
        return edges


# Expressions

def resolve(scope, name):
    return name[1:] if name.startswith("/") else f"{scope}.{name}"


def compile_condition(dump, scope, text, control_codes):
    def replace(match):
        code = dump.code(resolve(scope, match.group(1)))
        control_codes.add(code)
        return f"v[{code!r}]"
    source = BRACES.sub(replace, text)
    return compile(source, f"<{scope}: {text}>", "eval")


def split_register(register):
    """A register is a pattern with free trailing indices, or NAME[HIGH:LOW], a
    slice of a vector whose flops the netlist numbers from 0."""
    match = SLICE.match(register)
    if match:
        return match.group(1), int(match.group(2)), int(match.group(3))
    return register, None, None


def part_has_flop(part, name):
    for register in part.registers:
        base, high, low = split_register(register)
        if high is None:
            if re.match(re.escape(part.scope + ".") + base + r"(\[\d+\])*$", name):
                return True
        else:
            match = re.match(re.escape(f"{part.scope}.{base}") + r"\[(\d+)\]$", name)
            if match and low <= int(match.group(1)) <= high:
                return True
    return False


def data_codes_of(dump, scope, registers):
    """(code, width, high, low) of every dumped signal that holds the registers"""
    found = []
    for register in registers:
        base, high, low = split_register(register)
        pattern = re.compile(re.escape(scope + ".") + base + r"(\[\d+\])*$")
        matches = sorted(name for name in dump.codes if pattern.match(name))
        if not matches:
            raise ReportError(f"{dump.path}: no signal for register {scope}.{base}")
        if high is not None and (len(matches) != 1 or dump.widths[matches[0]] <= high):
            raise ReportError(f"{dump.path}: {scope}.{register} is not a slice of one dumped vector")
        found.extend((dump.codes[name], dump.widths[name], high, low) for name in matches)
    return found


def sample_of(values, data):
    sample = []
    for code, width, high, low in data:
        text = values[code]
        if high is not None:
            text = text.rjust(width, "0" if text[:1] == "1" else text[:1])[width - 1 - high:width - low]
        sample.append(text)
    return tuple(sample)


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, help="dump of the workload run")
    parser.add_argument("--instances", required=True, help="per-instance power table of the 1.2 sign-off")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--min-cycles", type=int, default=30000)
    args = parser.parse_args()
    try:
        text = report(args)
    except (ReportError, OSError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(text.split("\n\n", 1)[0])
    return 0


def report(args):
    rows = read_instances(args.instances)
    groups = all_groups()

    # Flops per part
    flops = {}
    flop_power = {}
    for name, cell, *_, total in rows:
        if is_flop(cell):
            flops[register_name(name)] = cell
            flop_power[register_name(name)] = total
    claimed = {}
    part_flops = {}
    for group in groups:
        for part in group.parts:
            prefix = part.scope + "."
            members = [name for name in flops if name.startswith(prefix) and part_has_flop(part, name)]
            if not members:
                raise ReportError(f"no flop of {part.scope} {part.registers} in {args.instances}")
            for name in members:
                if name in claimed:
                    raise ReportError(f"flop {name} in two groups")
                claimed[name] = group
            part_flops[id(part)] = members

    # Clock-only floor: RVT x1 flops whose output never switches
    idle = sorted(total for name, cell, internal, switching, leakage, total in rows
                  if cell.startswith("SDFHx1_ASAP7_75t_R") and switching == 0.0)
    if len(idle) < 100:
        raise ReportError("too few flops at the clock-only floor to derive it")
    floor_w = idle[len(idle) // 2]
    gates = [row for row in rows if row[1].startswith("ICG")]
    if not gates:
        raise ReportError("no clock gate in the power table")
    gate_w = sum(row[5] for row in gates) / len(gates)
    gate_internal_w = sum(row[2] for row in gates) / len(gates)

    # Unclaimed core_clk flops go to each unit's other registers
    other = defaultdict(int)
    other_large = defaultdict(int)
    lane_side = 0
    for name in flops:
        if name in claimed:
            continue
        if LANE_SIDE.match(name):
            lane_side += 1
            continue
        unit = unit_of(name)
        other[unit] += 1
        other_large[re.sub(r"\[\d+\]", "", name)] += 1
    large = {name: count for name, count in other_large.items() if count >= 16}
    if large:
        raise ReportError("core_clk registers of 16 flops or more in no group: "
                          + ", ".join(f"{name} ({count})" for name, count in sorted(large.items())))

    # Activity
    dump = Dump(args.vcd)
    dump.read_header()
    control_codes = set()
    evaluated = []
    for group in groups:
        for part in group.parts:
            condition = part.load if part.load is not None else part.valid
            code = compile_condition(dump, part.scope, condition, control_codes)
            data = data_codes_of(dump, part.scope, part.registers) if part.dumped else []
            evaluated.append((group, part, code, data))
    memory_conditions = [(name, pins, compile_condition(dump, "", condition, control_codes), signal)
                         for name, pins, condition, signal in MEMORIES]
    data_codes = {item[0] for *_, data in evaluated for item in data}

    counts = defaultdict(int)
    changes = defaultdict(int)
    previous = {}
    memory_counts = defaultdict(int)

    def on_edge(v):
        for index, (group, part, code, data) in enumerate(evaluated):
            if eval(code):
                counts[index] += 1
            sample = sample_of(v, data)
            if index in previous and previous[index] != sample:
                changes[index] += 1
            previous[index] = sample
        for name, pins, code, signal in memory_conditions:
            if eval(code):
                memory_counts[name] += 1

    cycles = dump.run(control_codes, data_codes, on_edge)
    if cycles < args.min_cycles:
        raise ReportError(f"{cycles} core_clk cycles in the dump, at least {args.min_cycles} expected")

    # Per group
    table = []
    for group in groups:
        group_flops = 0
        weighted = 0.0
        changed = 0.0
        parts = 0
        for index, (owner, part, code, data) in enumerate(evaluated):
            if owner is not group:
                continue
            count = len(part_flops[id(part)])
            group_flops += count
            weighted += count * counts[index] / cycles
            changed += count * changes[index] / max(cycles - 1, 1)
            parts += 1
        fraction = weighted / group_flops
        change_fraction = changed / group_flops if all(part.dumped for part in group.parts) else None
        gated_today = "gated in 1.2" in group.note
        gate_count = sum(math.ceil(len(part_flops[id(part)]) / GATE_FLOPS) for part in group.parts)
        saving = 0.0 if gated_today else group_flops * (1.0 - fraction) * floor_w
        cost = 0.0 if gated_today else gate_count * gate_w
        table.append((group, group_flops, fraction, change_fraction, gate_count, saving, cost))

    return format_report(args, rows, table, other, lane_side, cycles, floor_w, gate_w, gate_internal_w,
                         memory_conditions, memory_counts)


def format_report(args, rows, table, other, lane_side, cycles, floor_w, gate_w, gate_internal_w,
                  memory_conditions, memory_counts):
    lines = []
    lines.append(f"Register gating report of the 1.2 RTL, workload run ({cycles} core_clk cycles)")
    lines.append(f"Generated by scripts/power_groups.py from {args.vcd} and {args.instances}")
    lines.append("")
    lines.append(f"Clock-only floor per flop: {floor_w * 1e6:.3f} uW (median of RVT x1 flops whose output "
                 "never switches)")
    lines.append(f"Gate cost: {gate_w * 1e6:.2f} uW per gate of up to {GATE_FLOPS} flops, the mean total of the "
                 f"{sum(1 for row in rows if row[1].startswith('ICG'))} existing clock gates (their internal "
                 f"power alone is {gate_internal_w * 1e6:.2f} uW).")
    lines.append("The total includes each gate's output net, which an ungated leaf net also draws, so the cost "
                 "is an upper bound.")
    lines.append("Load is the fraction of cycles with the load condition true. For a group that loads every "
                 "cycle, valid is the fraction of cycles in which its stage holds valid data, and the saving "
                 "assumes a gate on that valid. Change is the fraction of cycles in which the group's value "
                 "changes.")
    lines.append("")

    header = f"{'unit':<14}{'group':<26}{'flops':>6}  {'kind':<10}{'load':>7}{'valid':>7}{'change':>8}" \
             f"{'gates':>6}{'saving':>9}{'cost':>8}{'net':>8}  enable"
    lines.append(header)
    lines.append("-" * len(header))
    total_saving = total_cost = total_net = 0.0
    total_flops = 0
    for group, flops, fraction, change, gates, saving, cost in table:
        every = group.every_cycle
        load = "1.000" if every else f"{fraction:.3f}"
        valid = f"{fraction:.3f}" if every else "-"
        kind = "every" if every else "condition"
        net = saving - cost
        total_flops += flops
        if "gated in 1.2" in group.note:
            kind = "gated"
        elif net > 0:
            total_saving += saving
            total_cost += cost
            total_net += net
        change = "-" if change is None else f"{change:.3f}"
        lines.append(f"{group.unit:<14}{group.name:<26}{flops:>6}  {kind:<10}{load:>7}{valid:>7}{change:>8}"
                     f"{gates:>6}{saving * 1e3:>9.3f}{cost * 1e3:>8.3f}{net * 1e3:>8.3f}  {group.enable}")
    lines.append("-" * len(header))
    lines.append(f"{'groups':<40}{total_flops:>6}{'':>47}{total_saving * 1e3:>9.3f}{total_cost * 1e3:>8.3f}"
                 f"{total_net * 1e3:>8.3f}  (totals of the groups with a positive net)")
    lines.append("Savings, costs and net in mW.")
    lines.append("")
    lines.append("Other core_clk registers (below 16 flops, no group):")
    for unit in sorted(other):
        lines.append(f"  {unit:<48}{other[unit]:>6} flops")
    lines.append(f"Lane clock registers, never gated: {lane_side} flops")
    lines.append("")

    lines.append("Memory clock pins (estimate: the models charge "
                 f"{MACRO_EDGE_J * 1e12:.3f} pJ on each clock edge, {2 * MACRO_EDGE_J * 1e12:.2f} mW per pin at "
                 "1 GHz, enabled or not)")
    header = f"{'memory':<28}{'signal':<18}{'active':>8}{'saving':>10}"
    lines.append(header)
    lines.append("-" * len(header))
    memory_total = 0.0
    for name, pins, code, signal in memory_conditions:
        fraction = memory_counts[name] / cycles
        saving = pins * 2 * MACRO_EDGE_J * 1e9 * (1.0 - fraction)
        memory_total += saving
        lines.append(f"{name:<28}{signal:<18}{fraction:>8.4f}{saving * 1e3:>10.3f}")
    lines.append("-" * len(header))
    lines.append(f"{'memories':<54}{memory_total * 1e3:>10.3f}  mW if each clock pin were gated by its enable "
                 "(estimate)")
    lines.append("")

    lines.extend(breakdown(rows))
    return "\n".join(lines) + "\n"


def breakdown(rows):
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: defaultdict(float))
    for name, cell, internal, switching, leakage, total in rows:
        if total == 0.0 and cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        kind = kind_of(name, cell)
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
        units[unit_of(name)][kind] += total
    order = ["flops", "clock buffers", "clock gates", "other logic", "macros"]
    lines = ["1.2 power by part (sign-off power table, typical corner, whole workload run)"]
    header = f"{'part':<16}{'cells':>8}{'internal':>10}{'switching':>11}{'total':>9}"
    lines.append(header)
    lines.append("-" * len(header))
    for kind in order:
        count, internal, switching, total = kinds[kind]
        lines.append(f"{kind:<16}{count:>8}{internal * 1e3:>10.2f}{switching * 1e3:>11.2f}{total * 1e3:>9.2f}")
    cells = sum(kinds[kind][3] for kind in order if kind != "macros")
    lines.append("-" * len(header))
    lines.append(f"{'standard cells':<16}{'':>29}{cells * 1e3:>9.2f}")
    lines.append(f"{'all':<16}{'':>29}{(cells + kinds['macros'][3]) * 1e3:>9.2f}")
    lines.append("Power in mW. Macros are the models' figure alone, without the locked estimates. Leakage is "
                 "in the total.")
    lines.append("")
    lines.append("1.2 power by unit (top-level instance prefix), mW")
    header = f"{'unit':<42}" + "".join(f"{kind:>14}" for kind in order) + f"{'total':>10}"
    lines.append(header)
    lines.append("-" * len(header))
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        lines.append(f"{unit:<42}" + "".join(f"{units[unit][kind] * 1e3:>14.3f}" for kind in order)
                     + f"{sum(units[unit].values()) * 1e3:>10.3f}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
