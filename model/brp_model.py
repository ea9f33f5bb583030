#!/usr/bin/env python3
"""Bit-exact reference model of Foxglove-BRP."""

import argparse
import json
import sys
from collections import deque

# Correlator stages
DELAYS = (1, 8, 2, 4, 16, 32, 64)
WEIGHTS = (-1, -1, -1, -1, +1, -1, -1)

SAMPLE_BITS = 6
DESPREAD_BITS = 13
TAPS = 64
UNITS = 4
SUBFIELD_SAMPLES = 512
SUBFIELD_WORDS = 256
HISTORY_WORDS = 32
LIST_ENTRIES = 8

# Status bits of the ranked list header, at their header bit positions
STATUS_FAILED = 1 << 16
STATUS_ALIGN_TIMEOUT = 1 << 17
STATUS_MARKER_MISMATCH = 1 << 18
STATUS_LOST_WORDS = 1 << 19
STATUS_LANE_RESET = 1 << 20
STATUS_NEW_SEQUENCE = 1 << 21

LIST_TYPE = 0x1


def golay_pair():
    """Return (ga, gb), Ga128 and Gb128 as lists of 128 values +1/-1.

    The pair is the one that the correlator recursion of the specification
    matches: with exact arithmetic (no shifts), ya(n) equals
    sum(ga[m] * x(n - 127 + m) for m in 0..127), and likewise yb with gb.
    Element 0 is the first chip sent. The pair is checked to be complementary
    (the two aperiodic autocorrelations sum to 256 at lag 0 and to 0
    elsewhere); an AssertionError is raised otherwise.
    """
    # An impulse through the exact recursion gives the time-reversed sequences
    impulse = [(1, 0)] + [(0, 0)] * 127
    ya, yb = _correlate_exact(impulse)
    ga = [ya[127 - m][0] for m in range(128)]
    gb = [yb[127 - m][0] for m in range(128)]

    for lag in range(128):
        total = sum(ga[m] * ga[m + lag] + gb[m] * gb[m + lag]
                    for m in range(128 - lag))
        assert total == (256 if lag == 0 else 0), "Golay pair not complementary"
    return ga, gb


def correlate(samples, width=10):
    """Run one chain's efficient Golay correlator over a sample stream.

    samples: sequence of complex ints (I + 1j*Q) or (i, q) tuples, 6-bit
    signed values (-32..31), sample 0 first. width: the size parameter W
    (8 to 12). Every delay line starts at zero. Stage k (1..7) forms
    w_k * a_{k-1}(n - d_k) +/- b_{k-1}(n); when that sum needs more than W
    bits it is shifted right by one bit (floor), so at W = 10 the last three
    stages shift and the outputs are the correlations divided by 8.

    Returns (ya, yb): two lists as long as samples, ya[n] and yb[n] being the
    (i, q) integer tuples of a_7(n) and b_7(n).
    """
    if not 8 <= width <= 12:
        raise ValueError("width must be 8 to 12")
    return _correlate(samples, width)


def bank_words(samples, marker_index, n_candidates, width=10):
    """Return the channel bank words of one receive chain for one sequence.

    samples: the chain's full sample stream since reset (history included),
    as for correlate(). marker_index: index in samples of the marker sample
    (sample 0 of the marked word). n_candidates: subfields in the sequence
    (1..64). The stream must reach sample marker_index + 512 * n_candidates - 1.

    For candidate c, tap k (0..63) of unit u (0..3) is the correlator output
    at sample marker_index + 512 c + 128 u + 64 + k (ya for units 0 and 1, yb
    for units 2 and 3). Transmit chain t is despread with the Sylvester cover
    H[t][u] = (-1)**popcount(t & u), I and Q saturated to 13 bits signed,
    tap power I*I + Q*Q, and the two strongest taps (ties to the lower tap)
    are packed as in the specification (Channel bank): each tap is
    delay[31:26] I[25:13] Q[12:0], the strongest in bits [31:0] and the
    second in [63:32].

    Returns words[c][t], a list of n_candidates lists of four 64-bit ints
    (bank address 4 c + t). All four transmit chains are always searched.
    """
    if not 1 <= n_candidates <= 64:
        raise ValueError("n_candidates must be 1 to 64")
    last = marker_index + SUBFIELD_SAMPLES * n_candidates - 1
    if marker_index < 0 or last >= len(samples):
        raise ValueError("stream ends before sample %d" % last)
    return despread_peaks(correlate(samples, width), marker_index, n_candidates)


