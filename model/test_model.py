#!/usr/bin/env python3
"""Self-test of the Foxglove-BRP reference model."""

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brp_model as model
import brp_stimulus as stimulus

CONFIG = {"tx_count": 4, "n_candidates": 1, "noise": 0, "threshold": -2048,
          "seq": 0, "width": 10}


def direct(sequence, samples, n, part):
    return sum(sequence[m] * samples[n - 127 + m][part] for m in range(128))


def test_golay():
    ga, gb = model.golay_pair()
    assert sorted(set(ga)) == [-1, 1] and len(ga) == len(gb) == 128
    for lag in range(128):
        total = sum(ga[m] * ga[m + lag] + gb[m] * gb[m + lag]
                    for m in range(128 - lag))
        assert total == (256 if lag == 0 else 0), "lag %d sums to %d" % (lag, total)

    # generator form A_k(n) = W_k A_{k-1}(n) + B_{k-1}(n - D_k)
    a = [1] + [0] * 127
    b = [1] + [0] * 127
    for delay, weight in zip(model.DELAYS, model.WEIGHTS):
        shifted = [0] * delay + b[:128 - delay]
        a, b = ([weight * x + y for x, y in zip(a, shifted)],
                [weight * x - y for x, y in zip(a, shifted)])
    assert (a, b) == (ga, gb)


def test_correlator():
    ga, gb = model.golay_pair()
    rng = random.Random(5)

    # At W = 12 only stage 7 shifts, so with even samples nothing is floored
    # and the output is exactly half the direct correlation.
    samples = [(2 * rng.randint(-4, 3), 2 * rng.randint(-4, 3)) for _ in range(600)]
    ya, yb = model.correlate(samples, width=12)
    for n in range(127, len(samples)):
        for part in range(2):
            assert 2 * ya[n][part] == direct(ga, samples, n, part), n
            assert 2 * yb[n][part] == direct(gb, samples, n, part), n

    # At W = 10 stages 5 to 7 shift. Samples that are multiples of 8 keep
    # every shift exact; full-range samples pick up one floor per shifting
    # stage, which leaves the output between 1.5 LSB below and 0.625 LSB
    # above the direct correlation divided by 8.
    samples = [(8 * rng.randint(-4, 3), 8 * rng.randint(-4, 3)) for _ in range(600)]
    ya, yb = model.correlate(samples, width=10)
    for n in range(127, len(samples)):
        assert 8 * ya[n][0] == direct(ga, samples, n, 0), n
        assert 8 * yb[n][1] == direct(gb, samples, n, 1), n

    samples = [(rng.randint(-32, 31), rng.randint(-32, 31)) for _ in range(600)]
    ya, yb = model.correlate(samples, width=10)
    for n in range(127, len(samples)):
        for sequence, output in ((ga, ya), (gb, yb)):
            for part in range(2):
                error = output[n][part] - direct(sequence, samples, n, part) / 8
                assert -1.5 <= error <= 0.625, (n, error)


def test_clean_paths(bad=False):
    # integer gains keep the received samples exact
    gains = [[complex(3 + t, 1 + r - t) for t in range(4)] for r in range(4)]
    taps = [[(7 + 11 * r + 17 * t) % 64 for t in range(4)] for r in range(4)]
    channels = [[[[(taps[r][t], gains[r][t])] for t in range(4)] for r in range(4)]]
    case = stimulus.synth_sequence(channels, 4, 0.0, seed=1, history_words=40)

    for r in range(4):
        words = model.bank_words(case["samples"][r], 2 * case["marker_word"][r], 1)
        for t in range(4):
            delay, i, q = model.unpack_tap(words[0][t] & 0xFFFFFFFF)
            expected = taps[r][t] + (1 if bad else 0)
            assert delay == expected, "r%d t%d at tap %d, expected %d" % (
                r, t, delay, expected)
            # the other chains' paths at other taps add up to about 20 %
            peak = abs(complex(i, q))
            assert abs(peak - 64 * abs(gains[r][t])) < 0.25 * 64 * abs(gains[r][t])

    # one chain alone, no traffic: four units of 128 chips over 8
    for t in range(4):
        alone = [[[[(taps[r][t], gains[r][t])] if u == t else [] for u in range(4)]
                  for r in range(4)]]
        case = stimulus.synth_sequence(alone, 4, 0.0, seed=1, history_words=40,
                                       traffic_amplitude=0.0)
        for r in range(4):
            words = model.bank_words(case["samples"][r], 2 * case["marker_word"][r], 1)
            _, i, q = model.unpack_tap(words[0][t] & 0xFFFFFFFF)
            assert complex(i, q) == 64 * gains[r][t], (r, t, i, q)

    # W = 8 divides by 32, and at W = 12 a full-scale path saturates the sum
    for width, gain, expected in ((8, 5 + 3j, 80 + 48j), (12, 31, 4095)):
        alone = [[[[(30, gain)] if t == 0 else [] for t in range(4)]
                  for r in range(4)]]
        case = stimulus.synth_sequence(alone, 1, 0.0, seed=1, history_words=40,
                                       traffic_amplitude=0.0)
        words = model.bank_words(case["samples"][0], 80, 1, width)
        _, i, q = model.unpack_tap(words[0][0] & 0xFFFFFFFF)
        assert complex(i, q) == expected, (width, i, q)


