#!/usr/bin/env python3
"""Judge one comparison run of the speed grade against the reference.

Reads the HSCMP lines that hs/compare/hs_compare.sv printed into the run's
log and applies the rules of hs_check.mk (Reference comparison). Prints one
line per stream and ends with COMPARE PASS or COMPARE FAIL; exits 1 on a
failure, and on a log without the harness's end line.

    python3 hs/compare/compare_streams.py LOG
"""

import bisect
import collections
import sys

DESIGNS = ("ref", "dut")
OTHER = {"ref": "dut", "dut": "ref"}
NAME = {"ref": "the reference", "dut": "the grade"}
KINDS = ("failed", "dropped", "bad")
ERRORS_ADDRESS = 0x05
OPCODE_READ = 0x2
OPCODE_BANK_READ = 0x3
# A packet offered within this many cycles of the last beat before it may
# have waited behind that beat, so its offset is not the stream's.
WAIT_CYCLES = 2
RESET_EDGES = 3


def number(text):
    """A hex field; an unknown digit makes it None."""
    try:
        return int(text, 16)
    except ValueError:
        return None


class Packet:
    def __init__(self, segment, beats):
        self.segment = segment
        self.beats = beats
        header = number(beats[0][3]) or 0
        self.kind = header >> 60
        self.stream = "list" if self.kind == 1 else "reply"
        self.sequence = (header >> 32) & 0xFFFF
        self.drops = (header >> 24) & 0xFF
        self.failed = bool(header >> 16 & 1) if self.kind == 1 else False
        self.errors_read = self.kind == 2 and (header & 0xFF) == ERRORS_ADDRESS
        self.bank_word = ((header >> 8) & 3, header & 0xFF) if self.kind == 3 else None
        self.offered = beats[0][1]
        self.last_taken = beats[-1][0]
        self.waited = False
        self.command = None

    def content(self, without_drops=False):
        beats = [(flags, data) for _, _, flags, data in self.beats]
        if without_drops:
            header = f"{number(beats[0][1]) & ~(0xFF << 24):016x}"
            beats[0] = (beats[0][0], header)
        return beats

    def value(self):
        return self.beats[1][3] if len(self.beats) > 1 else None


def parse(path):
    trace = {"cmd": collections.defaultdict(list), "res": collections.defaultdict(list),
             "event": collections.defaultdict(list), "clear": collections.defaultdict(list),
             "bank": collections.defaultdict(list), "arrival": collections.defaultdict(list), "resets": [],
             "lost": [], "units": None, "end": None, "bench": False}
    for line in open(path, errors="replace"):
        if line.startswith("BENCH PASS"):
            trace["bench"] = True
        if not line.startswith("HSCMP "):
            continue
        fields = line.split()
        tag = fields[1]
        if tag == "cmd":
            trace["cmd"][fields[2]].append((int(fields[3]), fields[4], fields[5]))
        elif tag == "res":
            trace["res"][fields[2]].append((int(fields[3]), int(fields[4]), fields[5], fields[6]))
        elif tag == "list":
            trace["arrival"][fields[2]].append((int(fields[3]), int(fields[4], 16), int(fields[5], 16)))
        elif tag == "event":
            trace["event"][(fields[2], fields[3])].append((int(fields[4]), int(fields[5])))
        elif tag == "clear":
            trace["clear"][fields[2]].append((int(fields[3]), fields[4]))
        elif tag == "bank":
            trace["bank"][fields[2]].append((int(fields[3]), int(fields[4]), int(fields[5], 16), fields[6]))
        elif tag == "reset":
            trace["resets"].append(int(fields[2]))
        elif tag == "cmd_lost":
            trace["lost"].append((int(fields[2]), int(fields[3])))
        elif tag == "UNITS":
            trace["units"] = " ".join(fields[2:])
        elif tag == "end":
            trace["end"] = int(fields[2])
    return trace


def segment_of(resets, cycle):
    return bisect.bisect_right(resets, cycle)


