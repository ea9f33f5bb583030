#!/usr/bin/env python3
"""Point the bench runs of a source copy at the copy's own case folders.

The 1.2 bench reads its cases from the 1.2 copy (build/eco2/src) unless
+cases=DIR names another folder. A later copy that keeps the 1.2 bench
gets +cases=COPY/tests/cases on every run of its design.json, so that its
runs need nothing of the 1.2 copy.

    python3 scripts/bench_cases.py SOURCE_COPY
"""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1].rstrip("/")
    cases = Path(folder) / "tests" / "cases"
    if not cases.is_dir() or not any(cases.iterdir()):
        sys.exit(f"bench_cases: {cases} holds no case folder")
    design_file = Path(folder) / "design.json"
    design = json.loads(design_file.read_text())
    runs = design["bench"]["plusargs"]
    if not runs or any("+cases=" in run for run in runs):
        sys.exit(f"bench_cases: {design_file} has no bench run, or one that already names its cases")
    for run in runs:
        name = run.split()[0].removeprefix("+test=")
        if not (cases / name).is_dir():
            sys.exit(f"bench_cases: no case folder {cases / name} for the run '{run}'")
    design["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in runs]
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"bench_cases: {len(runs)} bench runs read their cases from {cases}")


if __name__ == "__main__":
    main()