def despread_peaks(outputs, marker_index, n_candidates):
    """Bank words from correlator outputs (ya, yb), as bank_words() returns."""
    ya, yb = outputs
    words = []
    for cand in range(n_candidates):
        units = []
        for unit in range(UNITS):
            stream = ya if unit < 2 else yb
            start = marker_index + SUBFIELD_SAMPLES * cand + 128 * unit + 64
            units.append(stream[start:start + TAPS])

        row = []
        for tx in range(UNITS):
            taps = []
            for tap in range(TAPS):
                i = sum(cover(tx, u) * units[u][tap][0] for u in range(UNITS))
                q = sum(cover(tx, u) * units[u][tap][1] for u in range(UNITS))
                taps.append((saturate(i, DESPREAD_BITS),
                             saturate(q, DESPREAD_BITS)))
            first, second = strongest_two(taps)
            row.append(pack_tap(second, taps[second]) << 32
                       | pack_tap(first, taps[first]))
        words.append(row)
    return words


def plog2(x):
    """Piecewise-linear base-2 logarithm in units of 1/64 (specification,
    Ranking): plog2(0) = 0, else 64 * floor(log2 x) plus the six bits that
    follow the leading one of x. x is a non-negative int."""
    if x < 0:
        raise ValueError("plog2 of a negative value")
    if x == 0:
        return 0
    exponent = x.bit_length() - 1
    if exponent >= 6:
        fraction = (x >> (exponent - 6)) & 63
    else:
        fraction = (x << (6 - exponent)) & 63
    return 64 * exponent + fraction


def score(p, tx_count, noise):
    """Score one candidate from its 4x4 pair powers.

    p[r][t]: pair power of receive chain r and transmit chain t (sum of the
    two tap powers of bank r, word 4 c + t). tx_count: T, 1..4. noise: N0.
    For each stream s < T, score_s = plog2(p[s][s]) - plog2(N0 + sum of
    p[s][t] over t < T, t != s).

    Returns (score, weakest_stream): the minimum score_s as a signed int
    and the s that gives it, the lower s on a tie.
    """
    if not 1 <= tx_count <= 4:
        raise ValueError("tx_count must be 1 to 4")
    best = None
    for stream in range(tx_count):
        numerator = p[stream][stream]
        denominator = noise + sum(p[stream][t] for t in range(tx_count)
                                  if t != stream)
        value = plog2(numerator) - plog2(denominator)
        if best is None or value < best[0]:
            best = (value, stream)
    return best


def rank(bank, tx_count, noise, threshold, n_candidates):
    """Rank the candidates of one sequence.

    bank[r][c][t]: 64-bit bank words (receive chain r, candidate c, transmit
    chain t), for example [bank_words(...) for each r]. threshold: score
    threshold as a signed int (-2048..2047); a 12-bit register value such as
    0x800 is also taken and sign-extended. Candidates whose score is below
    the threshold are not listed.

    Returns a list of at most 8 tuples (cand, score, stream), highest score
    first, ties to the lower candidate index.
    """
    threshold = sign_extend(threshold & 0xFFF, 12)
    listed = []
    for cand in range(n_candidates):
        powers = [[pair_power(bank[r][cand][t]) for t in range(UNITS)]
                  for r in range(UNITS)]
        value, stream = score(powers, tx_count, noise)
        if value >= threshold:
            listed.append((cand, value, stream))
    listed.sort(key=lambda entry: (-entry[1], entry[0]))
    return listed[:LIST_ENTRIES]


