#!/usr/bin/env python3
"""Table of the changed end points' slack over modes and corners.

    endpoint_summary.py REPORT..

Each REPORT is written by endpoint_slack.tcl. Fails when a report is
missing or unreadable, when the reports name different end points, or when
any slack is negative.
"""

import re
import sys


def read(path):
    header, rows, worst = None, {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if line.startswith("# mode"):
                match = re.match(r"# mode (\S+), corner (\S+),", line)
                if not match:
                    sys.exit(f"endpoint_summary: can't read {path}: {line.strip()}")
                header = f"{match.group(1)} {match.group(2)}"
            elif words[0] == "#":
                continue
            elif words[0] == "endpoint" and len(words) == 4:
                rows[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "worst" and len(words) == 5 and words[1] in ("setup", "hold"):
                worst[words[1]] = (float(words[2]), words[3], words[4])
            else:
                sys.exit(f"endpoint_summary: can't read {path}: {line.strip()}")
    if header is None or not rows or set(worst) != {"setup", "hold"}:
        sys.exit(f"endpoint_summary: {path} is incomplete")
    return header, rows, worst


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    reports = [read(path) for path in sys.argv[1:]]
    names = list(reports[0][1])
    for header, rows, _ in reports:
        if set(rows) != set(names):
            sys.exit(f"endpoint_summary: {header} names other end points")
    columns = [f"{header} setup/hold" for header, _, _ in reports]
    print("end point | " + " | ".join(columns))
    failures = 0
    for name in names:
        cells = []
        for _, rows, _ in reports:
            setup, hold = rows[name]
            failures += (setup < 0) + (hold < 0)
            cells.append(f"{setup:.1f} / {hold:.1f}")
        print(f"{name} | " + " | ".join(cells))
    print("least over the end points | " + " | ".join(
        f"{min(row[0] for row in rows.values()):.1f} / {min(row[1] for row in rows.values()):.1f}"
        for _, rows, _ in reports))
    for header, _, worst in reports:
        for kind in ("setup", "hold"):
            slack, start, end = worst[kind]
            print(f"worst {kind} of the design, {header}: {slack:.1f} ps, {start} to {end}")
    if failures:
        print(f"endpoint_summary: FAIL, {failures} negative slacks")
        sys.exit(1)
    print(f"endpoint_summary: pass, {len(names)} end points, no negative slack in {len(reports)} mode and corner pairs")


if __name__ == "__main__":
    main()
