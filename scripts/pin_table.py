#!/usr/bin/env python3
"""Outline and pin places of a routed DEF of feu as a CSV table."""

import argparse
import csv
import hashlib
import math
import re
import sys
from pathlib import Path

COLUMNS = ["kind", "name", "direction", "layer", "edge", "side", "order",
           "x0", "y0", "x1", "y1", "x0_um", "y0_um", "x1_um", "y1_um"]
SUPPLY_USES = {"POWER", "GROUND"}
FACING = {(-1, 0): "west", (1, 0): "east", (0, 1): "north", (0, -1): "south"}

# Pin shapes are given relative to the pin's point and turned by its
# orientation, as the DEF reference defines the eight orientations.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
IGNORED_PIN_OPTIONS = {
    "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
    "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
    "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR",
}


class DefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def words_of(line):
    # A semicolon written against the last word still ends the statement.
    words = []
    for word in line.split():
        if len(word) > 1 and word.endswith(";") and not word.startswith('"'):
            words += [word[:-1], ";"]
        else:
            words.append(word)
    return words


def integer(word, where):
    if not re.fullmatch(r"-?\d+", word):
        raise DefError(f"{where}: {word!r} is not a coordinate")
    return int(word)


def points(words, where):
    found = []
    index = 0
    while index < len(words):
        if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
            raise DefError(f"{where}: unparsed point in {' '.join(words)}")
        found.append((integer(words[index + 1], where), integer(words[index + 2], where)))
        index += 4
    return found


# DEF

def parse_pin(words, where):
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{where}: unparsed pin: {' '.join(words[:6])}")
    pin = {"name": unescape(words[1]), "direction": "", "use": "SIGNAL", "ports": [], "line": where}
    parts = []
    for word in words[2:]:
        if word == "+":
            parts.append([])
        elif not parts:
            raise DefError(f"{where}: pin {pin['name']}: {word!r} before the first +")
        else:
            parts[-1].append(word)
    where = f"{where}: pin {pin['name']}"
    for part in parts:
        if not part:
            raise DefError(f"{where}: empty + option")
        keyword, rest = part[0], part[1:]
        if keyword == "NET" and len(rest) == 1:
            pin["net"] = unescape(rest[0])
        elif keyword == "DIRECTION" and len(rest) == 1:
            pin["direction"] = rest[0]
        elif keyword == "USE" and len(rest) == 1:
            pin["use"] = rest[0]
        elif keyword == "PORT" and not rest:
            pin["ports"].append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON", "VIA") and rest:
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "place": None})
            name, rest = rest[0], rest[1:]
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                if len(rest) < 2:
                    raise DefError(f"{where}: {rest[0]} without a value")
                rest = rest[2:]
            shape = points(rest, where)
            if keyword == "LAYER" and len(shape) != 2:
                raise DefError(f"{where}: LAYER {name} with {len(shape)} points")
            pin["ports"][-1]["shapes"].append((keyword, name, shape))
        elif keyword in PLACEMENTS and len(rest) == 5:
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "place": None})
            point = points(rest[:4], where)[0]
            if rest[4] not in ORIENTATIONS:
                raise DefError(f"{where}: orientation {rest[4]!r}")
            pin["ports"][-1]["place"] = (point, rest[4])
        elif keyword in IGNORED_PIN_OPTIONS:
            continue
        else:
            raise DefError(f"{where}: unparsed option + {' '.join(part[:6])}")
    if pin["use"] not in SUPPLY_USES and not pin["direction"]:
        raise DefError(f"{where}: no DIRECTION")
    return pin