def list_packet(seq, entries, status=0, drops=0, ranked=None, tx_count=4):
    """Build the ranked list packet of the interface specification.

    seq: sequence number (taken modulo 2**16). entries: list of up to 8
    (cand, score, stream) tuples as returned by rank(). status: OR of the
    STATUS_* constants, which are masks at their header bit positions (16 to
    21); a failed list has STATUS_FAILED and one cause. drops: lists dropped
    since the previous list packet (saturated at 255). ranked: candidates
    ranked (1..64), required for a list that has not failed; a failed list
    always carries 0 here and no valid entries, whatever is passed.
    tx_count: the transmit count captured at the sequence start (1..4).

    Returns the nine beats as a list of 64-bit ints, header first.
    """
    if not 1 <= tx_count <= 4:
        raise ValueError("tx_count must be 1 to 4")
    status &= 0xFF0000
    if status & ~STATUS_FAILED:
        status |= STATUS_FAILED
    if status & STATUS_FAILED:
        entries = []
        ranked = 0
    elif ranked is None or not 1 <= ranked <= 64:
        raise ValueError("a list that has not failed needs ranked 1 to 64")
    if len(entries) > LIST_ENTRIES:
        raise ValueError("more than eight entries")

    header = (LIST_TYPE << 60
              | (seq & 0xFFFF) << 32
              | min(drops, 255) << 24
              | status
              | ranked << 8
              | len(entries) << 4
              | (tx_count - 1))
    beats = [header]
    for cand, value, stream in entries:
        beats.append(1 << 63 | cand << 48 | (value & 0xFFF) << 32 | stream)
    beats += [0] * (1 + LIST_ENTRIES - len(beats))
    return beats


def run_sequence(lane_samples, marker_index, config):
    """Model one well-formed sequence and return its ranked list packet.

    lane_samples[r]: receive chain r's full sample stream since reset,
    history included (as for correlate()). marker_index[r]: index of the
    marker sample in lane_samples[r]. config: dict with keys tx_count (1..4),
    n_candidates (1..64), noise (N0), threshold (signed or 12-bit register
    value), seq (sequence number), width (W, default 10) and optionally
    drops (default 0).

    Returns the packet as a list of nine 64-bit ints.
    """
    return rank_sequence(lane_samples, None, marker_index, config)


def rank_sequence(lane_samples, outputs, marker_index, config):
    """run_sequence() with the correlator outputs of each chain given, or
    computed from lane_samples where outputs is None."""
    width = config.get("width", 10)
    n_candidates = config["n_candidates"]
    tx_count = config["tx_count"]
    bank = []
    for r in range(UNITS):
        if outputs is None:
            bank.append(bank_words(lane_samples[r], marker_index[r],
                                   n_candidates, width))
        else:
            bank.append(despread_peaks(outputs[r], marker_index[r], n_candidates))
    entries = rank(bank, tx_count, config["noise"], config["threshold"],
                   n_candidates)
    return list_packet(config["seq"], entries, drops=config.get("drops", 0),
                       ranked=n_candidates, tx_count=tx_count)


def pack_word(s0, s1, marker=0):
    """Pack two samples into a lane word.

    s0, s1: complex ints or (i, q) tuples, each part in -32..31 (ValueError
    otherwise). Sample 0 is the earlier. Returns (marker, data) with data
    the 24-bit laneN_data value: [5:0] I0, [11:6] Q0, [17:12] I1, [23:18] Q1.
    """
    i0, q0 = as_pair(s0)
    i1, q1 = as_pair(s1)
    data = 0
    for position, value in enumerate((i0, q0, i1, q1)):
        if not -32 <= value <= 31:
            raise ValueError("sample part %d out of 6-bit range" % value)
        data |= (value & 63) << (6 * position)
    return (1 if marker else 0, data)


