#!/usr/bin/env python3
"""Holds the placed DEF of feu to its floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


class CheckError(Exception):
    pass


# Settings

def read_settings(path, array):
    values = {}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, raw in lines:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            # A list may run over several lines until its braces close.
            while line.count("{") > line.count("}"):
                try:
                    line += " " + next(lines)[1].strip()
                except StopIteration:
                    raise CheckError(f"{path}:{number}: unclosed list: {line}")
            match = re.fullmatch(r"set %s\((\w+)\)\s+(.+)" % array, line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            name, value = match.groups()
            if value.startswith("{"):
                if not value.endswith("}"):
                    raise CheckError(f"{path}:{number}: unparsed list: {line}")
                values[name] = value[1:-1].split()
            else:
                try:
                    values[name] = float(value)
                except ValueError:
                    values[name] = value
    return values


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"settings lack {name}")
    return settings[name]


# LEF: sizes, classes, signal pin boxes and pin directions of the masters

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        properties = False
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "pins": [], "terminals": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL"}
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None and pin["use"] == "SIGNAL":
                    x0, y0, x1, y1 = (float(w) for w in words[1:5])
                    masters[name]["pins"].append((layer, x0, y0, x1, y1))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin["name"]:
                        masters[name]["terminals"][pin["name"]] = (pin.get("direction"), pin["use"])
                        pin = None
                    elif words[1] == name:
                        name = None
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    return masters


# DEF

def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return None
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no UNITS")
    scale = float(match.group(1))
    match = re.search(r"^DIEAREA(.*?);", text, re.M)
    if not match:
        raise CheckError(f"{path}: no DIEAREA")
    design["die"] = [(x / scale, y / scale) for x, y in points(match.group(1))]

    design["rows"] = []
    for row in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        name, site, x, y, orient, nx, ny, sx, sy = row.groups()
        design["rows"].append((name, int(x) / scale, int(y) / scale, int(nx) * int(sx) / scale))
    design["tracks"] = defaultdict(list)
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"][(layer, axis)].append((int(start) / scale, int(count), int(step) / scale))

    components = def_statements(text, "COMPONENTS")
    if components is None:
        raise CheckError(f"{path}: no COMPONENTS")
    design["components"] = {}
    for statement in components:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        name, master = match.groups()
        if place:
            status, x, y, orient = place.groups()
            design["components"][name] = (master, status, int(x) / scale, int(y) / scale, orient)
        else:
            design["components"][name] = (master, "UNPLACED", 0.0, 0.0, "N")

    pins = def_statements(text, "PINS")
    if pins is None:
        raise CheckError(f"{path}: no PINS")
    design["pins"] = {}
    for statement in pins:
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: unparsed pin: {statement[:80]}")
        name = match.group(1)
        shapes = []
        for port in re.split(r"\+\s+PORT", statement)[1:] or [statement]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            px, py = int(place.group(1)), int(place.group(2))
            for layer, box in re.findall(r"\+\s+LAYER\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", port):
                (x0, y0), (x1, y1) = points(box)
                shapes.append((layer, (px + min(x0, x1)) / scale, (py + min(y0, y1)) / scale,
                               (px + max(x0, x1)) / scale, (py + max(y0, y1)) / scale))
        special = "+ SPECIAL" in statement
        design["pins"][name] = {"shapes": shapes, "special": special}

    design["blockages"] = def_statements(text, "BLOCKAGES") or []

    design["wires"] = []
    for section in ("SPECIALNETS", "NETS"):
        statements = def_statements(text, section)
        if statements is None:
            if section == "NETS":
                raise CheckError(f"{path}: no NETS")
            continue
        for statement in statements:
            for routed in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)[1:]:
                match = re.match(r"(\S+)\s+(\d*)", routed)
                layer = match.group(1)
                width = int(match.group(2)) / scale if section == "SPECIALNETS" and match.group(2) else 0.0
                coordinates = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", routed)
                via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", routed.strip())
                last = None
                wire = []
                for x, y in coordinates:
                    x = last[0] if x == "*" else int(x) / scale
                    y = last[1] if y == "*" else int(y) / scale
                    wire.append((x, y))
                    last = (x, y)
                design["wires"].append((section, layer, width, wire, via.group(1) if via else None))

    design["nets"] = {}
    for statement in def_statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: unparsed net: {statement[:80]}")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][match.group(1)] = [(a, b) for a, b in connections if not re.fullmatch(r"-?\d+", a)]
    return design


# Geometry helpers

def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def open_channels(channels, macros, patterns, tolerance=0.01):
    """Channels that a macro named by one of patterns borders with a long edge.

    macros maps instance names to boxes."""
    found = []
    for box in channels:
        for name, macro in macros.items():
            touches = abs(macro[2] - box[0]) < tolerance or abs(macro[0] - box[2]) < tolerance
            if touches and min(macro[3], box[3]) - max(macro[1], box[1]) > 1.0 \
                    and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                found.append(box)
                break
    return found


def component_box(component, masters):
    master, status, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def outline(die, settings, report):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        raise CheckError(f"die is not an L with six corners: {die}")
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    notch_x, notch_y = xs[1], ys[1]
    if (xs[2], ys[2]) in die or (notch_x, notch_y) not in die:
        raise CheckError("the die's missing corner is not the northeast")
    aspect = width / height
    notch_width = (xs[2] - notch_x) / width
    notch_height = (ys[2] - notch_y) / height
    report(abs(aspect - setting(settings, "aspect")) <= 0.02,
           f"outline {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")
    report(abs(notch_width - setting(settings, "notch_width")) <= 0.01
           and abs(notch_height - setting(settings, "notch_height")) <= 0.02,
           f"notch {xs[2] - notch_x:.3f} x {ys[2] - notch_y:.3f} um "
           f"({100 * notch_width:.1f}% x {100 * notch_height:.1f}%)")
    return width, height, (notch_x, notch_y, xs[2], ys[2])


# Spacing between macros

def read_layer_spacing(paths):
    """Spacing rules of the routing layers: plain, width ranges and parallel-run tables."""
    layers = {}
    for path in paths:
        with open(path) as handle:
            text = "\n".join(line.split("#")[0] for line in handle)
        text = re.sub(r'"[^"]*"', " ", text)
        text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END PROPERTYDEFINITIONS", " ", text, flags=re.S | re.M)
        tokens = text.split()
        index = 0
        layer = None
        while index < len(tokens):
            word = tokens[index]
            if word == "LAYER" and layer is None and index + 1 < len(tokens):
                layer = tokens[index + 1]
                rules = {"type": None, "plain": [], "ranges": [], "tables": []}
                index += 2
                continue
            if layer is not None and word == "END" and index + 1 < len(tokens) and tokens[index + 1] == layer:
                if rules["type"] == "ROUTING":
                    layers[layer] = rules
                layer = None
                index += 2
                continue
            if layer is None:
                index += 1
                continue
            if word == "TYPE":
                rules["type"] = tokens[index + 1]
            elif word == "SPACING":
                end = tokens.index(";", index)
                statement = tokens[index + 1:end]
                if len(statement) == 1:
                    rules["plain"].append(float(statement[0]))
                elif len(statement) == 4 and statement[1] == "RANGE":
                    rules["ranges"].append((float(statement[2]), float(statement[3]), float(statement[0])))
                index = end
            elif word == "SPACINGTABLE":
                end = tokens.index(";", index)
                statement = tokens[index + 1:end]
                if statement[0] != "PARALLELRUNLENGTH":
                    raise CheckError(f"{path}: {layer} has a spacing table of kind {statement[0]}")
                first = statement.index("WIDTH")
                lengths = [float(v) for v in statement[1:first]]
                rows = []
                position = first
                while position < len(statement):
                    if statement[position] != "WIDTH":
                        raise CheckError(f"{path}: unparsed spacing table of {layer}")
                    values = [float(v) for v in statement[position + 1:position + 2 + len(lengths)]]
                    rows.append((values[0], values[1:]))
                    position += 2 + len(lengths)
                rules["tables"].append((lengths, rows))
                index = end
            index += 1
    return layers


def needed_spacing(rules, width, length):
    """Spacing that two shapes need when the wider is width wide and they run length side by side."""
    needs = list(rules["plain"])
    needs += [value for low, high, value in rules["ranges"] if low <= width <= high]
    for lengths, rows in rules["tables"]:
        column = max(i for i, value in enumerate(lengths) if i == 0 or length > value)
        row = max(i for i, (value, _) in enumerate(rows) if i == 0 or width > value)
        needs.append(rows[row][1][column])
    return max(needs) if needs else None


def read_obstructions(paths):
    """OBS rectangles of each macro, by layer."""
    found = {}
    for path in paths:
        name = None
        inside = False
        layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    found[name] = []
                elif name is None:
                    continue
                elif words[0] == "OBS":
                    inside = True
                elif inside and words[0] == "END":
                    inside = False
                elif inside and words[0] == "LAYER":
                    layer = words[1]
                elif inside and words[0] == "RECT":
                    found[name].append((layer, *(float(w) for w in words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return found


def placed_shape(component, size, shape):
    _, _, x, y, orient = component
    width, height = size
    layer, x0, y0, x1, y1 = shape
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return layer, x + x0, y + y0, x + x1, y + y1


def check_macro_spacing(macros, masters, obstructions, spacing, report):
    """Obstructions of two macros either touch or stand at least the layer's spacing apart."""
    shapes = {}
    for name, component in macros.items():
        rects = obstructions.get(component[0])
        if not rects:
            raise CheckError(f"LEF macro {component[0]} has no obstructions")
        shapes[name] = [placed_shape(component, masters[component[0]]["size"], rect) for rect in rects]
    gaps = []
    faults = []
    worst_need = 0.0
    names = sorted(shapes)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            for layer, ax0, ay0, ax1, ay1 in shapes[first]:
                for other, bx0, by0, bx1, by1 in shapes[second]:
                    if other != layer:
                        continue
                    if layer not in spacing:
                        raise CheckError(f"the technology LEF has no spacing rule for {layer}")
                    run_y = min(ay1, by1) - max(ay0, by0)
                    run_x = min(ax1, bx1) - max(ax0, bx0)
                    if run_y > 0 and run_x > 0:
                        faults.append(f"{first} and {second} overlap on {layer}")
                        continue
                    if run_y > 0:
                        gap, run = max(bx0 - ax1, ax0 - bx1), run_y
                    elif run_x > 0:
                        gap, run = max(by0 - ay1, ay0 - by1), run_x
                    else:
                        continue
                    gap = round(gap, 4)
                    if gap > 2.0:
                        continue
                    width = max(min(ax1 - ax0, ay1 - ay0), min(bx1 - bx0, by1 - by0))
                    need = needed_spacing(spacing[layer], width, run)
                    worst_need = max(worst_need, need)
                    gaps.append((gap, first, second, layer, need))
                    if 0 < gap < need - 1e-6:
                        faults.append(f"{first} and {second} {gap:.3f} um apart on {layer}, under {need:.3f} um")
    pairs = sorted({(first, second, gap) for gap, first, second, _, _ in gaps})
    text = ", ".join(f"{gap:.3f}" for gap in sorted({gap for _, _, gap in pairs})) or "none"
    report(not faults, f"macro spacing: {len(pairs)} pairs of macros within 2 um, gaps {text} um; "
           f"touching or at least the obstructions' spacing, up to {worst_need:.3f} um"
           + (f": {len(faults)} fault{'' if len(faults) == 1 else 's'}, such as {faults[0]}" if faults else ""))


