#!/usr/bin/env python3
"""Mark cells of a DEF on a picture of its layout.

    eco_picture.py DEF PICTURE OUT PATTERN=COLOUR ...

The picture's drawn area (x0 y0 x1 y1 in um) is read from PICTURE's .area
file. Each cell whose name starts with PATTERN gets an outlined box in COLOUR.
"""

import re
import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, picture, out = sys.argv[1:4]
    marks = [argument.split("=", 1) for argument in sys.argv[4:]]
    x0, y0, x1, y1 = (float(value) for value in Path(picture).with_suffix(".area").read_text().split())
    size = subprocess.run(["identify", "-format", "%w %h", picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    text = Path(def_path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pixel = max(width / (x1 - x0), height / (y1 - y0))
    half = max(3, int(0.4 * pixel))
    commands = []
    counts = {}
    for prefix, colour in marks:
        pattern = re.compile(r"^\s*- (" + re.escape(prefix) + r"\S*) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
        points = []
        for match in pattern.finditer(text):
            x = (int(match.group(2)) / dbu - x0) * width / (x1 - x0)
            y = height - (int(match.group(3)) / dbu - y0) * height / (y1 - y0)
            if 0 <= x < width and 0 <= y < height:
                points.append(f"rectangle {x - half:.0f},{y - half:.0f} {x + half:.0f},{y + half:.0f}")
        counts[prefix] = len(points)
        if points:
            commands += ["-fill", "none", "-stroke", colour, "-strokewidth", str(max(1, half // 3)), "-draw", " ".join(points)]
    subprocess.run(["convert", picture] + commands + ["-resize", "900x", "-colors", "128", out], check=True)
    print("eco_picture: " + ", ".join(f"{count} cells {prefix}*" for prefix, count in counts.items()) + f" marked in {out}")


if __name__ == "__main__":
    main()