def unpack_word(word):
    """Unpack a lane word.

    word: a (marker, data) tuple, a dict with keys 'marker' and 'data', or a
    bare int taken as data with no marker. Returns (s0, s1, marker) with the
    samples as (i, q) signed int tuples and marker as 0 or 1.
    """
    marker, data = word_fields(word)
    parts = [sign_extend((data >> (6 * position)) & 63, 6)
             for position in range(4)]
    return (parts[0], parts[1]), (parts[2], parts[3]), marker


def lane_samples(words):
    """Return the sample stream of a list of lane words, as (i, q) tuples."""
    samples = []
    for word in words:
        s0, s1, _ = unpack_word(word)
        samples += [s0, s1]
    return samples


def run_lanes(lane_words, config_list):
    """Model whole lane word streams and return the list packets in order.

    lane_words[r]: every word of lane r since reset, in order, each a
    (marker, data) tuple or a dict with 'marker' and 'data'. No word is lost
    and no reset occurs; every word is taken to be popped in time, so timing
    (alignment timeout, list drops, lane resets, lost words) is left to the
    caller. config_list: one config dict per sequence opened, in order, with
    the keys of run_sequence() except seq (sequences are numbered from 0 in
    the order they open); when the list runs out its last entry is reused.
    A single dict is also accepted.

    Rules (specification, Sequences): a marker is accepted only at word index
    32 or later. In search each lane is popped up to its next accepted marker
    and a sequence opens when all four stop there. The sequence is complete
    after 256 N lockstep words and its ranked list is produced. A lockstep
    word after the first with a marker on all four lanes fails the open
    sequence (STATUS_NEW_SEQUENCE) and opens the next one at that word. A
    lockstep word with a marker on some lanes only fails it
    (STATUS_MARKER_MISMATCH); that word is consumed, and every lane then
    searches for its next accepted marker. Every word popped enters the
    correlator, so each chain correlates its full stream. A sequence still
    open when the streams end produces no packet.

    Returns a list of packets, each a list of nine 64-bit ints.
    """
    if isinstance(config_list, dict):
        config_list = [config_list]
    markers = [[word_fields(word)[0] for word in words] for words in lane_words]
    samples = [lane_samples(words) for words in lane_words]
    outputs = {}
    packets = []
    opened = 0
    heads = [0] * UNITS

    while True:
        # search
        base = []
        for r in range(UNITS):
            index = heads[r]
            while index < len(markers[r]) and not (
                    markers[r][index] and index >= HISTORY_WORDS):
                index += 1
            if index == len(markers[r]):
                return packets
            base.append(index)
        config = dict(config_list[min(opened, len(config_list) - 1)])
        config["seq"] = opened
        opened += 1

        # lockstep
        length = SUBFIELD_WORDS * config["n_candidates"]
        word = 1
        while word < length:
            if any(base[r] + word >= len(markers[r]) for r in range(UNITS)):
                return packets
            flags = [markers[r][base[r] + word] for r in range(UNITS)]
            if all(flags):
                packets.append(failed_packet(config, STATUS_NEW_SEQUENCE))
                base = [base[r] + word for r in range(UNITS)]
                config = dict(config_list[min(opened, len(config_list) - 1)])
                config["seq"] = opened
                opened += 1
                length = SUBFIELD_WORDS * config["n_candidates"]
                word = 1
                continue
            if any(flags):
                packets.append(failed_packet(config, STATUS_MARKER_MISMATCH))
                break
            word += 1

        if word < length:
            heads = [base[r] + word + 1 for r in range(UNITS)]
            continue
        if any(base[r] + length > len(markers[r]) for r in range(UNITS)):
            return packets
        width = config.get("width", 10)
        if width not in outputs:
            outputs[width] = [correlate(stream, width) for stream in samples]
        packets.append(rank_sequence(samples, outputs[width],
                                     [2 * b for b in base], config))
        heads = [base[r] + length for r in range(UNITS)]


# Helpers

