#!/usr/bin/env python3
"""Holds the clock latency reports to the insertion and skew limits."""

import argparse
import re
import sys

GROUPS = ["registers", "ungated", "gated", "lane_in", "cmd_in", "cmd_out", "res_in", "res_out", "macro", "all"]
LANE_GROUPS = ["registers", "lane_in", "macro", "all"]
REQUIRED = {
    "core_clk": ["registers", "ungated", "gated", "cmd_in", "cmd_out", "res_in", "res_out", "macro", "all"],
    "lane_clk0": LANE_GROUPS,
    "lane_clk1": LANE_GROUPS,
    "lane_clk2": LANE_GROUPS,
    "lane_clk3": LANE_GROUPS,
}
NUMBER = r"(-|-?[\d.]+)"
ROW = re.compile(rf"^(\S+)\s+({'|'.join(GROUPS)})\s+(\d+)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")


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
    print(f"{'report':<26} {'clock':<10} {'group':<9} {'sinks':>6} {'unclocked':>9} "
          f"{'min ps':>7} {'mean ps':>7} {'max ps':>7} {'skew ps':>7}  verdict")
    for path in args.reports:
        try:
            rows = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            failures += 1
            continue
        name = path.rsplit("/", 1)[-1]
        for clock in sorted({clock for clock, _ in rows} - set(REQUIRED)):
            print(f"FAIL: {name}: sinks on {clock}, which is no clock of the block")
            failures += 1
        for clock, groups in REQUIRED.items():
            missing = [group for group in groups if (clock, group) not in rows]
            if missing:
                print(f"FAIL: {name}: {clock} has no row for {', '.join(missing)}")
                failures += 1
            insertion_limit = args.core_insertion if clock == "core_clk" else args.lane_insertion
            for group in GROUPS:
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
                print(f"{name:<26} {clock:<10} {group:<9} {sinks:>6} {unclocked:>9} "
                      f"{low:>7.1f} {mean:>7.1f} {high:>7.1f} {skew:>7.1f}  {verdict}")

    if failures:
        print(f"clock latency: {failures} failures")
        return 1
    print("clock latency: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
