#!/usr/bin/env python3
"""Picture of a metal-only change: the region's cells, spares, moved pins and added wiring."""

import argparse
import csv
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

from check_floorplan import CheckError, read_settings, setting
from spare_picture import lef_sizes

WIRE_LAYERS = ("M1", "M2", "M3", "M4")
WIRE_COLOURS = {"M1": 0x1f6fd0, "M2": 0x1fa040, "M3": 0xe02020, "M4": 0x8e3fc0}
VIA_COLOUR = 0x202020
CELL_FILL, CELL_FRAME = 0xd4d4d4, 0xa8a8a8
USED_FILL = 0xffc830
UNUSED_FILL = 0x9fd8ef
TIE_FILL = 0x7fa0b0
MOVED_FRAME = 0xff00c8
TEXT_COLOUR = 0x000000
PANEL_FRAME = 0x606060

# Figure coordinates are pixels of a 900 px wide picture, y up.
FIGURE_WIDTH = 900
TEXT_HEIGHT = 10.0
CHAR_WIDTH = 7.7
LINE = 15.0
GAP = 14.0


def read_def(path):
    units, components, nets = None, {}, {}
    section, statement = None, []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = components
                elif line.startswith("NETS "):
                    section = nets
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                section[text.split(None, 2)[1]] = text
    if units is None or not components or not nets:
        raise CheckError(f"{path}: no UNITS, COMPONENTS or NETS section")
    return units, components, nets


def placement(text, units):
    words = text.replace("(", " ").replace(")", " ").split()
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return words[2], int(words[index + 1]) / units, int(words[index + 2]) / units, words[index + 3]
    return None


def routing_shapes(text, units):
    """Wires, patches and vias of a net as hashable tuples in um."""
    words = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    shapes = set()
    start = None
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[index - 1] == "+":
            start = index + 1
            break
    if start is None:
        return shapes
    layer, last, index = None, None, start
    while index < len(words):
        word = words[index]
        if word == "NEW":
            layer, last = words[index + 1], None
            index += 2
        elif word == "+":
            break
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if words[index - 1] == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                x, y = last
                shapes.add(("rect", layer, (x + dx1) / units, (y + dy1) / units, (x + dx2) / units, (y + dy2) / units))
            else:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and words[index - 1] == ")":
                    shapes.add(("wire", layer, last[0] / units, last[1] / units, x / units, y / units))
                last = (x, y)
            index = end + 1
        elif word in ("RECT", "MASK", "TAPER", "VIRTUAL"):
            index += 2 if word == "MASK" else 1
        elif word in ("TAPERRULE", "STYLE"):
            index += 2
        elif layer is None:
            layer, index = word, index + 1
        else:
            shapes.add(("via", layer, last[0] / units, last[1] / units, word))
            index += 1
    return shapes


def changed_wiring(old_nets, new_nets, units):
    added, removed = set(), set()
    for name, text in new_nets.items():
        if old_nets.get(name) == text:
            continue
        new = routing_shapes(text, units)
        old = routing_shapes(old_nets.get(name, ""), units)
        added |= new - old
        removed |= old - new
    return added, removed


class Figure:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("figure")
        self.layers = []

    def layer(self, name, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(db.LayerInfo(len(self.layers) + 1, 0, name))
        self.layers.append((index, name, fill, fill if frame is None else frame, hollow, width))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def text(self, layer, string, x, y, anchor="left"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[anchor]
        text.valign = db.VAlign.VAlignBottom
        self.top.shapes(layer).insert(text)
        return len(string) * CHAR_WIDTH

    def save(self, path, width, height, oversampling):
        # The view's own bitmap font keeps a fixed size in pixels, so the
        # picture is drawn at the width it is read at.
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")
        view.set_config("apply-text-trans", "false")
        view.set_config("cell-box-visible", "false")
        index = view.show_layout(self.layout, False)
        view.active_cellview_index = index
        view.clear_layers()
        for layer, name, fill, frame, hollow, line_width in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(layer).layer}/0@{index + 1}"
            node.name = name
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.zoom_box(db.DBox(0, 0, FIGURE_WIDTH, height))
        view.max_hier()
        view.save_image_with_options(path, width, int(round(width * height / FIGURE_WIDTH)),
                                     0, oversampling, 0, db.DBox(0, 0, FIGURE_WIDTH, height), False)


def add_text_chunk(path, note):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        raise CheckError(f"{path}: not a PNG")
    end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    body = b"Comment\x00" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunk + data[end:])


