"""Training sequence synthesis for the Foxglove-BRP testbench."""

import cmath
import math

import numpy

import brp_model


def synth_sequence(channels, tx_count, noise_std, seed, history_words=32,
                   trailing_words=0, traffic_amplitude=8.0):
    """Synthesize the four lanes' words for one training sequence.

    channels[c][r][t]: list of paths (tap, gain) for candidate c, receive
    chain r and transmit chain t; tap is 0..63 and gain a complex number in
    sample LSBs per chip. N = len(channels) candidates (1..64). A path at tap
    k arrives 63 - k samples ahead of a tap 63 path, which is aligned with
    the marker. Subfield c is sent through channels[c].

    Transmit chain t sends, in unit u of every subfield, the chips
    H[t][u] * G_u (Ga128 for units 0 and 1, Gb128 for units 2 and 3, H the
    4x4 Sylvester cover); chains t >= tx_count send nothing. Complex Gaussian
    noise with standard deviation noise_std per I and per Q is added, then
    every part is rounded to the nearest integer (half to even) and
    saturated to -32..31.

    history_words: words of unrelated traffic before the marker on each lane,
    an int or a list of four (at least 32 for the first sequence after a
    reset; different values give lane skew). The traffic is random +/-1 chips
    of amplitude traffic_amplitude from every active transmit chain through
    candidate 0's channel. trailing_words: noise-only words after the last
    subfield. seed: seed of the random generator.

    Returns a dict with 'lanes' (four lists of (marker, data) words, the
    marker on the first word of the sequence), 'marker_word' (the marker's
    word index on each lane) and 'samples' (four lists of (i, q) samples).
    """
    n_candidates = len(channels)
    if not 1 <= n_candidates <= 64:
        raise ValueError("1 to 64 candidates")
    if not 1 <= tx_count <= 4:
        raise ValueError("tx_count must be 1 to 4")
    if isinstance(history_words, int):
        history_words = [history_words] * 4
    if min(history_words) < 0 or trailing_words < 0:
        raise ValueError("negative word count")
    rng = numpy.random.default_rng(seed)
    chips = subfield_chips()

    # Traffic chips, indexed back from the marker sample
    history = 2 * max(history_words) + 64
    traffic = traffic_amplitude * rng.choice([-1.0, 1.0], size=(4, history))

    sequence_samples = brp_model.SUBFIELD_SAMPLES * n_candidates
    lanes = []
    samples = []
    for r in range(4):
        marker = 2 * history_words[r]
        length = marker + sequence_samples + 2 * trailing_words
        signal = numpy.zeros(length, dtype=complex)

        for t in range(tx_count):
            # unrelated traffic through candidate 0
            for tap, gain in channels[0][r][t]:
                check_tap(tap)
                end = marker - (63 - tap)
                start = max(0, end - history)
                if end > 0:
                    signal[start:end] += gain * traffic[t][history - (end - start):]

            # one subfield per candidate
            for cand in range(n_candidates):
                for tap, gain in channels[cand][r][t]:
                    check_tap(tap)
                    start = marker + brp_model.SUBFIELD_SAMPLES * cand - (63 - tap)
                    first = max(0, start)
                    signal[first:start + brp_model.SUBFIELD_SAMPLES] += (
                        gain * chips[t][first - start:])

        # noise, rounding and 6-bit saturation
        noise = rng.normal(0.0, noise_std, size=(2, length))
        parts = [signal.real + noise[0], signal.imag + noise[1]]
        parts = [numpy.clip(numpy.rint(part), -32, 31).astype(int).tolist()
                 for part in parts]
        stream = list(zip(parts[0], parts[1]))
        words = [brp_model.pack_word(stream[n], stream[n + 1],
                                     n == marker)
                 for n in range(0, length, 2)]
        lanes.append(words)
        samples.append(stream)

    return {"lanes": lanes, "marker_word": list(history_words),
            "samples": samples}


def known_snr_channels(powers, taps=None, phases=None):
    """Build channels with one path per (r, t) of chosen power.

    powers: one 4x4 matrix per candidate, powers[c][r][t] being |gain|**2 of
    the single path from transmit chain t to receive chain r (0 for none).
    taps: tap of every path, an int or a 4x4 matrix (default 40). phases:
    phase in radians of every path, an int/float or a 4x4 matrix (default 0).
    Returns channels[c][r][t] as synth_sequence() takes them.
    """
    channels = []
    for matrix in powers:
        candidate = []
        for r in range(4):
            row = []
            for t in range(4):
                power = matrix[r][t]
                if power <= 0:
                    row.append([])
                    continue
                tap = entry(taps, r, t, 40)
                phase = entry(phases, r, t, 0.0)
                row.append([(tap, cmath.rect(math.sqrt(power), phase))])
            candidate.append(row)
        channels.append(candidate)
    return channels


# Helpers

def subfield_chips():
    """Return the 512 chips that each transmit chain sends in a subfield."""
    ga, gb = brp_model.golay_pair()
    chips = []
    for t in range(4):
        row = []
        for unit in range(4):
            sequence = ga if unit < 2 else gb
            row += [brp_model.cover(t, unit) * chip for chip in sequence]
        chips.append(numpy.array(row, dtype=float))
    return chips


def check_tap(tap):
    if not 0 <= tap <= 63:
        raise ValueError("tap %d outside 0..63" % tap)


def entry(value, r, t, default):
    if value is None:
        return default
    if isinstance(value, (int, float)):
        return value
    return value[r][t]
