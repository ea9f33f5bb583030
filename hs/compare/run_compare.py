#!/usr/bin/env python3
"""Run every bench run of a design with the reference beside it, and judge each.

Each run of the design's bench list gets +period_ns of its first clock
appended, as sign-off does. A run passes when the simulation ends normally,
the bench prints BENCH PASS and hs/compare/compare_streams.py passes it.

    python3 hs/compare/run_compare.py --design DESIGN_JSON --simulate COMMAND
        --work DIR [--jobs N]
"""

import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def run_name(plusargs):
    name = re.sub(r" \+(cases|period_ns)=\S*", "", plusargs).replace("+test=", "").replace(" +seed=", "_seed")
    return re.sub(r"[^A-Za-z0-9_]+", "_", name)


def simulate(command, plusargs, log):
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command) + shlex.split(plusargs), stdin=subprocess.DEVNULL,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    judged = subprocess.run([sys.executable, str(HERE / "compare_streams.py"), str(log)], capture_output=True,
                            text=True)
    Path(str(log).replace(".log", ".compare.txt")).write_text(judged.stdout + judged.stderr)
    return status, judged.returncode, judged.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    period = design["clocks"][0]["period_ns"]
    runs = [f"{plusargs} +period_ns={period}" for plusargs in design["bench"]["plusargs"]]
    if not runs:
        sys.exit("run_compare: the design has no bench run")
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "plusargs.txt").write_text("\n".join(runs) + "\n")

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda plusargs: simulate(options.simulate, plusargs,
                                                          work / f"{run_name(plusargs)}.log"), runs))

    failed = 0
    for plusargs, (status, verdict, text) in zip(runs, results):
        name = run_name(plusargs)
        lines = text.splitlines()
        offsets = next((line.removeprefix("COMPARE offsets: ") for line in lines
                        if line.startswith("COMPARE offsets:")), "")
        if status == 0 and verdict == 0:
            print(f"{name}: pass, offsets {offsets}")
            continue
        failed += 1
        print(f"{name}: FAIL (simulation exit {status})")
        for line in [line for line in lines if "MISMATCH" in line or "FAIL" in line][:4]:
            print(f"  {line}")
    print(f"run_compare: {len(runs) - failed} of {len(runs)} runs pass at +period_ns={period}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