def cell_box(place, sizes):
    master, x, y, orient = place
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def read_map(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or "spare" not in rows[0] or "function" not in rows[0]:
        raise CheckError(f"{path}: no spare,function columns")
    return rows


def read_moved(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or "instance" not in rows[0]:
        raise CheckError(f"{path}: no instance column")
    return rows


def short_name(instance):
    name = instance.split(".", 1)[-1]
    return name.replace("\\", "").split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the change")
    parser.add_argument("--base", required=True, help="DEF of the release it changes")
    parser.add_argument("--map", required=True, help="spare map (spare, function, group)")
    parser.add_argument("--moved", required=True, help="moved pins (instance, pin)")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=1.0, help="um around the change")
    parser.add_argument("--width", type=int, default=FIGURE_WIDTH, help="pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    prefix = setting(read_settings(args.settings, "layout"), "spare_prefix")
    sizes = lef_sizes(args.lef)
    spares = read_map(args.map)
    moved = read_moved(args.moved)
    units, components, nets = read_def(args.def_file)
    _, _, base_nets = read_def(args.base)
    places = {}
    for name, text in components.items():
        place = placement(text, units)
        if place:
            places[name] = place
    def place_of(name):
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        if name not in places and escaped not in places:
            raise CheckError(f"{args.def_file}: no placed instance {name}")
        return places.get(name) or places[escaped]

    added, removed = changed_wiring(base_nets, nets, units)
    added = {shape for shape in added if shape[1] in WIRE_LAYERS}
    if not added:
        raise CheckError(f"{args.def_file}: no wiring added on {', '.join(WIRE_LAYERS)} against {args.base}")
    counts = {layer: sum(1 for shape in added if shape[1] == layer and shape[0] != "via") for layer in WIRE_LAYERS}
    vias = sum(1 for shape in added if shape[0] == "via")

    # Window of the change
    points = []
    for shape in added:
        points += [(shape[2], shape[3])] + ([(shape[4], shape[5])] if shape[0] != "via" else [])
    for name in [row["spare"] for row in spares] + [row["instance"] for row in moved]:
        x1, y1, x2, y2 = cell_box(place_of(name), sizes)
        points += [(x1, y1), (x2, y2)]
    window = (min(x for x, _ in points) - args.margin, min(y for _, y in points) - args.margin,
              max(x for x, _ in points) + args.margin, max(y for _, y in points) + args.margin)

    groups = sorted({prefix + row["spare"][len(prefix):].split("_")[0] for row in spares})
    used = {row["spare"]: number for number, row in enumerate(spares, 1)}
    moved_names = {row["instance"].replace("\\", ""): row for row in moved}

    figure = Figure()
    cell_layer = figure.layer("cells", CELL_FILL, CELL_FRAME)
    tie_layer = figure.layer("tie cells", TIE_FILL, 0x506070)
    unused_layer = figure.layer("unused spares", UNUSED_FILL, 0x5090b0)
    used_layer = figure.layer("used spares", USED_FILL, 0x806000)
    wire_layers = {layer: figure.layer(layer, WIRE_COLOURS[layer]) for layer in WIRE_LAYERS}
    via_layer = figure.layer("vias", VIA_COLOUR)
    moved_layer = figure.layer("moved pins", MOVED_FRAME, MOVED_FRAME, hollow=True, width=2)
    frame_layer = figure.layer("panel", 0xffffff, PANEL_FRAME, hollow=True)
    label_back = figure.layer("label back", 0xffffff, 0x404040)
    text_layer = figure.layer("text", TEXT_COLOUR)

    def in_group(name, members):
        return any(name.startswith(group + "_") for group in members)

    def panel(world, corner, scale, wire_px, marker_px, title):
        wx1, wy1, wx2, wy2 = world
        dx1, dy1 = corner

        def to_figure(x, y):
            return dx1 + (x - wx1) * scale, dy1 + (y - wy1) * scale

        outline = db.DBox(dx1, dy1, *to_figure(wx2, wy2))
        clip = db.Region(outline.to_itype(figure.layout.dbu))

        def clipped(layer, shape):
            figure.top.shapes(layer).insert(db.Region(shape.to_itype(figure.layout.dbu)) & clip)

        for name, place in places.items():
            x1, y1, x2, y2 = cell_box(place, sizes)
            if x2 < wx1 or x1 > wx2 or y2 < wy1 or y1 > wy2:
                continue
            if name in used:
                layer = used_layer
            elif name.startswith(prefix) and in_group(name, groups):
                layer = tie_layer if "_tie" in name else unused_layer
            else:
                layer = cell_layer
            fx1, fy1 = to_figure(x1, y1)
            fx2, fy2 = to_figure(x2, y2)
            clipped(layer, db.DBox(fx1, fy1, fx2, fy2))
            if name.replace("\\", "") in moved_names:
                grow = max(1.0, (marker_px - (fx2 - fx1)) / 2)
                clipped(moved_layer, db.DBox(fx1 - grow, fy1 - grow, fx2 + grow, fy2 + grow))

        # Wires are drawn at least wire_px wide, because the real widths (18
        # to 24 nm) would be under a pixel at these scales.
        half = wire_px / 2
        for shape in sorted(added, key=lambda item: (item[0] == "via", WIRE_LAYERS.index(item[1]))):
            kind, layer = shape[0], shape[1]
            if kind == "via":
                x, y = to_figure(shape[2], shape[3])
                clipped(via_layer, db.DBox(x - half, y - half, x + half, y + half))
                continue
            x1, y1 = to_figure(min(shape[2], shape[4]), min(shape[3], shape[5]))
            x2, y2 = to_figure(max(shape[2], shape[4]), max(shape[3], shape[5]))
            centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
            if kind == "wire":
                x1, y1, x2, y2 = x1 - half, y1 - half, x2 + half, y2 + half
            else:
                x1, y1 = min(x1, centre_x - half), min(y1, centre_y - half)
                x2, y2 = max(x2, centre_x + half), max(y2, centre_y + half)
            clipped(wire_layers[layer], db.DBox(x1, y1, x2, y2))

        figure.box(frame_layer, outline.left, outline.bottom, outline.right, outline.top)
        figure.text(text_layer, title, dx1, outline.top + 4)
        return to_figure

    def group_box(members, margin=0.3):
        boxes = [cell_box(place, sizes) for name, place in places.items() if in_group(name, members)]
        return (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
                max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)

    def group_label(group):
        return group[len(prefix) - 1:].lstrip("_")

    def number_cells(to_figure, members):
        for name, number in used.items():
            if not in_group(name, members):
                continue
            x1, y1, x2, y2 = cell_box(place_of(name), sizes)
            fx1, fy1 = to_figure(x1, y1)
            fx2, fy2 = to_figure(x2, y2)
            label = str(number)
            half_width = len(label) * CHAR_WIDTH / 2 + 1
            centre_x, centre_y = (fx1 + fx2) / 2, (fy1 + fy2) / 2
            figure.box(label_back, centre_x - half_width, centre_y - TEXT_HEIGHT / 2 - 1,
                       centre_x + half_width, centre_y + TEXT_HEIGHT / 2 + 1)
            figure.text(text_layer, label, centre_x, centre_y - TEXT_HEIGHT / 2, anchor="centre")

    # Groups whose boxes lie within a few rows of each other share a close-up.
    clusters = []
    for group in groups:
        box = group_box([group])
        for cluster in clusters:
            other = group_box(cluster)
            if abs(box[1] - other[1]) < 4.0 and abs(box[0] - other[0]) < 4.0:
                cluster.append(group)
                break
        else:
            clusters.append([group])
    clusters.sort(key=lambda cluster: group_box(cluster)[1] - group_box(cluster)[3])
    main_cluster, other_clusters = clusters[0], clusters[1:]

    # Sizes
    map_height = 470.0
    map_scale = map_height / (window[3] - window[1])
    map_width = map_scale * (window[2] - window[0])
    right = GAP + map_width + 2 * GAP
    entries = [(used_layer, "used spare (key number)"), (unused_layer, "unused spare of the group"),
               (tie_layer, "tie cell of the group"), (cell_layer, "release 1.1 cell"),
               (moved_layer, "1.1 cell with a moved pin")]
    entries += [(wire_layers[layer], f"{layer} added, {counts[layer]} pieces") for layer in WIRE_LAYERS]
    entries += [(via_layer, f"via added, {vias} in all")]
    legend_height = ((len(entries) + 1) // 2) * LINE
    main_box = group_box(main_cluster)
    main_scale = (FIGURE_WIDTH - GAP - right) / (main_box[2] - main_box[0])
    slot_width = (FIGURE_WIDTH - GAP * (len(other_clusters) + 1)) / max(1, len(other_clusters))
    other_scale = min(slot_width / (group_box(cluster)[2] - group_box(cluster)[0]) for cluster in other_clusters) \
        if other_clusters else 0.0
    other_height = max((group_box(cluster)[3] - group_box(cluster)[1]) * other_scale for cluster in other_clusters) \
        if other_clusters else 0.0
    key_height = (len(spares) + 1) * LINE
    top_height = map_height + LINE
    height = GAP + top_height + 2 * GAP + (other_height + LINE + 2 * GAP if other_clusters else 0) + key_height + GAP

    # Overview
    y = height - GAP - top_height
    to_map = panel(window, (GAP, y), map_scale, 2.0, 9.0,
                   f"x {window[0]:.1f} to {window[2]:.1f} um, y {window[1]:.1f} to {window[3]:.1f} um")
    for group in groups:
        x1, y1, x2, y2 = group_box([group], 0.0)
        fx, fy = to_map(x2, y1)
        width = figure.text(text_layer, group_label(group), fx + 6, fy - TEXT_HEIGHT - 4)
        figure.box(label_back, fx + 4, fy - TEXT_HEIGHT - 6, fx + 8 + width, fy - 2)
    for row in moved:
        x1, y1, x2, y2 = cell_box(place_of(row["instance"]), sizes)
        fx, fy = to_map(x2, (y1 + y2) / 2)
        label = f"{short_name(row['instance'])} {row['pin']}"
        width = figure.text(text_layer, label, fx + 8, fy - TEXT_HEIGHT / 2)
        figure.box(label_back, fx + 6, fy - TEXT_HEIGHT / 2 - 2, fx + 10 + width, fy + TEXT_HEIGHT / 2 + 2)

    # Legend
    column = (FIGURE_WIDTH - right - GAP) / 2
    legend_top = height - GAP - LINE
    for number, (layer, label) in enumerate(entries):
        x = right + (number % 2) * column
        row_y = legend_top - (number // 2) * LINE
        figure.box(layer, x, row_y, x + 14, row_y + TEXT_HEIGHT)
        figure.text(text_layer, label, x + 20, row_y)

    # Close-ups
    names = " and ".join(group_label(group) for group in main_cluster)
    main_height = (main_box[3] - main_box[1]) * main_scale
    to_close = panel(main_box, (right, legend_top - legend_height - LINE - main_height), main_scale, 2.0, 0.0,
                     f"spare groups {names}")
    number_cells(to_close, main_cluster)
    y -= 2 * GAP + other_height + LINE
    for number, cluster in enumerate(other_clusters):
        names = " and ".join(group_label(group) for group in cluster)
        to_close = panel(group_box(cluster), (GAP + number * (slot_width + GAP), y), other_scale, 3.0, 0.0,
                         f"spare group {names}")
        number_cells(to_close, cluster)

    # Key
    y -= 2 * GAP + LINE
    figure.text(text_layer, "key", GAP, y)
    for row in spares:
        y -= LINE
        figure.text(text_layer, str(used[row["spare"]]), GAP + 20, y, anchor="right")
        figure.text(text_layer, row["spare"][len(prefix) - 1:].lstrip("_"), GAP + 30, y)
        figure.text(text_layer, row["function"], GAP + 150, y)

    figure.save(args.out, args.width, height, 3)
    add_text_chunk(args.out, f"generated by scripts/eco_picture.py from {args.def_file} against {args.base}")
    print(f"eco_picture: {len(used)} used spares in {len(groups)} groups, {len(moved)} moved pins, "
          f"{sum(counts.values())} wire pieces and {vias} vias added, {len(removed)} shapes removed, {args.out}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        sys.exit(1)
