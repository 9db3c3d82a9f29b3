#!/usr/bin/env python3
"""Compare two GDS files of feu layer by layer, flat under the top cell, and fail if a held layer changed."""

import argparse
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

from check_gds_layers import read_layer_map

LYP_NAME = re.compile(r"\s*\d+\s*/\s*\d+\s+(\S+)\s+(\S+)\s*$")
LYP_SOURCE = re.compile(r"\s*(\d+)/(\d+)(?:@\d+)?\s*$")

# Polygons are counted once per file. Each tile gets every polygon that
# reaches into it (the border adds a margin for polygons that only touch
# it), and the receiver keeps those whose first hull point lies in the tile.
TILE_SCRIPT = """
var old_raw = old.dup; old_raw.merged_semantics = false;
var new_raw = new.dup; new_raw.merged_semantics = false;
_output(only_old, old_raw.not_in(new_raw));
_output(only_new, new_raw.not_in(old_raw));
_output(xor_area, ((old ^ new) & _tile).area)
"""


def stop(message):
    print(f"compare_masks: ERROR: {message}", file=sys.stderr)
    sys.exit(2)


# Layer names
# The kit's .lyt map names the routing layers (M1, M1.PIN, V1 and so on) as
# check_gds_layers.py does. The .lyp names the base layers that come with the
# cell layouts (well, fin, Active), written here as NAME or NAME.PURPOSE.
def read_layer_names(lyt_path, lyp_path):
    names = dict(read_layer_map(lyt_path))
    if lyp_path:
        try:
            root = ElementTree.parse(lyp_path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            stop(f"cannot read the layer properties {lyp_path}: {error}")
        for entry in root.iter("properties"):
            source = LYP_SOURCE.fullmatch(entry.findtext("source") or "")
            label = LYP_NAME.fullmatch(entry.findtext("name") or "")
            if not source or not label:
                continue
            key = (int(source.group(1)), int(source.group(2)))
            name, purpose = label.groups()
            if key not in names:
                names[key] = name if purpose == "drawing" else f"{name}.{purpose.upper()}"
    return names


def layer_name(key, names):
    if key in names:
        return names[key]
    for (layer, datatype), name in sorted(names.items()):
        if layer == key[0] and datatype == 0:
            return f"{name}.{key[1]}"
    return f"{key[0]}/{key[1]}"


def mask_of(name):
    return name.split(".")[0]


# GDS
def read_gds(path, top_name):
    if not Path(path).is_file():
        stop(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            stop(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            stop(f"{path} has top cells {[cell.name for cell in tops]}, so give --top")
        top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    return layout, top, layers


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.area += area


class FirstPointCount(db.TileOutputReceiver):
    def __init__(self, keep):
        self.count = 0
        self.kept = []
        self.keep = keep

    def put(self, ix, iy, tile, region, dbu, clip):
        for polygon in region.each():
            point = next(iter(polygon.each_point_hull()))
            if tile.left <= point.x < tile.right and tile.bottom <= point.y < tile.top:
                self.count += 1
                if len(self.kept) < self.keep:
                    self.kept.append(polygon.bbox())


def compare_layer(old, new, key, args, dbu):
    inputs = {}
    totals = []
    texts = []
    for side, (layout, top, layers) in (("old", old), ("new", new)):
        index = layers.get(key)
        if index is None:
            inputs[side] = db.Region()
            totals.append(0)
            texts.append(Counter())
            continue
        inputs[side] = top.begin_shapes_rec(index)
        totals.append(db.Region(top.begin_shapes_rec(index)).count())
        texts.append(Counter((text.string, text.x, text.y)
                             for text in db.Texts(top.begin_shapes_rec(index)).each()))

    only = {"only_old": FirstPointCount(args.examples), "only_new": FirstPointCount(args.examples)}
    area = AreaSum()
    if any(totals):
        tiles = db.TilingProcessor()
        tiles.dbu = dbu
        tiles.threads = args.threads
        tiles.tile_size(args.tile, args.tile)
        tiles.frame = old[1].dbbox() + new[1].dbbox()
        tiles.tile_border(4 * dbu, 4 * dbu)
        tiles.input("old", inputs["old"])
        tiles.input("new", inputs["new"])
        for name, receiver in only.items():
            tiles.output(name, receiver)
        tiles.output("xor_area", area)
        tiles.queue(TILE_SCRIPT)
        tiles.execute(f"compare {key[0]}/{key[1]}")

    texts_old = sum((texts[0] - texts[1]).values())
    texts_new = sum((texts[1] - texts[0]).values())
    if area.area:
        status = "changed"
    elif only["only_old"].count or only["only_new"].count or texts_old or texts_new or totals[0] != totals[1]:
        status = "reshaped"
    else:
        status = "same"
    examples = [[round(v * dbu, 4) for v in (box.left, box.bottom, box.right, box.top)]
                for receiver in only.values() for box in receiver.kept]
    return {"layer": f"{key[0]}/{key[1]}", "old_shapes": totals[0], "new_shapes": totals[1],
            "only_old": only["only_old"].count, "only_new": only["only_new"].count,
            "xor_area_um2": area.area * dbu * dbu, "old_texts": sum(texts[0].values()),
            "new_texts": sum(texts[1].values()), "texts_only_old": texts_old, "texts_only_new": texts_new,
            "status": status, "examples_um": examples[:args.examples]}


# Report
def table(rows):
    lines = [f"{'layer':>8}  {'name':<10} {'old':>9} {'new':>9} {'only old':>9} {'only new':>9} "
             f"{'XOR um2':>12} {'label diff':>10}"]
    for row in rows:
        labels = row["texts_only_old"] + row["texts_only_new"]
        lines.append(f"{row['layer']:>8}  {row['name']:<10} {row['old_shapes']:>9} {row['new_shapes']:>9} "
                     f"{row['only_old']:>9} {row['only_new']:>9} {row['xor_area_um2']:>12.6f} {labels:>10}  "
                     + ("" if row["status"] == "same" else row["status"]))
    return lines


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="A layer is changed when its XOR area is above zero, and reshaped when its geometry is the same "
               "but its polygons or labels differ (a wire split in two, a moved label). A held layer fails in "
               "both cases. A held name without a purpose (M5) covers every datatype of that layer (drawing, pin, "
               "label), while M5.PIN or 50/251 covers one. Exit 0 when no held layer differs, 1 when one does or "
               "when a held layer is in neither file, 2 when the files cannot be compared.")
    parser.add_argument("--old", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of the later release")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file, for its layer map")
    parser.add_argument("--lyp", help="the kit's layer properties, for the names of the base layers")
    parser.add_argument("--held", nargs="+", default=[], metavar="LAYER", help="layers that must not change")
    parser.add_argument("--report", help="text table to write")
    parser.add_argument("--json", help="JSON report to write")
    parser.add_argument("--threads", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um (default 20)")
    parser.add_argument("--examples", type=int, default=5, help="boxes of differing shapes listed per layer")
    args = parser.parse_args()
    if args.tile <= 0 or args.threads < 1 or args.examples < 0:
        stop("--tile, --threads and --examples must be positive")
    started = time.time()

    names = read_layer_names(args.lyt, args.lyp)
    old = read_gds(args.old, args.top)
    new = read_gds(args.new, args.top)
    dbu = old[0].dbu
    if abs(new[0].dbu - dbu) > 1e-12:
        stop(f"{args.old} has dbu {dbu} um and {args.new} {new[0].dbu} um")
    if not old[2] and not new[2]:
        stop("neither file holds a shape under the top cell")
    read_time = time.time() - started

    # Layers
    rows = []
    for key in sorted(set(old[2]) | set(new[2])):
        row = compare_layer(old, new, key, args, dbu)
        row["name"] = layer_name(key, names)
        rows.append(row)
    def masks(status):
        found = {}
        for row in rows:
            if row["status"] == status:
                found.setdefault(mask_of(row["name"]), row["layer"])
        return sorted(found, key=lambda mask: tuple(map(int, found[mask].split("/"))))

    changed_masks = masks("changed")
    reshaped = [mask for mask in masks("reshaped") if mask not in changed_masks]

    # Held layers
    failures = []
    for held in args.held:
        covered = [row for row in rows if held in (row["name"], row["layer"]) or
                   "." not in held and "/" not in held and mask_of(row["name"]) == held]
        known = held in names.values() or any(mask_of(name) == held for name in names.values())
        if not covered:
            failures.append(f"{held} is in neither file" + ("" if known else " nor in the layer map"))
        for row in covered:
            if row["status"] != "same":
                failures.append(f"{held} {row['status']} on {row['name']} ({row['layer']}): {row['only_old']} shapes "
                                f"only in the old file, {row['only_new']} only in the new, XOR "
                                f"{row['xor_area_um2']:.6f} um2, {row['texts_only_old'] + row['texts_only_new']} "
                                "labels differ")
    elapsed = time.time() - started

    lines = [f"old: {args.old} (top {old[1].name})", f"new: {args.new} (top {new[1].name})", ""]
    lines += table(rows)
    lines += ["", f"layers changed: {' '.join(changed_masks) or 'none'} ({len(changed_masks)} "
              + ("mask)" if len(changed_masks) == 1 else "masks)"),
              f"layers with other shapes or labels and the same geometry: {' '.join(reshaped) or 'none'}"]
    for row in rows:
        for box in row["examples_um"]:
            lines.append(f"  {row['name']} differs at ({box[0]}, {box[1]}) ({box[2]}, {box[3]})")
    if args.held:
        lines.append(f"held: {' '.join(args.held)}")
        lines += [f"FAIL: {failure}" for failure in failures]
        if not failures:
            lines.append("PASS: no held layer changed")
    lines.append(f"compared {len(rows)} layers in {elapsed:.1f} s ({read_time:.1f} s reading) "
                 f"on {args.threads} threads, tiles of {args.tile:g} um")
    print("\n".join(lines))

    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    if args.json:
        summary = {"old": args.old, "new": args.new, "top": old[1].name, "dbu_um": dbu, "layers": rows,
                   "changed_masks": changed_masks, "mask_count": len(changed_masks), "reshaped_masks": reshaped,
                   "held": args.held,
                   "failures": failures, "seconds": round(elapsed, 1)}
        Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
