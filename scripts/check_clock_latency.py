#!/usr/bin/env python3
"""Holds the clock latency reports to the insertion and skew limits."""

import argparse
import re
import sys

CLOCKS = ["core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
ROW = re.compile(r"^(\S+)\s+(ungated|gated|macro|all)\s+(\d+)\s+(\d+)\s+(-|-?[\d.]+)\s+(-|-?[\d.]+)\s+(-|-?[\d.]+)\s+(-|-?[\d.]+)$")


def read_report(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if not line.strip() or line.startswith("#") or line.startswith("clock "):
            continue
        match = ROW.match(line.strip())
        if not match:
            raise ValueError(f"{path}: cannot read line '{line}'")
        clock, group, sinks, unclocked, *times = match.groups()
        times = [float("nan") if value == "-" else float(value) for value in times]
        rows[(clock, group)] = (int(sinks), int(unclocked), *times)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--core-insertion", type=float, required=True, help="ps")
    parser.add_argument("--lane-insertion", type=float, required=True, help="ps")
    parser.add_argument("--skew", type=float, required=True, help="ps")
    args = parser.parse_args()

    failures = 0
    print(f"{'report':<30} {'clock':<10} {'group':<8} {'sinks':>6} {'unclocked':>9} {'max ps':>8} {'skew ps':>8}  verdict")
    for path in args.reports:
        try:
            rows = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            failures += 1
            continue
        name = path.rsplit("/", 1)[-1]
        for clock in CLOCKS:
            if (clock, "all") not in rows:
                print(f"FAIL: {name}: no row for {clock}")
                failures += 1
                continue
            insertion_limit = args.core_insertion if clock == "core_clk" else args.lane_insertion
            for group in ["ungated", "gated", "macro", "all"]:
                if (clock, group) not in rows:
                    continue
                sinks, unclocked, low, mean, high, skew = rows[(clock, group)]
                over = []
                # A sink without a clock arrival cannot be measured, so it fails.
                if unclocked:
                    over.append(f"{unclocked} sinks unclocked")
                if high > insertion_limit:
                    over.append(f"insertion over {insertion_limit:g}")
                if skew > args.skew:
                    over.append(f"skew over {args.skew:g}")
                # Only the whole clock is judged; the groups show where a miss comes from.
                verdict = "" if group != "all" else ("FAIL: " + ", ".join(over) if over else "pass")
                if group == "all" and over:
                    failures += 1
                print(f"{name:<30} {clock:<10} {group:<8} {sinks:>6} {unclocked:>9} {high:>8.1f} {skew:>8.1f}  {verdict}")

    if failures:
        print(f"clock latency: {failures} failures")
        return 1
    print("clock latency: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