def packets(beats, resets):
    """Whole packets of one design; a packet cut by a core reset is dropped."""
    found = []
    current = None
    orphans = 0
    for beat in beats:
        segment = segment_of(resets, beat[0])
        if current is not None and current[0] != segment:
            current = None
        if beat[2][0] == "1":
            current = (segment, [beat])
        elif current is not None:
            current[1].append(beat)
        else:
            orphans += 1
            continue
        if beat[2][1] == "1":
            found.append(Packet(*current))
            current = None
    previous = {}
    for packet in found:
        before = previous.get(packet.segment)
        packet.waited = before is not None and packet.offered - before <= WAIT_CYCLES
        previous[packet.segment] = packet.last_taken
    return found, orphans


def in_flight(cycle, offset, resets, segment):
    """True when an item of one design at this cycle would fall on or after
    the core reset that ends its segment in a design running offset cycles
    later. The reset is placed at the fourth edge after the pin falls, and a
    design may stop its ports from the first (reset_early), so the window
    opens three cycles before it."""
    return segment < len(resets) and cycle + offset >= resets[segment] - RESET_EDGES


def pair_segments(reference, design, segment_key, cycle_key, offset, resets, name, failures):
    """Pairs two lists segment by segment. An unpaired item is allowed only
    at the end of a segment that a core reset ends, when the other design
    would have reached it at or after that reset."""
    pairs = []
    for segment in sorted({segment_key(item) for item in reference + design}):
        left = [item for item in reference if segment_key(item) == segment]
        right = [item for item in design if segment_key(item) == segment]
        pairs.extend(zip(left, right))
        for item in left[len(right):]:
            if not in_flight(cycle_key(item), offset, resets, segment):
                failures.append(f"{name}: the reference has one more in segment {segment}, at cycle {cycle_key(item)}")
                break
        for item in right[len(left):]:
            if not in_flight(cycle_key(item), -offset, resets, segment):
                failures.append(f"{name}: the grade has one more in segment {segment}, at cycle {cycle_key(item)}")
                break
    return pairs


def likely(offsets):
    return collections.Counter(offsets).most_common(1)[0][0] if offsets else 0


def constant(offsets, name, failures):
    values = collections.Counter(offsets)
    if len(values) > 1:
        failures.append(f"{name}: offsets differ within the run: "
                        + ", ".join(f"{value:+d} ({count})" for value, count in sorted(values.items())))
    return values.most_common(1)[0][0] if values else None


def describe(values):
    counts = collections.Counter(values)
    return ", ".join(f"{value:+d} x{count}" for value, count in sorted(counts.items())) or "none"


def compare_lists(trace, found, resets, arrival_offset, failures):
    """List packets by sequence number within each stretch between core
    resets. Returns the paired packets and, per design, the cycles of the
    dropped-list events that a replacement below explains."""
    lists = {design: [packet for packet in found[design] if packet.stream == "list"] for design in DESIGNS}
    arrivals = {design: {(segment_of(resets, cycle), sequence): cycle for cycle, sequence, _ in trace["arrival"][design]}
                for design in DESIGNS}
    explained = {design: set() for design in DESIGNS}
    masked = set()
    pairs = []
    for segment in sorted({packet.segment for design in DESIGNS for packet in lists[design]}):
        by_sequence = {design: {packet.sequence: packet for packet in lists[design] if packet.segment == segment}
                       for design in DESIGNS}
        for sequence in sorted(set(by_sequence["ref"]) | set(by_sequence["dut"])):
            if all(sequence in by_sequence[design] for design in DESIGNS):
                pairs.append((by_sequence["ref"][sequence], by_sequence["dut"][sequence]))
                continue
            sender = "ref" if sequence in by_sequence["ref"] else "dut"
            lacking = OTHER[sender]
            packet = by_sequence[sender][sequence]
            offset = arrival_offset["failed" if packet.failed else "clean"] or 0
            if in_flight(packet.last_taken, offset if sender == "ref" else -offset, resets, segment):
                continue
            # A list that waited for the output in one design can be replaced
            # there by the next list, which then counts it as dropped, while
            # the other design sent it before the next list came. The bench
            # sets res_ready after waits on the grade's beats, so the two
            # designs meet that backpressure at different points of their
            # lists.
            later = [number for number in by_sequence[lacking] if number > sequence]
            replacing = min(later) if later else None
            if replacing is not None and replacing in by_sequence[sender]:
                extra = by_sequence[lacking][replacing].drops - by_sequence[sender][replacing].drops
                drop_cycle = arrivals[lacking].get((segment, replacing))
                dropped = [cycle for cycle, _ in trace["event"][(lacking, "dropped")] if cycle == drop_cycle]
                if extra == packet.drops + 1 and dropped:
                    explained[lacking].add(drop_cycle)
                    masked.add((segment, replacing))
                    print(f"COMPARE note: list {sequence} was sent by {NAME[sender]} and replaced by list "
                          f"{replacing} in {NAME[lacking]} (cycle {drop_cycle})")
                    continue
            failures.append(f"list: list {sequence} (segment {segment}) was sent by {NAME[sender]} only")
    for left, right in pairs:
        if left.content((left.segment, left.sequence) in masked) != right.content((left.segment, left.sequence) in masked):
            failures.append(f"list: list {left.sequence} offered in cycle {right.offered} differs from the reference's "
                            f"in cycle {left.offered}: {[data for _, data in right.content()]} against "
                            f"{[data for _, data in left.content()]}")
            break
    return pairs, explained