def test_scores():
    assert [model.plog2(x) for x in (0, 1, 2, 3, 5, 0x80, 0xC0, 0x3FFFFFF)] == \
        [0, 0, 64, 96, 144, 448, 480, 25 * 64 + 63]

    # 1024 over 192: 640 - 480
    powers = [[1024 if r == t else 64 for t in range(4)] for r in range(4)]
    assert model.score(powers, 4, 0) == (160, 0)
    powers[2][2] = 512
    assert model.score(powers, 4, 0) == (96, 2)
    assert model.score(powers, 2, 64) == (192, 0)

    # stronger direct paths rank higher, equal ones keep index order
    direct_powers = [2.0, 16.0, 4.0, 16.0, 1.0]
    matrices = [[[p if r == t else 0.25 for t in range(4)] for r in range(4)]
                for p in direct_powers]
    taps = [[40 if r == t else 20 for t in range(4)] for r in range(4)]
    channels = stimulus.known_snr_channels(matrices, taps=taps)
    case = stimulus.synth_sequence(channels, 4, 0.5, seed=2, history_words=32)
    bank = [model.bank_words(case["samples"][r], 2 * case["marker_word"][r], 5)
            for r in range(4)]
    listed = model.rank(bank, 4, 16, -2048, 5)
    order = [entry[0] for entry in listed]
    assert order[-1] == 4 and order[-2] == 0, order
    assert set(order[:2]) == {1, 3} and order[2] == 2, order

    ties = [[model.bank_words(case["samples"][r], 2 * case["marker_word"][r], 1)[0]] * 3
            for r in range(4)]
    listed = model.rank(ties, 4, 16, -2048, 3)
    assert [entry[0] for entry in listed] == [0, 1, 2]
    assert model.rank(ties, 4, 16, listed[0][1] + 1, 3) == []

    packet = model.list_packet(0x12345, [(5, -3, 2)], ranked=64, tx_count=3,
                               drops=300)
    assert packet[0] == 0x1000_2345_ff00_4012 and packet[1] == 0x8005_0ffd_0000_0002
    assert packet[2:] == [0] * 7
    failed = model.list_packet(1, [(5, -3, 2)], status=model.STATUS_MARKER_MISMATCH,
                               ranked=4, tx_count=1)
    assert failed == [0x1000_0001_0005_0000] + [0] * 8


def test_sequences():
    channels = stimulus.known_snr_channels([[[8.0 if r == t else 0 for t in range(4)]
                                             for r in range(4)]] * 2)
    first = stimulus.synth_sequence(channels, 4, 0.5, seed=3, history_words=36)
    second = stimulus.synth_sequence(channels, 4, 0.5, seed=4, history_words=20)
    config = dict(CONFIG, n_candidates=2)
    del config["seq"]

    # clean pair
    lanes = [first["lanes"][r] + second["lanes"][r] for r in range(4)]
    packets = model.run_lanes(lanes, config)
    assert [p[0] >> 16 & 0xFF for p in packets] == [0, 0]
    assert [p[0] >> 32 & 0xFFFF for p in packets] == [0, 1]
    assert packets[0] == model.run_sequence(
        [model.lane_samples(lane) for lane in lanes],
        [2 * b for b in first["marker_word"]], dict(config, seq=0))

    # second marker 100 words into the first sequence
    cut = [first["lanes"][r][:36 + 100] + second["lanes"][r] for r in range(4)]
    packets = model.run_lanes(cut, config)
    assert [p[0] >> 16 & 0xFF for p in packets] == [0x21, 0]
    assert packets[0][1:] == [0] * 8 and packets[1][0] >> 4 & 15 > 0

    # marker on lane 2 only, then a clean sequence
    broken = [list(lane) for lane in lanes]
    broken[2][36 + 50] = (1, broken[2][36 + 50][1])
    packets = model.run_lanes(broken, config)
    assert [p[0] >> 16 & 0xFF for p in packets] == [0x05, 0]
    assert [p[0] >> 32 & 0xFFFF for p in packets] == [0, 1]

    # markers inside the first 32 words are not accepted
    early = stimulus.synth_sequence(channels, 4, 0.5, seed=5, history_words=31)
    assert model.run_lanes(early["lanes"], config) == []


def test_full_size():
    rng = random.Random(9)
    channels = [[[[(rng.randrange(64), complex(rng.gauss(0, 2), rng.gauss(0, 2)))]
                  for t in range(4)] for r in range(4)] for _ in range(64)]
    start = time.time()
    case = stimulus.synth_sequence(channels, 4, 1.0, seed=6,
                                   history_words=[32, 44, 38, 40])
    packets = model.run_lanes(case["lanes"], dict(CONFIG, n_candidates=64))
    elapsed = time.time() - start
    assert len(packets) == 1 and packets[0][0] >> 8 & 0x7F == 64
    assert elapsed < 60, "64 candidates took %.1f s" % elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest-bad", action="store_true",
                        help="expect every clean path one tap late, to see the test fail")
    args = parser.parse_args()

    tests = [("golay pair", test_golay),
             ("correlator", test_correlator),
             ("clean paths", lambda: test_clean_paths(args.selftest_bad)),
             ("scores and list", test_scores),
             ("sequences", test_sequences),
             ("64 candidates", test_full_size)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
    print("%d of %d failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