# Checks

def check(args):
    failures = []

    def report(ok, message):
        print(("ok    " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    settings = read_settings(args.settings, "layout")
    tech = read_settings(args.tech, "tech")
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    components = design["components"]
    for name, component in components.items():
        if component[0] not in masters:
            raise CheckError(f"component {name} has master {component[0]}, not in the LEF files")

    # Outline and utilization
    width, height, notch = outline(design["die"], settings, report)
    margin = setting(settings, "core_margin")
    core_area = (width - 2 * margin) * (height - 2 * margin) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    placed_area = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1] for c in components.values()
                      if not masters[c[0]]["class"].startswith("CORE SPACER"))
    utilization = placed_area / core_area
    low, high = (float(v) for v in setting(settings, "utilization_band"))
    report(low <= utilization <= high,
           f"utilization {100 * utilization:.1f}% of the L core ({core_area:.1f} um2), "
           f"band {100 * low:.0f}% to {100 * high:.0f}%")
    unplaced = [n for n, c in components.items() if c[1] == "UNPLACED"]
    report(not unplaced, f"{len(unplaced)} unplaced components" + (f", such as {unplaced[0]}" if unplaced else ""))

    # Notch
    inside = [n for n, c in components.items() if overlap(component_box(c, masters), notch)]
    report(not inside, f"{len(inside)} components in the notch" + (f", such as {inside[0]}" if inside else ""))
    rows = [r[0] for r in design["rows"] if overlap((r[1], r[2], r[1] + r[3], r[2] + 0.27), notch)]
    report(not rows, f"{len(rows)} rows in the notch")
    # A special wire is as wide as given across its path and ends flush with
    # its points; a regular wire's width is not in the DEF, so its path counts.
    wires_in_notch = 0
    for section, layer, wire_width, wire, via in design["wires"]:
        half = max(wire_width / 2, 1e-4)
        for (x0, y0), (x1, y1) in zip(wire, wire[1:] or wire):
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            if box[0] == box[2]:
                box = (box[0] - 1e-4, box[1], box[2] + 1e-4, box[3])
            if box[1] == box[3]:
                box = (box[0], box[1] - 1e-4, box[2], box[3] + 1e-4)
            if overlap(box, notch):
                wires_in_notch += 1
    report(wires_in_notch == 0, f"{wires_in_notch} wire pieces in the notch")

    # Pins
    west_layers = setting(settings, "west_layers")
    south_layers = setting(settings, "south_layers")
    tolerance = 1e-3
    edges = defaultdict(list)
    pin_faults = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if not pin["shapes"]:
            pin_faults.append(f"{name} is not placed")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        wanted = None
        for edge in ("west", "south"):
            if any(fnmatch.fnmatchcase(name, p) for p in setting(settings, edge + "_pins")):
                wanted = edge
        on_notch = (abs(x0 - notch[0]) < tolerance or abs(x1 - notch[0]) < tolerance) and y1 > notch[1] \
            or (abs(y0 - notch[1]) < tolerance or abs(y1 - notch[1]) < tolerance) and x1 > notch[0]
        if overlap((x0, y0, x1, y1), notch) or on_notch:
            pin_faults.append(f"{name} lies on the notch")
        elif wanted == "west" and (abs(x0) > tolerance or layer not in west_layers):
            pin_faults.append(f"{name} is on {layer} at ({x0:.3f}, {y0:.3f}), not on the west edge on {west_layers}")
        elif wanted == "south" and (abs(y0) > tolerance or layer not in south_layers):
            pin_faults.append(f"{name} is on {layer} at ({x0:.3f}, {y0:.3f}), not on the south edge on {south_layers}")
        elif wanted is None:
            pin_faults.append(f"{name} has no edge in the settings")
        else:
            position = (y0 + y1) / 2 if wanted == "west" else (x0 + x1) / 2
            grids = design["tracks"].get((layer, "Y" if wanted == "west" else "X"), [])
            if not any(abs((position - start) / step - round((position - start) / step)) < 1e-3
                       and 0 <= round((position - start) / step) < count for start, count, step in grids):
                pin_faults.append(f"{name} is off the {layer} tracks")
            edges[wanted].append((position, name))
    for edge, placed in edges.items():
        placed.sort()
        order = [name for _, name in placed]
        buses = defaultdict(list)
        for position, name in enumerate(order):
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            if match:
                buses[match.group(1)].append((position, int(match.group(2))))
        for bus, bits in buses.items():
            positions = [p for p, _ in bits]
            if max(positions) - min(positions) + 1 != len(bits):
                pin_faults.append(f"bus {bus} is split on the {edge} edge")
            elif [b for _, b in bits] != sorted(b for _, b in bits):
                pin_faults.append(f"bus {bus} is out of bit order on the {edge} edge")
    signal_pins = sum(1 for p in design["pins"].values() if not p["special"])
    report(not pin_faults, f"{signal_pins} pins on their edges and tracks, buses whole and in order"
           + (f": {len(pin_faults)} faults, such as {pin_faults[0]}" if pin_faults else ""))

    # Macros
    macros = {n: c for n, c in components.items() if masters[c[0]]["class"].startswith("BLOCK")}

    # A master may have orientations of its own, with the reason in the settings.
    def allowed(master):
        names = settings.get("macro_orientations_" + master, setting(settings, "macro_orientations"))
        return {ORIENTATIONS[o] for o in names}

    def facing(component):
        master = masters[component[0]]
        if not master["pins"]:
            raise CheckError(f"LEF macro {component[0]} has no signal pins")
        mirrored = component[4] in ("FN", "S")
        if max(p[3] for p in master["pins"]) <= master["size"][0] / 2:
            return "east" if mirrored else "west"
        if min(p[1] for p in master["pins"]) >= master["size"][0] / 2:
            return "west" if mirrored else "east"
        raise CheckError(f"pins of {component[0]} are not on one vertical edge")

    channel_min = setting(settings, "channel_min")
    core_boxes = [(margin, margin, width - margin, notch[1] - margin),
                  (margin, margin, notch[0] - margin, height - margin)]
    macro_faults = []
    cells = [(n, component_box(c, masters)) for n, c in components.items()
             if masters[c[0]]["class"] == "CORE"]
    for name, component in sorted(macros.items()):
        box = component_box(component, masters)
        orient = component[4]
        if orient not in allowed(component[0]):
            macro_faults.append(f"{name} is {orient}")
            continue
        side = facing(component)
        if side == "west":
            channel = (box[0] - channel_min, box[1], box[0], box[3])
        else:
            channel = (box[2], box[1], box[2] + channel_min, box[3])
        if not any(channel[0] >= c[0] - tolerance and channel[2] <= c[2] + tolerance
                   and channel[1] >= c[1] - tolerance and channel[3] <= c[3] + tolerance for c in core_boxes):
            macro_faults.append(f"{name} faces the die edge or the notch on its {side} side")
            continue
        blocking = [other for other, c in macros.items() if other != name and overlap(component_box(c, masters), channel)]
        if blocking:
            macro_faults.append(f"{name} has {blocking[0]} within {channel_min} um of its pins")
            continue
        # Across the channel the nearest macro must face back, not show its back.
        reach = (channel[0] - 2 * channel_min, channel[1], channel[0], channel[3]) if side == "west" \
            else (channel[2], channel[1], channel[2] + 2 * channel_min, channel[3])
        across = [(abs((b[2] if side == "west" else b[0]) - box[0 if side == "west" else 2]), other, c)
                  for other, c in macros.items()
                  for b in [component_box(c, masters)] if other != name and overlap(b, reach)]
        if across:
            _, other, c = min(across)
            if facing(c) == side:
                macro_faults.append(f"{name} faces the back of {other}")
        logic = sum(1 for _, cell_box in cells if overlap(cell_box, channel))
        if logic == 0:
            macro_faults.append(f"{name} faces a channel without logic")
    orientations = sorted({o for c in macros.values() for o in allowed(c[0])})
    report(len(macros) > 0 and not macro_faults,
           f"{len(macros)} macros in {'/'.join(orientations)}, pins facing logic channels of "
           f"{channel_min:.0f} um or more" + (f": {macro_faults}" if macro_faults else ""))
    check_macro_spacing(macros, masters, read_obstructions(args.lef), read_layer_spacing(args.lef), report)

    # Channel keep-outs
    # Each pair of macros that face each other bounds a channel. The factor
    # buffer's and the pose store's hold at most the keep-out density, with
    # 10 points for legalization.
    limit = setting(settings, "channel_density") / 100 + 0.10
    kept = setting(settings, "channel_keepouts")
    densities = []
    keepout_faults = []
    facing_east = [(n, component_box(c, masters)) for n, c in macros.items() if facing(c) == "east"]
    facing_west = [(n, component_box(c, masters)) for n, c in macros.items() if facing(c) == "west"]
    for east_name, east in facing_east:
        for west_name, west in facing_west:
            low_y, high_y = max(east[1], west[1]), min(east[3], west[3])
            if west[0] <= east[2] or high_y - low_y < 1.0 or west[0] - east[2] > 2 * setting(settings, "channel"):
                continue
            channel = (east[2], low_y, west[0], high_y)
            area = 0.0
            for _, cell_box in cells:
                area += max(0.0, min(cell_box[2], channel[2]) - max(cell_box[0], channel[0])) \
                    * max(0.0, min(cell_box[3], channel[3]) - max(cell_box[1], channel[1]))
            density = area / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
            densities.append(f"{east_name.split('.')[0]} {100 * density:.0f}%")
            if any(fnmatch.fnmatchcase(east_name, p) for p in kept) and density > limit:
                keepout_faults.append(f"channel beside {east_name} is {100 * density:.0f}% full")
    report(densities and not keepout_faults,
           f"channel densities {', '.join(densities)}; kept-out channels at most {100 * limit:.0f}%"
           + (f": {keepout_faults}" if keepout_faults else ""))

    # Taps
    taps = [n for n, c in components.items() if masters[c[0]]["class"] == "CORE WELLTAP"]
    report(len(taps) > 0, f"{len(taps)} tap cells")

    # Layers
    routing = tech["routing_layers"]
    stack = ["M1"] + routing
    bad_layers = set()
    for name, pin in design["pins"].items():
        for shape in pin["shapes"]:
            if shape[0] not in (stack if pin["special"] else routing):
                bad_layers.add(shape[0])
    # A signal net's via down to a cell pin on M1 is written as a one-point
    # M1 entry; only wire pieces and patches count as routing on M1.
    pin_vias = 0
    for section, layer, _, wire, via in design["wires"]:
        if section == "NETS" and layer == stack[0] and len(wire) == 1 and via and via.upper().startswith("VIA"):
            pin_vias += 1
            continue
        if layer not in (stack if section == "SPECIALNETS" else routing):
            bad_layers.add(layer)
    bad_layers |= {layer for layer, _ in design["tracks"]} - set(stack)
    report(not bad_layers, f"pins, wires and tracks within {routing[0]}-{routing[-1]} (rails and {pin_vias} pin vias on M1)"
           + (f": found {sorted(bad_layers)}" if bad_layers else ""))

    # Scan chains
    check_chains(design, masters, chains, settings, report)

    return failures


