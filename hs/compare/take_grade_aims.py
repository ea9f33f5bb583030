#!/usr/bin/env python3
"""Take the grade's aims with the source copy's own tests/take_aims.py.

The copy's script builds the bench with the coincidence probes and runs
readback at seeds 1 to 7 without +period_ns, that is at 1.0 GHz. Here its
bench is replaced by the simulator command given, with +period_ns of the
copy's first clock added to every run, and the script's rounds, table and
exit status are otherwise its own. With --write the table found replaces the
one in the copy's tests/gen_cases.py.

    python3 hs/compare/take_grade_aims.py --copy DIR --simulate COMMAND
        --work DIR [--jobs N] [--rounds N] [--write]
"""

import argparse
import importlib.util
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--copy", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--write", action="store_true")
    options = parser.parse_args()

    copy = Path(options.copy)
    design = json.loads((copy / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    spec = importlib.util.spec_from_file_location("take_aims", copy / "tests" / "take_aims.py")
    take_aims = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(take_aims)

    def build(_):
        bench = work / "bench"
        bench.write_text("#!/bin/sh\n"
                         f"exec {options.simulate} \"$@\" +period_ns={period}\n")
        bench.chmod(0o755)
        return bench

    # The bench is built by the simulator command itself, so the script's
    # model arguments go unused.
    take_aims.build = build
    print(f"take_grade_aims: readback at +period_ns={period}")
    sys.argv = [str(copy / "tests" / "take_aims.py"), "--rtl", *design["files"], "--models", "unused",
                "--cell-model", "unused", "--work", str(work), "--jobs", str(options.jobs),
                "--rounds", str(options.rounds)] + (["--write"] if options.write else [])
    return take_aims.main()


if __name__ == "__main__":
    sys.exit(main())
