#!/usr/bin/env python3
"""Compare a new layout's abstract and model pins with an older release's.

    compare_abstract.py OLD_VIEWS NEW_VIEWS

A new base layout keeps the outline and pin map, so its abstract must hold
the same macro header and the same pins, shape for shape. Its obstructions
and timing models are those of the new layout: the script reports whether
the obstructions are equal, and checks that each corner's model has the
same pins with the same directions, listing the minimum period of each
clock pin beside the older one. Exits 1 when a pin, the header or a model's
pin list differs.
"""

import argparse
import re
import sys
from pathlib import Path

from compare_views import CORNERS, TOP, fail, lef_parts


def groups(text, kind):
    """Name and body of every group of a kind, by its braces"""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([\w\[\]]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                fail(f"unbalanced {kind} group {match.group(1)}")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def model_pins(path):
    """Direction of every pin and bus, and the minimum period of each pin (ps)"""
    if not path.exists():
        fail(f"{path} not found")
    text = path.read_text()
    pins = {}
    periods = {}
    for kind in ("pin", "bus"):
        for name, body in groups(text, kind):
            direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
            if not direction:
                fail(f"{kind} {name} of {path} has no direction")
            pins[name] = direction.group(1)
            for _, timing in groups(body, "timing"):
                if re.search(r"timing_type\s*:\s*\"?minimum_period\"?\s*;", timing):
                    values = re.search(r"values\s*\(\s*\"([^\"]*)\"", timing)
                    if not values:
                        fail(f"unparsed minimum period of {name} in {path}")
                    periods[name] = max(float(value) for value in values.group(1).split(","))
    if not pins:
        fail(f"{path} has no pin")
    return pins, periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    arguments = parser.parse_args()
    differences = 0

    old_pins, old_obstructions, old_rest = lef_parts(arguments.old / f"{TOP}.lef")
    new_pins, new_obstructions, new_rest = lef_parts(arguments.new / f"{TOP}.lef")
    changed = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
    if changed:
        differences += 1
        print(f"abstract pins: {len(changed)} differ, for example {' '.join(changed[:5])}")
    else:
        print(f"abstract pins: equal ({len(new_pins)} pins, shape for shape)")
    if old_rest != new_rest:
        differences += 1
        print("abstract header: differs (class, size, origin, site or symmetry)")
    else:
        print("abstract header: equal")
    print(f"abstract obstructions: {'equal' if old_obstructions == new_obstructions else 'differ (new layout)'}")

    for corner in CORNERS:
        old, old_periods = model_pins(arguments.old / f"{TOP}_{corner}.lib")
        new, new_periods = model_pins(arguments.new / f"{TOP}_{corner}.lib")
        if old != new:
            differences += 1
            names = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
            print(f"timing model {corner}: pins differ, for example {' '.join(names[:5])}")
            continue
        periods = ", ".join(f"{name} {old_periods.get(name, 0):.1f} -> {value:.1f}"
                            for name, value in sorted(new_periods.items()))
        print(f"timing model {corner}: same {len(new)} pins and directions; minimum period {periods or 'none'}")

    if differences:
        print(f"compare_abstract: FAIL, {differences} differences")
        sys.exit(1)
    print("compare_abstract: pass, the abstract's pins and header and the models' pins are the older release's; "
          "the timing models are new and are taken again")


if __name__ == "__main__":
    main()
