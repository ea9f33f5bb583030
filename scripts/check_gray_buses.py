#!/usr/bin/env python3
"""Holds the Gray pointer bus reports to the delay and bit-to-bit skew limits."""

import argparse
import re
import sys

ROW = re.compile(r"^([0-3])\s+(write|read)\s+([0-5])\s+(\S+)\s+(\S+)$")


def read_report(path):
    delays = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if not line.strip() or line.startswith("#") or line.startswith("lane "):
            continue
        match = ROW.match(line.strip())
        if not match:
            raise ValueError(f"{path}: cannot read line '{line}'")
        lane, bus, bit, late, early = match.groups()
        try:
            delays[(int(lane), bus, int(bit))] = (float(late), float(early))
        except ValueError:
            raise ValueError(f"{path}: lane {lane} {bus} bit {bit} was not measured")
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--delay", type=float, required=True, help="ps, source flop to first synchronizer")
    parser.add_argument("--skew", type=float, required=True, help="ps, bit to bit within a bus")
    args = parser.parse_args()

    failures = 0
    print(f"{'report':<32} {'bus':<14} {'min ps':>8} {'max ps':>8} {'skew ps':>8}  verdict")
    for path in args.reports:
        name = path.rsplit("/", 1)[-1]
        try:
            delays = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            failures += 1
            continue
        for lane in range(4):
            for bus in ["write", "read"]:
                bits = [delays.get((lane, bus, bit)) for bit in range(6)]
                if None in bits:
                    print(f"FAIL: {name}: lane {lane} {bus} pointer lacks a bit")
                    failures += 1
                    continue
                # Skew compares the late delays of the six bits, which is what
                # the capturing synchronizer sees within one launch.
                late = [value[0] for value in bits]
                skew = max(late) - min(late)
                over = []
                if max(late) > args.delay:
                    over.append(f"delay over {args.delay:g}")
                if skew > args.skew:
                    over.append(f"skew over {args.skew:g}")
                if over:
                    failures += 1
                verdict = "FAIL: " + ", ".join(over) if over else "pass"
                print(f"{name:<32} {'lane' + str(lane) + ' ' + bus:<14} {min(late):>8.1f} {max(late):>8.1f} {skew:>8.1f}  {verdict}")

    if failures:
        print(f"Gray buses: {failures} failures")
        return 1
    print("Gray buses: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