def read_def(path):
    """Units, outline and pins of a DEF; any unparsed pin, missing section or truncated file raises DefError."""
    units = None
    outline = None
    pins = {}
    declared = None
    pending = []
    start = 0
    state = "head"
    last = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if state == "tail":
                if text:
                    last = text
                continue
            words = words_of(text)
            if not words or words[0].startswith("#"):
                continue
            if not pending and words[0] == "END":
                if state == "pins":
                    if words != ["END", "PINS"]:
                        raise DefError(f"{path}:{number}: {text} inside PINS")
                    state = "tail"
                    last = text
                elif words == ["END", "DESIGN"]:
                    raise DefError(f"{path}:{number}: no PINS section before END DESIGN")
                continue
            for word in words:
                if not pending:
                    start = number
                if word != ";":
                    pending.append(word)
                    continue
                statement, pending = pending, []
                where = f"{path}:{start}"
                if not statement:
                    raise DefError(f"{where}: empty statement")
                if state == "pins":
                    pin = parse_pin(statement, where)
                    if pin["name"] in pins:
                        raise DefError(f"{where}: pin {pin['name']} given twice")
                    pins[pin["name"]] = pin
                elif statement[0] == "UNITS":
                    if statement[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(statement) != 4:
                        raise DefError(f"{where}: unparsed UNITS")
                    units = integer(statement[3], where)
                elif statement[0] == "DIEAREA":
                    outline = points(statement[1:], where)
                elif statement[0] == "PINS":
                    if len(statement) != 2:
                        raise DefError(f"{where}: unparsed PINS")
                    declared = integer(statement[1], where)
                    state = "pins"
    if pending:
        raise DefError(f"{path}:{start}: statement without its semicolon at the end of the file")
    if units is None or units <= 0:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if outline is None:
        raise DefError(f"{path}: no DIEAREA")
    if declared is None:
        raise DefError(f"{path}: no PINS section")
    if state != "tail":
        raise DefError(f"{path}: PINS has no END PINS")
    if last != "END DESIGN":
        raise DefError(f"{path}: the file does not end in END DESIGN, last line {last[:60]!r}")
    if len(pins) != declared:
        raise DefError(f"{path}: PINS gives {declared} pins and holds {len(pins)}")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return {"units": units, "outline": outline, "pins": pins}


# Edges

def sides_of(outline):
    if len(outline) < 4:
        raise DefError(f"DIEAREA of {len(outline)} vertices")
    ring = list(zip(outline, outline[1:] + outline[:1]))
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    twice_area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in ring)
    if twice_area == 0:
        raise DefError("DIEAREA encloses no area")
    sides = []
    for index, ((x0, y0), (x1, y1)) in enumerate(ring):
        dx, dy = x1 - x0, y1 - y0
        if (dx == 0) == (dy == 0):
            raise DefError(f"DIEAREA side {index} from ({x0} {y0}) to ({x1} {y1}) is not horizontal or vertical")
        normal = (dy, -dx) if twice_area > 0 else (-dy, dx)
        facing = FACING[(int(math.copysign(1, normal[0])) if normal[0] else 0,
                         int(math.copysign(1, normal[1])) if normal[1] else 0)]
        at = x0 if dx == 0 else y0
        # A side inside the bounding box is an inner side of a notch.
        notch = at not in ((min(xs), max(xs)) if dx == 0 else (min(ys), max(ys)))
        sides.append({"index": index, "facing": facing, "vertical": dx == 0, "at": at, "notch": notch,
                      "span": (min(y0, y1), max(y0, y1)) if dx == 0 else (min(x0, x1), max(x0, x1))})
    return sides


def pin_rectangle(pin):
    shapes = [(port, shape) for port in pin["ports"] for shape in port["shapes"]]
    if len(shapes) != 1 or shapes[0][1][0] != "LAYER":
        kinds = ", ".join(f"{kind} {name}" for _, (kind, name, _) in shapes) or "no shape"
        raise DefError(f"{pin['line']}: pin {pin['name']} has {kinds}; the table holds one rectangle per pin")
    port, (_, layer, corners) = shapes[0]
    if port["place"] is None:
        raise DefError(f"{pin['line']}: pin {pin['name']} is not placed")
    (px, py), orientation = port["place"]
    turned = [ORIENTATIONS[orientation](x, y) for x, y in corners]
    xs = [px + x for x, _ in turned]
    ys = [py + y for _, y in turned]
    return layer, (min(xs), min(ys), max(xs), max(ys))


