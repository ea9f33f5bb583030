#!/usr/bin/env python3
"""Mark the clock gates of a DEF on a picture of its layout.

    gate_picture.py DEF PICTURE OUT

The picture's drawn area (x0 y0 x1 y1 in um) is read from PICTURE's .area
file, and its place in the picture from the box that trimming the border
leaves. Gates of the correlator delay lines, which 1.2 has too, get a cyan
box, and every other clock gate a yellow one.
"""

import re
import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, picture, out = sys.argv[1:4]
    x0, y0, x1, y1 = (float(value) for value in Path(picture).with_suffix(".area").read_text().split())
    # The drawing has a dark border: the die is the box that trimming leaves
    box = subprocess.run(["convert", picture, "-format", "%@", "info:"], capture_output=True, text=True, check=True)
    match = re.fullmatch(r"(\d+)x(\d+)\+(\d+)\+(\d+)", box.stdout.strip())
    if not match:
        sys.exit(f"gate_picture: unparsed drawn box {box.stdout.strip()!r} of {picture}")
    width, height, left, top = (int(value) for value in match.groups())
    text = Path(def_path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pixel = max(width / (x1 - x0), height / (y1 - y0))
    half = max(3, int(0.4 * pixel))
    gate = re.compile(r"^\s*- (\S+) (ICG\S*) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
    boxes = {"cyan": [], "yellow": []}
    for match in gate.finditer(text):
        x = left + (int(match.group(3)) / dbu - x0) * width / (x1 - x0)
        y = top + height - (int(match.group(4)) / dbu - y0) * height / (y1 - y0)
        colour = "cyan" if ".u_correlator." in match.group(1) else "yellow"
        boxes[colour].append(f"rectangle {x - half:.0f},{y - half:.0f} {x + half:.0f},{y + half:.0f}")
    if not boxes["yellow"]:
        sys.exit(f"gate_picture: no clock gate outside the correlators in {def_path}")
    commands = []
    for colour, points in boxes.items():
        if points:
            commands += ["-fill", "none", "-stroke", colour, "-strokewidth", str(max(1, half // 3)),
                         "-draw", " ".join(points)]
    subprocess.run(["convert", picture] + commands + ["-resize", "900x", "-colors", "128", out], check=True)
    print(f"gate_picture: {len(boxes['cyan'])} correlator gates and {len(boxes['yellow'])} other gates marked in {out}")


if __name__ == "__main__":
    main()