def check_chains(design, masters, chains, settings, report):
    components = design["components"]
    pin_net = {}
    net_pins = design["nets"]
    for net, connections in net_pins.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def driver(net):
        for instance, pin in net_pins.get(net, []):
            if instance == "PIN":
                if pin in design["pins"]:
                    return ("PIN", pin)
            elif pin in ("QN", "Q", "Y", "GCLK", "L", "H"):
                return (instance, pin)
        return None

    # Repair may build the scan_en tree of buffers and pairs of inverters.
    def source_port(net, through):
        inversions = 0
        for _ in range(200):
            found = driver(net)
            if found is None:
                return None
            instance, pin = found
            if instance == "PIN":
                return pin if inversions % 2 == 0 else None
            master = components[instance][0]
            if master.startswith("INV") and "INV" in through:
                inversions += 1
            elif not any(master.startswith(prefix) for prefix in through):
                return None
            input_pin = "CLK" if master.startswith("ICG") else "A"
            net = pin_net.get((instance, input_pin))
            if net is None:
                return None
        return None

    count = int(setting(settings, "scan_chains"))
    lengths = [len(chain["flops"]) for chain in chains]
    report(len(chains) == count, f"{len(chains)} scan chains, {count} wanted")
    if not lengths or min(lengths) == 0:
        report(False, "a scan chain is empty")
        return
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report(spread <= setting(settings, "scan_balance"),
           f"chain lengths {min(lengths)} to {max(lengths)} flops, {100 * spread:.2f}% apart")

    # Spare flops stay out of the chains; the spare check covers them.
    spare = setting(settings, "spare_prefix")
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH") and not n.startswith(spare)}
    chained = [f for chain in chains for f in chain["flops"]]
    missing = scan_flops - set(chained)
    report(not missing and len(chained) == len(set(chained)) and set(chained) <= scan_flops,
           f"{len(scan_flops)} scan flops, {len(chained)} in chains, {len(missing)} left out")

    # Placement may buffer a chain's nets with buffers or pairs of inverters,
    # so links are followed through both, and the inversions must pair up.
    buffers = ("BUF", "HB")
    inverters = ("INV", "CKINV")

    def upstream(net):
        inversions = 0
        for _ in range(50):
            found = driver(net) if net else None
            if found is None or found[0] == "PIN":
                return found if inversions % 2 == 0 else None
            master = components[found[0]][0]
            if master.startswith(inverters):
                inversions += 1
            elif not master.startswith(buffers):
                return found if inversions % 2 == 0 else None
            net = pin_net.get((found[0], "A"))
        return None

    def reaches_port(net, port):
        frontier = [(net, 0)]
        for _ in range(50):
            following = []
            for current, inversions in frontier:
                if current is None:
                    continue
                for instance, pin in net_pins[current]:
                    if instance == "PIN" and pin == port and inversions % 2 == 0:
                        return True
                    if instance == "PIN" or pin != "A":
                        continue
                    master = components[instance][0]
                    if master.startswith(buffers) or master.startswith(inverters):
                        following.append((pin_net.get((instance, "Y")), inversions + master.startswith(inverters)))
            if not following:
                return False
            frontier = following
        return False

    faults = []
    crossings = 0
    for k, chain in enumerate(chains):
        flops = chain["flops"]
        if chain.get("scan_in") != f"scan_in[{k}]" or chain.get("scan_out") != f"scan_out[{k}]":
            faults.append(f"chain {k} is listed from {chain.get('scan_in')} to {chain.get('scan_out')}")
        if upstream(pin_net.get((flops[0], "SI"))) != ("PIN", f"scan_in[{k}]"):
            faults.append(f"chain {k} does not start at scan_in[{k}]")
        domains = []
        for flop in flops:
            domains.append(source_port(pin_net.get((flop, "CLK")), ("ICG", "BUF", "HB", "CKINV", "INV")))
        for previous, flop, before, after in zip(flops, flops[1:], domains, domains[1:]):
            source = upstream(pin_net.get((flop, "SI")))
            if source == (previous, "QN"):
                if before != after:
                    faults.append(f"chain {k} crosses from {before} to {after} without a lockup latch at {flop}")
                continue
            if source and source[0] != "PIN" and components[source[0]][0] == settings["lockup_latch"] \
                    and upstream(pin_net.get((source[0], "D"))) == (previous, "QN"):
                crossings += 1
                continue
            faults.append(f"chain {k} breaks between {previous} and {flop}")
        if sum(1 for a, b in zip(domains, domains[1:]) if a != b) > 1:
            faults.append(f"chain {k} crosses between clock domains more than once")
        if not reaches_port(pin_net.get((flops[-1], "QN")), f"scan_out[{k}]"):
            faults.append(f"chain {k} does not end at scan_out[{k}]")
    report(not faults, f"chains run from scan_in[k] to scan_out[k] through every flop, "
           f"{crossings} lockup latches" + (f": {len(faults)} faults, such as {faults[0]}" if faults else ""))

    enable_faults = []
    for name, component in components.items():
        if (component[0].startswith("SDFH") or component[0].startswith("ICG")) and not name.startswith(spare):
            net = pin_net.get((name, "SE"))
            if net is None or source_port(net, ("BUF", "HB", "INV")) != "scan_en":
                enable_faults.append(name)
    report(not enable_faults, "every SE pin of the scan flops and clock gates is driven from scan_en"
           + (f": {len(enable_faults)} are not, such as {enable_faults[0]}" if enable_faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the stitch stage")
    parser.add_argument("--settings", required=True, help="flow/layout_settings.tcl")
    parser.add_argument("--tech", required=True, help="layers.tcl of the technology set-up")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()
    try:
        failures = check(args)
    except (OSError, CheckError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2
    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