def place_pins(design):
    """Signal pins with layer, rectangle, edge, side and order; supply pins are left out and returned by name."""
    sides = sides_of(design["outline"])
    placed = {}
    supply = []
    for name, pin in design["pins"].items():
        if pin["use"] in SUPPLY_USES:
            supply.append(name)
            continue
        layer, (x0, y0, x1, y1) = pin_rectangle(pin)
        touching = []
        for side in sides:
            low, high = side["span"]
            if side["vertical"]:
                on = x0 <= side["at"] <= x1 and low <= y0 and y1 <= high
            else:
                on = y0 <= side["at"] <= y1 and low <= x0 and x1 <= high
            if on:
                touching.append(side)
        if len(touching) == 1:
            edge, side = touching[0]["facing"], touching[0]["index"]
            along = y0 + y1 if touching[0]["vertical"] else x0 + x1
        else:
            edge, side, along = ("none" if not touching else "corner"), -1, 0
        placed[name] = {"name": name, "direction": pin["direction"], "layer": layer, "edge": edge, "side": side,
                        "along": along, "rectangle": (x0, y0, x1, y1)}

    # Order along each side, from south to north or from west to east
    for side in {pin["side"] for pin in placed.values()}:
        row = sorted((pin for pin in placed.values() if pin["side"] == side), key=lambda p: (p["along"], p["name"]))
        for order, pin in enumerate(row):
            pin["order"] = order if side >= 0 else -1
    return placed, sorted(supply)


# Table

def microns(value, units):
    digits = max(0, math.ceil(math.log10(units)))
    return f"{value / units:.{digits}f}"


def table_rows(design, placed):
    units = design["units"]
    rows = [{"kind": "units", "name": units}]
    for index, (x, y) in enumerate(design["outline"]):
        rows.append({"kind": "outline", "name": index, "x0": x, "y0": y,
                     "x0_um": microns(x, units), "y0_um": microns(y, units)})
    for pin in sorted(placed.values(), key=lambda p: (p["side"], p["order"], p["name"])):
        x0, y0, x1, y1 = pin["rectangle"]
        rows.append({"kind": "pin", "name": pin["name"], "direction": pin["direction"], "layer": pin["layer"],
                     "edge": pin["edge"], "side": pin["side"], "order": pin["order"],
                     "x0": x0, "y0": y0, "x1": x1, "y1": y1,
                     "x0_um": microns(x0, units), "y0_um": microns(y0, units),
                     "x1_um": microns(x1, units), "y1_um": microns(y1, units)})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release")
    parser.add_argument("--release", required=True, help="release name, such as 1.2")
    parser.add_argument("--commit", required=True, help="release commit the DEF was built from")
    parser.add_argument("--out", required=True, help="CSV table to write")
    parser.add_argument("--regenerate", help="make command named in the table's header "
                        "(default: make pin-table PIN_TABLE_DEF=<release RELEASE final.def>)")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        placed, supply = place_pins(design)
    except (OSError, DefError) as error:
        print(f"pin_table: cannot read the DEF: {error}", file=sys.stderr)
        return 2
    stray = sorted(name for name, pin in placed.items() if pin["side"] < 0)
    if stray:
        print(f"pin_table: {len(stray)} pins on no single die edge: {' '.join(stray[:10])}", file=sys.stderr)
        return 2
    notch_sides = {side["index"] for side in sides_of(design["outline"]) if side["notch"]}
    in_notch = sorted(name for name, pin in placed.items() if pin["side"] in notch_sides)
    if in_notch:
        print(f"pin_table: {len(in_notch)} pins on a notch edge: {' '.join(in_notch[:10])}", file=sys.stderr)
        return 2

    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    out = Path(args.out)
    with open(out, "w", newline="") as handle:
        handle.write(f"# Pin places of feu release {args.release}, generated by scripts/pin_table.py; "
                     "edit the layout, not this file.\n")
        handle.write(f"# From release {args.release}'s routed DEF (final.def built from release commit "
                     f"{args.commit}), sha256 {digest}\n")
        regenerate = args.regenerate or f"make pin-table PIN_TABLE_DEF=<release {args.release} final.def>"
        handle.write(f"# Regenerate: {regenerate}\n")
        handle.write("# Each pin's rectangle where it is placed, in DEF units and um. Side N runs from outline "
                     "vertex N to the next; order counts along it from south to north or from west to east.\n")
        if supply:
            handle.write(f"# Supply pins {' '.join(supply)} are stripes over the core and not listed.\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(table_rows(design, placed))

    edges = {}
    for pin in placed.values():
        edges[pin["edge"]] = edges.get(pin["edge"], 0) + 1
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items()))
    print(f"pin_table: {out}: {len(design['outline'])} outline vertices, {len(placed)} pins ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