def errors_reads(trace, design, all_packets, resets, failures):
    """Each ERRORS read of one design against its own events: per counter,
    the events from its previous clear (or the core reset) to the cycle of
    its own clear, an event in a clearing cycle counting after it."""
    reads = [packet for packet in all_packets if packet.errors_read]
    clears = trace["clear"][design]
    checked = 0
    for segment in sorted({segment_of(resets, cycle) for cycle, _ in clears} | {packet.segment for packet in reads}):
        start = resets[segment - 1] if segment > 0 else 0
        segment_clears = [(cycle, kind) for cycle, kind in clears if segment_of(resets, cycle) == segment]
        read_clears = [cycle for cycle, kind in segment_clears if kind == "read"]
        segment_reads = [packet for packet in reads if packet.segment == segment]
        if len(segment_reads) > len(read_clears):
            failures.append(f"ERRORS ({design}): {len(segment_reads)} reads in segment {segment}, "
                            f"{len(read_clears)} clearing reads")
            continue
        for packet, clear in zip(segment_reads, read_clears):
            before = max([cycle for cycle, _ in segment_clears if cycle < clear] + [start])
            expected = 0
            for position, kind in enumerate(KINDS):
                count = sum(amount for cycle, amount in trace["event"][(design, kind)] if before <= cycle < clear)
                expected |= min(count, 255) << (8 * position)
            value = number(packet.value())
            checked += 1
            if value != expected:
                failures.append(f"ERRORS ({design}): read taken in cycle {packet.last_taken} gave {packet.value()}, "
                                f"its own events from cycle {before} to its clear in cycle {clear} give {expected:08x}")
    return checked


def reply_commands(trace, design, all_packets, resets, failures):
    """Gives each reply packet the cycle in which its read was taken. Replies
    leave in the order of their commands, and only a one-word read or bank
    read packet makes one."""
    reads = [(segment_of(resets, cycle), cycle) for cycle, flags, word in trace["cmd"][design]
             if flags == "11" and number(word) is not None and number(word) >> 28 in (OPCODE_READ, OPCODE_BANK_READ)]
    replies = [packet for packet in all_packets if packet.stream == "reply"]
    for segment in sorted({packet.segment for packet in replies}):
        segment_reads = [cycle for read_segment, cycle in reads if read_segment == segment]
        segment_replies = [packet for packet in replies if packet.segment == segment]
        if len(segment_replies) > len(segment_reads):
            failures.append(f"reply ({design}): {len(segment_replies)} replies in segment {segment}, "
                            f"{len(segment_reads)} reads taken")
        for packet, cycle in zip(segment_replies, segment_reads):
            packet.command = cycle


def delay(packet):
    """A reply's delay counts from the cycle in which its read was taken,
    since the bench sends commands after waits on the grade's outputs."""
    return packet.offered - packet.command if packet.command is not None else packet.offered


def met_bank_write(trace, design, packet):
    """True for a bank reply of one design with a bank write of that design
    between the cycle in which its read was taken and the cycle in which it
    was offered: the pipeline has the bank first, so the read waited."""
    if packet.bank_word is None:
        return False
    start = packet.command if packet.command is not None else packet.offered
    return any(start <= cycle <= packet.offered for cycle, _, _, _ in trace["bank"][design])


