#!/usr/bin/env python3
"""Stream a placed or routed DEF out to GDS with the standard cells' own layouts."""

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

VIA_CELL_PREFIX = "VIA_"
MASK_SUFFIX = re.compile(r"_\d+_\d+_\d+$")


def stop(message):
    print(f"gds_merge: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def need_file(path, what):
    if not Path(path).is_file():
        stop(f"missing {what}: {path}")
    return str(Path(path).resolve())


# Via names of the technology LEF
def lef_via_names(lef_path):
    names = set()
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                names.add(words[1])
    return names


# Design name, component count and via placements in the DEF's wiring
def scan_def(def_path, defined_vias):
    design = None
    components = None
    section = None
    statement = []
    vias = Counter()
    with open(def_path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if section == "NETS" and keyword != "END":
                for word in words:
                    statement.append(word)
                    if word == ";":
                        count_vias(statement, vias)
                        statement = []
            elif keyword == "DESIGN" and section is None:
                design = words[1]
            elif keyword == "COMPONENTS":
                components = int(words[1])
            elif keyword == "VIAS":
                section = "VIAS"
            elif keyword in ("SPECIALNETS", "NETS"):
                section = "NETS"
            elif keyword == "END" and len(words) > 1 and words[1] in ("VIAS", "SPECIALNETS", "NETS"):
                if statement:
                    stop(f"{def_path}: unterminated statement before END {words[1]}")
                section = None
            elif section == "VIAS" and keyword == "-":
                defined_vias.add(words[1])
    if design is None or components is None:
        stop(f"{def_path} has no DESIGN or COMPONENTS statement")

    undefined = sorted(set(vias) - defined_vias)
    if undefined:
        stop("the DEF's wiring uses vias defined in neither the DEF nor the technology LEF: "
             + ", ".join(undefined[:10]))
    return design, components, vias


# Vias of one net statement
# A via name follows a wiring point, after MASK n where given, and may carry an
# orientation and a DO c BY r array. Special wiring can also place one via at
# each point of a + VIA statement.
NOT_A_VIA = {"(", ")", "+", ";", "-", "NEW", "RECT", "VIRTUAL"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def count_vias(tokens, vias):
    index = 0
    end = len(tokens)
    while index < end:
        token = tokens[index]
        if token == ")" and index + 1 < end:
            name_at = index + 1
            if tokens[name_at] == "MASK":
                name_at += 2
            if name_at < end and tokens[name_at] not in NOT_A_VIA:
                after = name_at + 1
                if after < end and tokens[after] in ORIENTATIONS:
                    after += 1
                copies = 1
                if after + 3 < end and tokens[after] == "DO" and tokens[after + 2] == "BY":
                    copies = int(tokens[after + 1]) * int(tokens[after + 3])
                vias[tokens[name_at]] += copies
                index = after
                continue
        elif token == "+" and index + 2 < end and tokens[index + 1] == "VIA":
            name = tokens[index + 2]
            index += 3
            if index < end and tokens[index] in ORIENTATIONS:
                index += 1
            while index < end and tokens[index] == "(":
                vias[name] += 1
                index = tokens.index(")", index) + 1
            continue
        index += 1


# Via of a via cell
# The reader names a via cell VIA_ and the via name, and adds the three mask
# numbers (_1_0_0) where the wiring gives a MASK.
def via_of_cell(cell_name, known_vias):
    if not cell_name.startswith(VIA_CELL_PREFIX):
        return None
    name = cell_name[len(VIA_CELL_PREFIX):]
    if name in known_vias:
        return name
    unmasked = MASK_SUFFIX.sub("", name)
    if unmasked != name and unmasked in known_vias:
        return unmasked
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file, for its layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, once per file")
    parser.add_argument("--gds", action="append", default=[], help="cell GDS, once per file")
    parser.add_argument("--empty", action="append", default=[], help="macro that may stay an empty cell")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def_path = need_file(args.def_path, "DEF")
    lyt_path = need_file(args.lyt, "technology file")
    tech_lef = need_file(args.tech_lef, "technology LEF")
    cell_lefs = [need_file(path, "cell LEF") for path in args.lef]
    cell_gds = [need_file(path, "cell GDS") for path in args.gds]
    if not cell_lefs or not cell_gds:
        stop("give at least one --lef and one --gds")
    started = time.time()

    # A failed run leaves no output behind
    out_path = Path(args.out)
    out_path.unlink(missing_ok=True)
    partial_path = out_path.with_name(out_path.name + ".partial")

    known_vias = lef_via_names(tech_lef)
    design, components, def_vias = scan_def(def_path, known_vias)
    if design != args.top:
        stop(f"the DEF holds design {design}, not {args.top}")

    # Reader settings from the kit, LEF list replaced
    # The file's own LEF paths are relative to the DEF's folder, so we hand the
    # reader absolute paths in memory instead of editing a copy of the file.
    tech = db.Technology()
    tech.load(lyt_path)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [tech_lef] + cell_lefs
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    # DEF read
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(args.top)
    if top is None:
        stop(f"the DEF read gave no cell {args.top}")
    dbu = layout.dbu
    print(f"DEF {args.def_path} read in {time.time() - started:.1f} s, dbu {dbu} um")

    # Cell GDS, one library at a time
    # Macro cells are ghost cells after the DEF read, and reading a library
    # fills those of the same name. A name in two libraries would merge both
    # layouts into one cell, so it fails here.
    source = {}
    for gds_path in cell_gds:
        library = db.Layout()
        library.read(gds_path)
        if abs(library.dbu - dbu) > 1e-12:
            stop(f"{gds_path} has dbu {library.dbu}, the DEF read gives {dbu}")
        for cell in library.each_cell():
            if cell.name in source:
                stop(f"cell {cell.name} is in {source[cell.name]} and {gds_path}")
            source[cell.name] = gds_path
        layout.read(gds_path)
    print(f"{len(cell_gds)} cell GDS files read, {len(source)} cells")

    # Placements under the top cell
    placed = Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()
    via_cells = {}
    via_placed = Counter()
    for name, count in placed.items():
        via = via_of_cell(name, known_vias)
        if via is not None:
            via_cells[name] = count
            via_placed[via] += count
    macro_cells = {name: count for name, count in placed.items() if name not in via_cells}

    # Every macro has a layout, bar the allowed empty ones
    missing = []
    empty = []
    for name, count in sorted(macro_cells.items()):
        cell = layout.cell(name)
        if cell.is_ghost_cell() or cell.is_empty():
            if name in args.empty:
                empty.append((name, count))
                cell.ghost_cell = False
            else:
                missing.append(f"{name} ({count})")
    if missing:
        stop(f"no layout for {len(missing)} placed cells: {', '.join(missing)}")
    for name in args.empty:
        if name not in macro_cells:
            stop(f"--empty {name} names no placed cell")

    # Every via of the DEF is placed with its geometry
    # The reader drops a via that it cannot resolve with no more than a warning,
    # so the count of each via is compared with the DEF's own wiring.
    for name in via_cells:
        if layout.cell(name).is_empty():
            stop(f"via cell {name} has no shapes")
    short = []
    for name in sorted(set(def_vias) | set(via_placed)):
        if via_placed[name] != def_vias[name]:
            short.append(f"{name} {via_placed[name]} of {def_vias[name]}")
    if short:
        stop(f"vias placed against the DEF's wiring: {', '.join(short)}")
    via_total = sum(via_cells.values())
    macro_total = sum(macro_cells.values())
    if macro_total != components:
        stop(f"{macro_total} cells placed, the DEF has {components} components")

    # Layers must all have GDS numbers
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 and not layout.is_free_layer(index):
            stop(f"layer {info.name} has no GDS number in {lyt_path}")

    # GDS write, top tree only
    out_path.parent.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(str(partial_path), save)

    # Written file read back
    check = db.Layout()
    check.read(str(partial_path))
    tops = [cell.name for cell in check.top_cells()]
    if tops != [args.top]:
        stop(f"{partial_path} has top cells {tops}")
    partial_path.replace(out_path)

    libraries = Counter(source[name] for name in macro_cells if name in source)
    print(f"{macro_total} cells placed ({len(macro_cells)} masters), as the DEF's COMPONENTS")
    for gds_path, masters in sorted(libraries.items()):
        print(f"  {masters:4d} masters from {Path(gds_path).name}")
    print(f"{via_total} vias placed ({len(via_cells)} via cells), as the DEF's wiring")
    for name, count in empty:
        print(f"{name}: {count} instances, no GDS in the kit, kept as an empty abstract cell")
    print(f"wrote {out_path} with top cell {args.top}, {check.cells()} cells, "
          f"in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
