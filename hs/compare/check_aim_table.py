#!/usr/bin/env python3
"""Check that a copy of the case generator differs from another in the aim table alone.

Every line that the two files do not share must be one of the four aim
lines (NAME = (c1, ..., c7)), each of the four must occur exactly once in
both files, and each count must lie in 0 to 255. Prints the aims that
changed; exits 1 on any other difference.

    python3 hs/compare/check_aim_table.py LOCKED_GENERATOR GRADE_GENERATOR
"""

import difflib
import re
import sys
from pathlib import Path

AIMS = ("FAILED_READ_IDLE", "FAILED_WRITE_IDLE", "DROPPED_READ_IDLE", "DROPPED_WRITE_IDLE")
AIM_LINE = re.compile(r"^(%s) = \((\d+(?:, \d+){6})\)$" % "|".join(AIMS))


def table(lines, path, problems):
    found = {}
    for line in lines:
        match = AIM_LINE.match(line)
        if match:
            if match.group(1) in found:
                problems.append(f"{path}: {match.group(1)} is set twice")
            counts = [int(count) for count in match.group(2).split(", ")]
            if any(count > 255 for count in counts):
                problems.append(f"{path}: a count of {match.group(1)} does not fit in a byte")
            found[match.group(1)] = counts
    for aim in AIMS:
        if aim not in found:
            problems.append(f"{path}: no line of the form '{aim} = (seven counts)'")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    locked, grade = (Path(path) for path in sys.argv[1:])
    old = locked.read_text().splitlines()
    new = grade.read_text().splitlines()
    problems = []
    old_table = table(old, locked, problems)
    new_table = table(new, grade, problems)
    for line in difflib.unified_diff(old, new, lineterm="", n=0):
        if line.startswith(("---", "+++", "@@")):
            continue
        if not AIM_LINE.match(line[1:]):
            problems.append(f"outside the aim table: {line}")
    for problem in problems:
        print(f"check_aim_table: {problem}")
    if problems:
        print(f"check_aim_table: FAIL, {grade} differs from {locked} in more than the aim table")
        return 1
    changed = [aim for aim in AIMS if old_table[aim] != new_table[aim]]
    for aim in changed:
        print(f"check_aim_table: {aim} {tuple(old_table[aim])} -> {tuple(new_table[aim])}")
    print(f"check_aim_table: pass, {grade} differs from {locked} in the aim table alone "
          f"({len(changed)} of {len(AIMS)} aims changed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
