#!/usr/bin/env python3
"""Fail a GDS that holds any shape on V7, M8 or a layer above them."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

LOWEST_BANNED = {"V": 7, "M": 8}
REQUIRED_NAMES = ("V7", "M8", "V8", "M9")
MAP_ENTRY = re.compile(r"'\s*([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)\s*'")
STACK_NAME = re.compile(r"([MV])(\d+)(?:\.\w+)?$")


def stop(message):
    print(f"check_gds_layers: ERROR: {message}", file=sys.stderr)
    sys.exit(2)


# Layer map from the technology file
def read_layer_map(lyt_path):
    try:
        root = ElementTree.parse(lyt_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer map {lyt_path}: {error}")
    node = root.find("reader-options/lefdef/layer-map")
    if node is None or not node.text:
        stop(f"{lyt_path} has no reader-options/lefdef/layer-map")

    text = node.text.strip()
    if not (text.startswith("layer_map(") and text.endswith(")")):
        stop(f"unexpected layer-map form in {lyt_path}: {text[:60]}")
    body = text[len("layer_map("):-1]
    entries = MAP_ENTRY.findall(body)
    leftover = MAP_ENTRY.sub("", body).replace(";", "").strip()
    if leftover:
        stop(f"unparsed text in the layer map of {lyt_path}: {leftover[:60]}")

    names = {}
    for name, layer, datatype in entries:
        names[(int(layer), int(datatype))] = name
    missing = [name for name in REQUIRED_NAMES if name not in names.values()]
    if missing:
        stop(f"{lyt_path} maps no {', '.join(missing)}")
    return names


def is_banned(name):
    match = STACK_NAME.match(name)
    return bool(match) and int(match.group(2)) >= LOWEST_BANNED[match.group(1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the LEF/DEF layer map")
    args = parser.parse_args()

    names = read_layer_map(args.lyt)

    # Every datatype of a banned layer number counts (pins, labels, blockages)
    banned_layers = {layer for (layer, _), name in names.items() if is_banned(name)}
    base_names = {}
    for (layer, datatype), name in sorted(names.items()):
        if datatype == 0 or layer not in base_names:
            base_names[layer] = name.split(".")[0]
    print(f"layer map: {args.lyt}")
    print("banned: " + ", ".join(f"{base_names[layer]} ({layer})" for layer in sorted(banned_layers)))

    if not Path(args.gds).is_file():
        stop(f"no GDS at {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(f"cannot read {args.gds}: {error}")

    # Shapes per layer as stored, over every cell
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        cells = 0
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                shapes += count
                cells += 1
        if shapes:
            found.append((info.layer, info.datatype, shapes, cells))
    if not found:
        stop(f"{args.gds} holds no shapes")

    print(f"{args.gds}: {layout.cells()} cells, top {', '.join(cell.name for cell in layout.top_cells())}")
    print(f"{'layer':>10}  {'name':<10} {'shapes':>9} {'cells':>6}")
    offending = []
    for layer, datatype, shapes, cells in sorted(found):
        name = names.get((layer, datatype), base_names.get(layer, "-"))
        flag = ""
        if layer in banned_layers:
            offending.append((f"{layer}/{datatype}", name, shapes, cells))
            flag = "  BANNED"
        print(f"{layer:>6}/{datatype:<3}  {name:<10} {shapes:>9} {cells:>6}{flag}")

    if offending:
        total = sum(shapes for _, _, shapes, _ in offending)
        listing = ", ".join(f"{name} {key} ({shapes})" for key, name, shapes, _ in offending)
        print(f"FAIL: {total} shapes on banned layers: {listing}")
        return 1
    print("PASS: no shape on V7, M8 or above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
