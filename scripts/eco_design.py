#!/usr/bin/env python3
"""Write the design description of an ECO's source copy.

The copy under the build folder holds the RTL, model, bench and cases of the
1.0 tree with the ECO's patch applied. Sign-off runs every tool from the
project root, so each path of the copy's design.json is prefixed with the
copy's folder. The specification, the flow settings and the constraints are
the project's own and keep their paths.

    python3 scripts/eco_design.py SOURCE_COPY
"""

import json
import sys
from pathlib import Path

KEEP = ("doc/", "flow/", "constraints/")


def prefixed(path, folder):
    if path is None or path.startswith(KEEP):
        return path
    return f"{folder}/{path}"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1].rstrip("/")
    design_file = Path(folder) / "design.json"
    design = json.loads(design_file.read_text())
    design["files"] = [prefixed(path, folder) for path in design["files"]]
    design["inc"] = [prefixed(path, folder) for path in design["inc"]]
    design["model"] = prefixed(design["model"], folder)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(path, folder) for path in bench.get(key, [])]
    missing = [path for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]
               if not Path(path).exists()]
    if missing:
        sys.exit(f"eco_design: missing in the copy: {' '.join(missing)}")
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {design_file} names {len(design['files'])} RTL files under {folder}")


if __name__ == "__main__":
    main()
