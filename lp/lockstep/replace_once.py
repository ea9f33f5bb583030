#!/usr/bin/env python3
"""Replace one text that occurs exactly once in a file, for a seeded fault.

    python3 lp/lockstep/replace_once.py FILE OLD NEW
"""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, old, new = sys.argv[1:]
    text = open(path).read()
    count = text.count(old)
    if count != 1:
        sys.exit(f"replace_once: {old!r} occurs {count} times in {path}, not once")
    with open(path, "w") as out:
        out.write(text.replace(old, new))
    print(f"replace_once: {path}: {old!r} became {new!r}")


if __name__ == "__main__":
    main()
