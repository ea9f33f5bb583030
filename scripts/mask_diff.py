#!/usr/bin/env python3
"""Masks that differ between two GDS files of the block, from a layer-by-layer XOR.

  mask_diff.py [--platform DIR] [--threads N] OLD.gds NEW.gds

Exit 1 when a layer below M1 differs, so that only metal and via masks from
M1 up would be cut again.
"""

import argparse
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"^[MV][1-9](\b|\.|$)")


def kit_layer_names(platform_dir):
    technology_path = os.path.join(platform_dir, "KLayout", "asap7.lyt")
    properties_path = os.path.join(platform_dir, "KLayout", "asap7.lyp")
    for path in (technology_path, properties_path):
        if not os.path.exists(path):
            raise SystemExit(f"mask_diff: {path} not found")
    names = {}

    # Layer descriptions of the display properties ("11 / 0 Active drawing")
    for properties in ElementTree.parse(properties_path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(.+?)\s*$", name)
        if match and source.startswith(f"{match.group(1)}/{match.group(2)}@"):
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3)

    # The LEF/DEF map of the GDS merge takes precedence (M1, M1.PIN, V0, GATE)
    technology = db.Technology()
    technology.load(technology_path)
    options = technology.load_layout_options
    reader = options.lefdef_config
    for entry in reader.layer_map.to_string().splitlines():
        match = re.match(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", entry)
        if match:
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)

    # The DEF reader numbers a layer outside the map (the regions) itself,
    # so it is learned from a small DEF read with the same options. The number
    # depends on which such layers a DEF has: the block's DEF has regions but
    # no placement blockages, and a layer numbered otherwise is left unknown.
    reader.lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
    reader.read_lef_with_def = False
    options.lefdef_config = reader
    probe = "\n".join([
        "VERSION 5.8 ;", "DESIGN probe ;", "UNITS DISTANCE MICRONS 4000 ;",
        "DIEAREA ( 0 0 ) ( 10000 10000 ) ;",
        "REGIONS 1 ;", "- region ( 1080 1080 ) ( 5000 5000 ) ;", "END REGIONS",
        "COMPONENTS 0 ;", "END COMPONENTS",
        "END DESIGN", ""])
    with tempfile.TemporaryDirectory() as work:
        probe_path = os.path.join(work, "probe.def")
        with open(probe_path, "w") as stream:
            stream.write(probe)
        layout = db.Layout()
        layout.dbu = technology.dbu
        layout.read(probe_path, options)
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            names.setdefault((info.layer, info.datatype), info.name)
    return names


def read_gds(path):
    if not os.path.isfile(path):
        raise SystemExit(f"mask_diff: {path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"mask_diff: {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"mask_diff: {path} has {len(tops)} top cells")
    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        layers[(info.layer, info.datatype)] = layer_index
    return layout, tops[0], layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    names = kit_layer_names(args.platform)
    old_layout, old_top, old_layers = read_gds(args.old)
    new_layout, new_top, new_layers = read_gds(args.new)
    if old_layout.dbu != new_layout.dbu:
        raise SystemExit(f"mask_diff: database units differ ({old_layout.dbu:g} and {new_layout.dbu:g})")

    keys = sorted(set(old_layers) | set(new_layers))
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unknown:
        raise SystemExit(f"mask_diff: layers not in the kit's layer map: {' '.join(unknown)}")

    # Hierarchical XOR, both layouts in one shape store
    store = db.DeepShapeStore()
    store.threads = args.threads

    print(f"# Layer XOR of {args.old} (old) and {args.new} (new)")
    print(f"# {'layer':<8} {'name':<18} {'class':<6} {'old':>10} {'new':>10} {'xor':>10}")
    front_end = []
    metal = []
    for key in keys:
        name = names[key]
        layer_class = "metal" if METAL.match(name) else "base"
        regions = []
        for layout, top, layers in ((old_layout, old_top, old_layers), (new_layout, new_top, new_layers)):
            if key in layers:
                regions.append(db.Region(top.begin_shapes_rec(layers[key]), store))
            else:
                regions.append(db.Region())
        old_region, new_region = regions
        changed = (old_region ^ new_region).count()
        label = f"{key[0]}/{key[1]}"
        print(f"  {label:<8} {name:<18} {layer_class:<6} {old_region.count():>10} {new_region.count():>10} {changed:>10}")
        if changed:
            (metal if layer_class == "metal" else front_end).append(f"{label} {name} ({changed})")

    elapsed = time.time() - start
    print(f"# metal and via layers that differ: {len(metal)}: {', '.join(metal) or 'none'}")
    print(f"# base layers (below M1, outlines, regions) that differ: {len(front_end)}: {', '.join(front_end) or 'none'}")
    if front_end:
        print(f"mask_diff: FAIL, {len(front_end)} base layers differ ({elapsed:.0f} s)")
        return 1
    print(f"mask_diff: PASS, {len(metal)} metal and via layers differ, none below M1 ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
