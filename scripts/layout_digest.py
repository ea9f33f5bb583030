#!/usr/bin/env python3
"""Layout digest of a release: every placed component of the DEF and one hash per GDS layer.

  layout_digest.py write DEF GDS DIGEST    (DIGEST ending in .gz is written compressed)
  layout_digest.py check DEF GDS DIGEST
"""

import argparse
import gzip
import hashlib
import sys
import time

import klayout.db as db

SHOWN = 20


class DigestError(Exception):
    pass


def def_statements(path, section):
    # Yield the statements of one DEF section, each as a token list. A
    # statement may run over several lines and ends at a lone ';'.
    header = None
    found_end = False
    tokens = []
    with open(path) as stream:
        for line in stream:
            if header is None:
                if line.startswith(section + " "):
                    header = line.split()
                continue
            if line.startswith("END " + section):
                found_end = True
                break
            tokens.extend(line.split())
            if tokens and tokens[-1] == ";":
                yield header, tokens[:-1]
                tokens = []
    if header is None:
        raise DigestError(f"{path}: no {section} section")
    if not found_end or tokens:
        raise DigestError(f"{path}: {section} section is cut short")


def read_components(path):
    design = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                design = line.split()[1]
                break
    if design is None:
        raise DigestError(f"{path}: no DESIGN statement")

    components = {}
    declared = None
    for header, tokens in def_statements(path, "COMPONENTS"):
        declared = int(header[1])
        if len(tokens) < 3 or tokens[0] != "-":
            raise DigestError(f"{path}: component statement not understood: {' '.join(tokens[:8])}")
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise DigestError(f"{path}: placement of {name} not understood")
                place = f"{token} {tokens[index + 2]} {tokens[index + 3]} {tokens[index + 5]}"
            elif token == "UNPLACED":
                place = "UNPLACED"
        if place is None:
            raise DigestError(f"{path}: {name} has no placement status")
        if name in components:
            raise DigestError(f"{path}: component {name} appears twice")
        components[name] = f"{master} {place}"
    if declared is None or declared != len(components):
        raise DigestError(f"{path}: COMPONENTS declares {declared}, the section holds {len(components)}")
    return design, components


def layer_hashes(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DigestError(f"{path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError(f"{path}: {len(tops)} top cells")
    top = tops[0]

    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = f"{info.layer}/{info.datatype}"

        # Merged flat polygons are the same however the shapes were cut into
        # boxes, paths or cells, and KLayout starts each merged hull at its
        # lowest left point, so the sorted text is canonical.
        region = db.Region(top.begin_shapes_rec(layer_index))
        region.merged_semantics = True
        polygons = sorted(str(polygon) for polygon in region.merged().each())

        texts = db.Texts(top.begin_shapes_rec(layer_index))
        labels = sorted(f"{text.string} {text.x} {text.y}" for text in texts.each())

        if not polygons and not labels:
            continue
        digest = hashlib.sha256()
        for item in polygons:
            digest.update(item.encode() + b"\n")
        digest.update(b"texts\n")
        for item in labels:
            digest.update(item.encode() + b"\n")
        layers[key] = f"polygons {len(polygons)} texts {len(labels)} sha256 {digest.hexdigest()}"
    if not layers:
        raise DigestError(f"{path}: no shapes on any layer")
    return top.name, layout.dbu, layers


def make_digest(def_path, gds_path):
    design, components = read_components(def_path)
    top_name, dbu, layers = layer_hashes(gds_path)
    if top_name != design:
        raise DigestError(f"GDS top cell {top_name} is not the DEF design {design}")
    return design, dbu, components, layers


def digest_text(def_path, gds_path, design, dbu, components, layers):
    lines = [
        f"# Layout digest of {def_path} and {gds_path}, written by scripts/layout_digest.py",
        f"design {design}",
        f"dbu {dbu:g}",
        f"components {len(components)}",
    ]
    lines += [f"cell {name} {components[name]}" for name in sorted(components)]
    lines.append(f"layers {len(layers)}")
    lines += [f"layer {key} {layers[key]}" for key in sorted(layers, key=layer_order)]
    return "\n".join(lines) + "\n"


def layer_order(key):
    layer, datatype = key.split("/")
    return int(layer), int(datatype)


def read_digest(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                text = stream.read()
        else:
            with open(path) as stream:
                text = stream.read()
    except (OSError, EOFError) as error:
        raise DigestError(f"{path}: {error}") from None

    fields = {}
    components = {}
    layers = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split(" ", 2)
        if words[0] == "cell" and len(words) == 3:
            components[words[1]] = words[2]
        elif words[0] == "layer" and len(words) == 3:
            layers[words[1]] = words[2]
        elif words[0] in ("design", "dbu", "components", "layers") and len(words) == 2:
            fields[words[0]] = words[1]
        else:
            raise DigestError(f"{path}:{number}: line not understood")
    for name in ("design", "dbu", "components", "layers"):
        if name not in fields:
            raise DigestError(f"{path}: no {name} line")
    if int(fields["components"]) != len(components) or int(fields["layers"]) != len(layers):
        raise DigestError(f"{path}: cell or layer count does not match its header")
    return fields, components, layers


def differences(expected, found, order=None):
    lines = []
    for key in sorted(set(expected) | set(found), key=order):
        if key not in found:
            lines.append(f"{key}: missing (digest: {shown(expected[key])})")
        elif key not in expected:
            lines.append(f"{key}: not in the digest ({shown(found[key])})")
        elif expected[key] != found[key]:
            lines.append(f"{key}: digest {shown(expected[key])}, found {shown(found[key])}")
    return lines


def shown(entry):
    # Layer entries are shown by their counts, since hashes say nothing to a reader
    return entry.split(" sha256 ")[0] if " sha256 " in entry else entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    parser.add_argument("digest")
    args = parser.parse_args()

    start = time.time()
    try:
        design, dbu, components, layers = make_digest(args.def_path, args.gds_path)

        if args.mode == "write":
            text = digest_text(args.def_path, args.gds_path, design, dbu, components, layers)
            if args.digest.endswith(".gz"):
                # No name or date in the gzip header, so equal digests give equal files
                with open(args.digest, "wb") as raw:
                    with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as stream:
                        stream.write(text.encode())
            else:
                with open(args.digest, "w") as stream:
                    stream.write(text)
            print(f"digest: {design} with {len(components)} cells and {len(layers)} layers "
                  f"written to {args.digest} in {time.time() - start:.0f} s")
            return 0

        fields, expected_cells, expected_layers = read_digest(args.digest)
    except (DigestError, OSError) as error:
        print(f"digest: error: {error}", file=sys.stderr)
        return 2

    failed = False
    if fields["design"] != design or float(fields["dbu"]) != dbu:
        print(f"digest: design {design} at dbu {dbu:g}, digest has {fields['design']} at {fields['dbu']}")
        failed = True
    for kind, expected, found, order in (("cells", expected_cells, components, None),
                                         ("layers", expected_layers, layers, layer_order)):
        lines = differences(expected, found, order)
        if lines:
            failed = True
            print(f"digest: {len(lines)} {kind} differ")
            for line in lines[:SHOWN]:
                print(f"  {line}")
            if len(lines) > SHOWN:
                print(f"  ... and {len(lines) - SHOWN} more")
    elapsed = time.time() - start
    if failed:
        print(f"digest: FAIL, {args.def_path} and {args.gds_path} differ from {args.digest} ({elapsed:.0f} s)")
        return 1
    print(f"digest: PASS, {len(components)} cells and {len(layers)} layers equal to {args.digest} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