def as_pair(sample):
    if isinstance(sample, complex):
        i, q = sample.real, sample.imag
        if i != int(i) or q != int(q):
            raise ValueError("sample %r is not integral" % (sample,))
        return int(i), int(q)
    if isinstance(sample, int):
        return sample, 0
    i, q = sample
    return int(i), int(q)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def cover(tx, unit):
    return -1 if bin(tx & unit).count("1") & 1 else 1


def stage_shifts(width):
    shifts = []
    bits = SAMPLE_BITS
    for _ in DELAYS:
        if width is None or bits + 1 <= width:
            shifts.append(0)
            bits += 1
        else:
            shifts.append(1)
            bits = width
    return shifts


def _correlate(samples, width):
    shifts = stage_shifts(width)
    lines = [deque([(0, 0)] * delay, maxlen=delay) for delay in DELAYS]
    ya = []
    yb = []
    for sample in samples:
        a = as_pair(sample)
        if width is not None and not all(-32 <= part <= 31 for part in a):
            raise ValueError("sample %r out of 6-bit range" % (sample,))
        b = a
        for line, weight, shift in zip(lines, WEIGHTS, shifts):
            delayed = line[0]
            line.append(a)
            di = weight * delayed[0]
            dq = weight * delayed[1]
            a, b = (((di + b[0]) >> shift, (dq + b[1]) >> shift),
                    ((di - b[0]) >> shift, (dq - b[1]) >> shift))
        ya.append(a)
        yb.append(b)
    return ya, yb


def _correlate_exact(samples):
    return _correlate(samples, None)


def strongest_two(taps):
    powers = [i * i + q * q for i, q in taps]
    first = 0
    for tap in range(1, TAPS):
        if powers[tap] > powers[first]:
            first = tap
    second = None
    for tap in range(TAPS):
        if tap != first and (second is None or powers[tap] > powers[second]):
            second = tap
    return first, second


def pack_tap(delay, value):
    i, q = value
    return delay << 26 | (i & 0x1FFF) << 13 | (q & 0x1FFF)


def unpack_tap(field):
    """Return (delay, i, q) of one 32-bit tap field of a bank word."""
    return (field >> 26 & 63, sign_extend(field >> 13, 13), sign_extend(field, 13))


def pair_power(word):
    """Return the pair power of a 64-bit bank word (sum of both tap powers)."""
    total = 0
    for field in (word & 0xFFFFFFFF, word >> 32 & 0xFFFFFFFF):
        _, i, q = unpack_tap(field)
        total += i * i + q * q
    return total


def word_fields(word):
    if isinstance(word, dict):
        return (1 if word["marker"] else 0), word["data"] & 0xFFFFFF
    if isinstance(word, int):
        return 0, word & 0xFFFFFF
    marker, data = word
    return (1 if marker else 0), data & 0xFFFFFF


def failed_packet(config, cause):
    return list_packet(config["seq"], [], status=STATUS_FAILED | cause,
                       drops=config.get("drops", 0),
                       tx_count=config["tx_count"])


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Foxglove-BRP reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("golay", help="print Ga128 and Gb128 in hex, chip 0 "
                        "in the top bit, +1 as 1")
    run = commands.add_parser("run", help="run lane word streams from a JSON "
                              "case and print the list packets in hex")
    run.add_argument("case", help='JSON object with "lanes" (four lists of '
                     '[marker, data]) and "configs" (list of config objects)')
    args = parser.parse_args(argv)

    if args.command == "golay":
        for name, sequence in zip(("Ga128", "Gb128"), golay_pair()):
            value = 0
            for chip in sequence:
                value = value << 1 | (chip > 0)
            print("%s %032x" % (name, value))
        return 0

    with open(args.case) as handle:
        case = json.load(handle)
    lanes = [[tuple(word) if isinstance(word, list) else word for word in lane]
             for lane in case["lanes"]]
    for packet in run_lanes(lanes, case["configs"]):
        for beat in packet:
            print("%016x" % beat)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