def bank_values(trace, design, packet):
    """Values that one design's bank word held between the cycle in which
    its read was taken and the cycle in which its reply was offered."""
    chain, address = packet.bank_word
    writes = [(cycle, data) for cycle, bank, word, data in trace["bank"][design] if (bank, word) == (chain, address)]
    start = packet.command if packet.command is not None else packet.offered
    held = [data for cycle, data in writes if cycle < start][-1:] or ["never written"]
    held += [data for cycle, data in writes if start <= cycle < packet.offered]
    return held


def bounded(offsets, name, low, high, failures):
    """Offsets that must lie from low to high; the commonest is returned."""
    outside = [offset for offset in offsets if not low <= offset <= high]
    if outside:
        failures.append(f"{name}: offsets {describe(outside)} outside {low:+d} to {high:+d}")
    return likely(offsets) if offsets else None


def paired_stream(resets, name, items, failures, bounds=None):
    """One internal stream of both designs, paired in order between resets,
    with its content compared and one offset, or offsets within bounds.
    Items are (cycle, content)."""
    tagged = {design: [(segment_of(resets, cycle), cycle, content) for cycle, content in items[design]]
              for design in DESIGNS}
    offset = likely([right[1] - left[1] for left, right in zip(tagged["ref"], tagged["dut"])])
    pairs = pair_segments(tagged["ref"], tagged["dut"], lambda item: item[0], lambda item: item[1], offset, resets,
                          name, failures)
    for left, right in pairs:
        if left[2] != right[2]:
            failures.append(f"{name}: {right[2]} in cycle {right[1]} against {left[2]} in cycle {left[1]}")
            break
    offsets = [right[1] - left[1] for left, right in pairs]
    print(f"COMPARE {name}: {len(pairs)}, offset {describe(offsets)}")
    if bounds is not None:
        return bounded(offsets, name, *bounds, failures)
    return constant(offsets, name, failures)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    trace = parse(sys.argv[1])
    failures = []
    if trace["end"] is None:
        print("COMPARE FAIL: the harness did not finish (no HSCMP end line)")
        return 1
    print(f"COMPARE bench: {'pass' if trace['bench'] else 'FAIL'}")
    print(f"COMPARE unchanged units: {trace['units'] or 'no verdict'}")
    resets = sorted(trace["resets"])
    summary = {}

    # Command words, taken when the bench sends them
    commands = {design: [(segment_of(resets, item[0]),) + item for item in trace["cmd"][design]] for design in DESIGNS}
    for cycle, count in trace["lost"]:
        failures.append(f"cmd: {count} words taken by one design only when the core reset came in cycle {cycle}")
    command_pairs = pair_segments(commands["ref"], commands["dut"], lambda item: item[0], lambda item: item[1], 0,
                                  resets, "cmd", failures)
    for reference, design in command_pairs:
        if reference[2:] != design[2:]:
            failures.append(f"cmd: word {design[3]} in cycle {design[1]} against {reference[3]} in cycle {reference[1]}")
            break
    print(f"COMPARE cmd: {len(command_pairs)} words, taken at offsets "
          f"{describe([design[1] - reference[1] for reference, design in command_pairs])}")

    # Internal streams: bank writes, and lists as they reach the host
    summary["bank writes"] = paired_stream(
        resets, "bank writes",
        {design: [(cycle, (chain, word, data)) for cycle, chain, word, data in trace["bank"][design]]
         for design in DESIGNS}, failures)
    # A failed list that meets a candidate of its sequence still on its way
    # waits behind it, so its offset may be any from the failed lists' own
    # (that of the deskew's failure) up to the clean lists'.
    arrival_offset = {}
    arrival_offset["clean"] = paired_stream(
        resets, "clean list arrivals",
        {design: [(cycle, (sequence, status)) for cycle, sequence, status in trace["arrival"][design]
                  if status & 1 == 0] for design in DESIGNS}, failures)
    failed_lists = {design: [(cycle, (sequence, status)) for cycle, sequence, status in trace["arrival"][design]
                             if status & 1] for design in DESIGNS}
    own = min([right[0] - left[0] for left, right in zip(failed_lists["ref"], failed_lists["dut"])], default=0)
    clean = arrival_offset["clean"] if arrival_offset["clean"] is not None else own
    failed_bounds = (min(own, clean), max(own, clean))
    arrival_offset["failed"] = paired_stream(resets, "failed list arrivals", failed_lists, failures, failed_bounds)
    summary["clean lists"] = arrival_offset["clean"]
    summary["failed lists"] = arrival_offset["failed"]

    # Result packets
    found = {}
    for design in DESIGNS:
        found[design], orphans = packets(trace["res"][design], resets)
        if orphans:
            print(f"COMPARE note: {orphans} beats of {design} outside a packet")
        reply_commands(trace, design, found[design], resets, failures)

    list_pairs, explained = compare_lists(trace, found, resets, arrival_offset, failures)
    for kind, failed in (("clean", False), ("failed", True)):
        chosen = [(left, right) for left, right in list_pairs if left.failed == failed]
        free = [right.offered - left.offered for left, right in chosen if not left.waited and not right.waited]
        waited = [right.offered - left.offered for left, right in chosen if left.waited or right.waited]
        if failed:
            bounded(free, f"{kind} list packets", *failed_bounds, failures)
        else:
            constant(free + ([arrival_offset[kind]] if arrival_offset[kind] is not None and free else []),
                     f"{kind} list packets", failures)
        print(f"COMPARE {kind} list packets: {len(chosen)}, offset {describe(free)}; waited {describe(waited)}")

    reference = [packet for packet in found["ref"] if packet.stream == "reply"]
    design = [packet for packet in found["dut"] if packet.stream == "reply"]

    def is_free(left, right):
        return not left.waited and not right.waited and not met_bank_write(trace, "ref", left) \
            and not met_bank_write(trace, "dut", right)

    offset = likely([delay(right) - delay(left) for left, right in zip(reference, design)
                     if left.segment == right.segment and is_free(left, right)])
    reply_pairs = pair_segments(reference, design, lambda packet: packet.segment, lambda packet: packet.last_taken,
                                offset, resets, "reply", failures)
    errors_differ = 0
    bank_differ = 0
    for left, right in reply_pairs:
        if left.errors_read:
            same = left.content()[0] == right.content()[0] and left.beats[1][2] == right.beats[1][2] \
                and right.value()[:8] == "00000000"
            errors_differ += left.value() != right.value()
        elif left.bank_word is not None and left.content() != right.content():
            # A bank word that the two designs read on either side of one of
            # its writes: each must hold a value that its own bank had while
            # its read was under way.
            same = left.content()[0] == right.content()[0] \
                and left.value() in bank_values(trace, "ref", left) \
                and right.value() in bank_values(trace, "dut", right)
            bank_differ += 1
        else:
            same = left.content() == right.content()
        if not same:
            failures.append(f"reply: packet offered in cycle {right.offered} differs from the reference's "
                            f"in cycle {left.offered}: {[data for _, data in right.content()]} against "
                            f"{[data for _, data in left.content()]}")
            break
    free = [delay(right) - delay(left) for left, right in reply_pairs if is_free(left, right)]
    waited = [delay(right) - delay(left) for left, right in reply_pairs if not is_free(left, right)]
    summary["replies"] = constant(free, "reply", failures)
    print(f"COMPARE reply packets: {len(reply_pairs)}, offset {describe(free)}; waited {describe(waited)}; "
          f"ERRORS reads {sum(1 for left, _ in reply_pairs if left.errors_read)}, {errors_differ} differ; "
          f"bank reads {sum(1 for left, _ in reply_pairs if left.bank_word is not None)}, {bank_differ} differ")

    # ERRORS events and reads
    for kind in KINDS:
        summary[f"{kind} events"] = paired_stream(
            resets, f"{kind} events",
            {design: [(cycle, amount) for cycle, amount in trace["event"][(design, kind)]
                      if not (kind == "dropped" and cycle in explained[design])] for design in DESIGNS},
            failures)
    for design in DESIGNS:
        checked = errors_reads(trace, design, found[design], resets, failures)
        print(f"COMPARE ERRORS reads of {design} against its own events and clears: {checked}")

    print("COMPARE offsets: " + ", ".join(f"{name} {'none' if value is None else f'{value:+d}'}"
                                          for name, value in summary.items()))
    for failure in failures[:20]:
        print(f"COMPARE MISMATCH {failure}")
    if failures or not trace["bench"] or trace["units"] != "PASS":
        print(f"COMPARE FAIL: {len(failures)} stream findings, bench {'pass' if trace['bench'] else 'FAIL'}, "
              f"units {trace['units'] or 'no verdict'}")
        return 1
    print("COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
