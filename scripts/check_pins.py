#!/usr/bin/env python3
"""Holds the outline and pins of a routed DEF of feu to a release's pin table, by edge and order or by exact
place."""

import argparse
import bisect
import csv
import json
import sys

from check_floorplan import CheckError, read_settings, setting
from pin_table import COLUMNS, DefError, microns, place_pins, read_def, sides_of

PORT_FIELDS = ("name", "direction", "slack_ps", "net_cell_pins", "wire_length_um")
PATH_FIELDS = ("clock", "startpoint", "endpoint", "cell_pin", "wire_delay_ps", "distance_um",
               "path_delay_ps", "logic_delay_ps")


class TableError(Exception):
    pass


def integer(row, column, where):
    try:
        return int(row[column])
    except (TypeError, ValueError):
        raise TableError(f"{where}: {column} {row[column]!r} is not an integer") from None


def read_table(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != COLUMNS:
        raise TableError(f"{path}: header {header} is not {COLUMNS}")
    units = None
    outline = []
    pins = {}
    for number, values in enumerate(reader, 2):
        where = f"{path}: row {number}"
        if len(values) != len(COLUMNS):
            raise TableError(f"{where}: {len(values)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, values))
        if row["kind"] == "units":
            units = integer(row, "name", where)
        elif row["kind"] == "outline":
            if units is None or integer(row, "name", where) != len(outline):
                raise TableError(f"{where}: outline vertex out of turn")
            outline.append((integer(row, "x0", where), integer(row, "y0", where)))
            if (row["x0_um"], row["y0_um"]) != tuple(microns(value, units) for value in outline[-1]):
                raise TableError(f"{where}: um columns disagree with the DEF units")
        elif row["kind"] == "pin":
            if units is None or row["name"] in pins or not row["name"]:
                raise TableError(f"{where}: pin {row['name']!r} before the units, empty or given twice")
            rectangle = tuple(integer(row, column, where) for column in ("x0", "y0", "x1", "y1"))
            if [row[column + "_um"] for column in ("x0", "y0", "x1", "y1")] != \
                    [microns(value, units) for value in rectangle]:
                raise TableError(f"{where}: um columns disagree with the DEF units")
            pins[row["name"]] = {"name": row["name"], "direction": row["direction"], "layer": row["layer"],
                                 "edge": row["edge"], "side": integer(row, "side", where),
                                 "order": integer(row, "order", where), "rectangle": rectangle}
        else:
            raise TableError(f"{where}: kind {row['kind']!r}")
    if units is None or len(outline) < 4 or not pins:
        raise TableError(f"{path}: no units, fewer than four outline vertices or no pin")
    return {"units": units, "outline": outline, "pins": pins}


def box(rectangle):
    return "({} {} {} {})".format(*rectangle)


def compare(table, design, placed):
    differences = []
    if design["units"] != table["units"]:
        differences.append(f"DEF units {design['units']}, table {table['units']}")
    if design["outline"] != table["outline"]:
        now = " ".join(f"({x} {y})" for x, y in design["outline"])
        was = " ".join(f"({x} {y})" for x, y in table["outline"])
        differences.append(f"outline {now}, table {was}")

    for name in sorted(set(table["pins"]) - set(placed)):
        pin = table["pins"][name]
        differences.append(f"missing {name}: {pin['direction']} {pin['layer']} {box(pin['rectangle'])} "
                           f"{pin['edge']} order {pin['order']}")
    for name in sorted(set(placed) - set(table["pins"])):
        pin = placed[name]
        differences.append(f"extra {name}: {pin['direction']} {pin['layer']} {box(pin['rectangle'])} "
                           f"{pin['edge']} order {pin['order']}")
    for name in sorted(set(placed) & set(table["pins"])):
        now, was = placed[name], table["pins"][name]
        changes = []
        for key in ("direction", "layer", "edge", "side", "order"):
            if now[key] != was[key]:
                changes.append(f"{key} {now[key]}, table {was[key]}")
        if now["rectangle"] != was["rectangle"]:
            changes.append(f"rectangle {box(now['rectangle'])}, table {box(was['rectangle'])}")
        if changes:
            differences.append(f"changed {name}: " + "; ".join(changes))
    return differences


# Order mode

# Vertices of an L with its notch in the northeast corner, as ranks among the
# outline's distinct x and y values
NORTHEAST_L = {(0, 0), (0, 2), (1, 2), (1, 1), (2, 1), (2, 0)}


def ranks(outline):
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    return [(xs.index(x), ys.index(y)) for x, y in outline]


def settings_outline(table, settings, units):
    """The table's outline with the die and notch sizes of the settings, vertex for vertex."""
    if len(table["outline"]) != 6 or set(ranks(table["outline"])) != NORTHEAST_L:
        raise TableError("the table's outline is not an L with a northeast notch")
    sizes = [round(float(setting(settings, name)) * units)
             for name in ("die_width", "die_height", "notch_width_um", "notch_height_um")]
    width, height, notch_width, notch_height = sizes
    if not (0 < notch_width < width and 0 < notch_height < height):
        raise TableError(f"settings give a notch of {notch_width} x {notch_height} on a die of {width} x {height}")
    xs = (0, width - notch_width, width)
    ys = (0, height - notch_height, height)
    return [(xs[rx], ys[ry]) for rx, ry in ranks(table["outline"])], sizes


def out_of_turn(names, order):
    """Fewest names to take out so that the rest follow the table's order (a longest increasing run)."""
    tails, tail_index, previous = [], [], [None] * len(names)
    for index, name in enumerate(names):
        at = bisect.bisect_left(tails, order[name])
        if at == len(tails):
            tails.append(order[name])
            tail_index.append(index)
        else:
            tails[at] = order[name]
            tail_index[at] = index
        previous[index] = tail_index[at - 1] if at else None
    kept = set()
    index = tail_index[-1] if tail_index else None
    while index is not None:
        kept.add(names[index])
        index = previous[index]
    return [name for name in names if name not in kept]


def outward_face(pin, side):
    x0, y0, x1, y1 = pin["rectangle"]
    return {"west": x0, "east": x1, "south": y0, "north": y1}[side["facing"]]


def compare_order(table, design, placed, settings):
    differences = []
    units = design["units"]
    if units != table["units"]:
        differences.append(f"DEF units {units}, table {table['units']}")

    # Outline
    # The side numbers of the table stand for the same sides here only while
    # both outlines list the same corners in the same turn, so that is checked
    # before any pin is.
    expected, sizes = settings_outline(table, settings, units)
    sides = sides_of(design["outline"])
    now = " ".join(f"({x} {y})" for x, y in design["outline"])
    if ranks(design["outline"]) != ranks(table["outline"]):
        differences.append(f"outline {now} does not list its corners as the table's "
                           f"{' '.join(f'({x} {y})' for x, y in table['outline'])} does, so its sides do not "
                           "correspond to the table's")
    if design["outline"] != expected:
        differences.append(f"outline {now}, settings give {' '.join(f'({x} {y})' for x, y in expected)} "
                           f"(die {microns(sizes[0], units)} x {microns(sizes[1], units)} um, notch "
                           f"{microns(sizes[2], units)} x {microns(sizes[3], units)} um)")

    # Ports
    for name in sorted(set(table["pins"]) - set(placed)):
        pin = table["pins"][name]
        differences.append(f"missing {name}: {pin['direction']} {pin['layer']} {pin['edge']} side {pin['side']} "
                           f"order {pin['order']}")
    for name in sorted(set(placed) - set(table["pins"])):
        pin = placed[name]
        differences.append(f"extra {name}: {pin['direction']} {pin['layer']} {box(pin['rectangle'])} {pin['edge']}")

    # Edge, layer and boundary of each pin
    on_side = {}
    for name in sorted(set(placed) & set(table["pins"])):
        now_pin, was = placed[name], table["pins"][name]
        if now_pin["side"] < 0:
            where = "no die edge" if now_pin["edge"] == "none" else "two die edges at a corner"
            differences.append(f"off edge {name}: {box(now_pin['rectangle'])} touches {where}, "
                               f"table {was['edge']} side {was['side']}")
            continue
        side = sides[now_pin["side"]]
        if side["notch"]:
            differences.append(f"notch {name}: {box(now_pin['rectangle'])} on notch side {side['index']} "
                               f"({side['facing']}-facing), table {was['edge']} side {was['side']}")
            continue
        changes = []
        for key in ("direction", "layer", "edge", "side"):
            if now_pin[key] != was[key]:
                changes.append(f"{key} {now_pin[key]}, table {was[key]}")
        if outward_face(now_pin, side) != side["at"]:
            changes.append(f"{box(now_pin['rectangle'])} crosses the die boundary at {side['at']}")
        if changes:
            differences.append(f"changed {name}: " + "; ".join(changes))
        if now_pin["side"] == was["side"]:
            on_side.setdefault(was["side"], []).append(now_pin)

    # Order along each side
    # Pins that left their side are reported above and left out here, so a
    # single pin moved away does not put all its neighbours out of turn.
    for number, pins in sorted(on_side.items()):
        names = [pin["name"] for pin in sorted(pins, key=lambda pin: pin["order"])]
        order = {name: table["pins"][name]["order"] for name in names}
        wanted = sorted(names, key=order.get)
        for name in out_of_turn(names, order):
            now_at, was_at = names.index(name), wanted.index(name)
            differences.append(f"order {name}: {placed[name]['edge']} side {number} place {now_at} after "
                               f"{names[now_at - 1] if now_at else 'none'}, table place {was_at} after "
                               f"{wanted[was_at - 1] if was_at else 'none'}")
    return differences


def number(entry, field, where):
    value = entry[field]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise TableError(f"{where}: {field} {value!r} is not a number")
    return float(value)


def read_report(path, signal_pins):
    with open(path) as handle:
        report = json.load(handle)
    for field in ("mode", "check", "ports"):
        if field not in report:
            raise TableError(f"{path}: no {field}")
    session = f"{report['mode']} {report['check']}"
    entries = {}
    for entry in report["ports"]:
        missing = [field for field in PORT_FIELDS + PATH_FIELDS if field not in entry]
        if missing:
            raise TableError(f"{path}: port {entry.get('name')} lacks {', '.join(missing)}")
        where = f"{path}: port {entry['name']}"
        number(entry, "wire_length_um", where)
        number(entry, "net_cell_pins", where)
        if entry["slack_ps"] is not None:
            for field in ("slack_ps", "wire_delay_ps", "distance_um", "path_delay_ps", "logic_delay_ps"):
                number(entry, field, where)
        if entry["name"] in entries:
            raise TableError(f"{where}: given twice")
        entries[entry["name"]] = entry
    if set(entries) != set(signal_pins):
        absent = sorted(set(signal_pins) - set(entries))
        unknown = sorted(set(entries) - set(signal_pins))
        raise TableError(f"{path}: ports differ from the DEF's pins, absent {' '.join(absent[:8]) or 'none'}, "
                         f"unknown {' '.join(unknown[:8]) or 'none'}")
    return session, entries


def port_slacks(paths, placed):
    sessions = {}
    for path in paths:
        session, entries = read_report(path, placed)
        if session in sessions:
            raise TableError(f"{path}: a second report of {session}")
        sessions[session] = entries

    # Pins to move
    # A negative port slack asks for a new pin place. The cause weighs the
    # delay of the wire between the pin and its first or last cell against the
    # slack missing: where the wire alone accounts for it, a pin nearer the
    # cell meets timing; otherwise the logic behind the pin must change too.
    must_move = []
    worst = None
    timed = set()
    for session, entries in sessions.items():
        for name, entry in sorted(entries.items()):
            slack = entry["slack_ps"]
            if slack is None:
                continue
            timed.add(name)
            if worst is None or slack < worst[0]:
                worst = (slack, name, session)
            if slack >= 0:
                continue
            pin = placed[name]
            toward = "to" if entry["direction"] == "input" else "from"
            wire = (f"pin wire {toward} {entry['cell_pin']} {entry['wire_length_um']:.3f} um routed, "
                    f"{entry['distance_um']:.3f} um apart, {entry['wire_delay_ps']:.1f} ps")
            if entry["wire_delay_ps"] >= -slack:
                cause = f"the pin wire, whose {entry['wire_delay_ps']:.1f} ps cover the {-slack:.1f} ps missing"
            else:
                cause = (f"the logic, {entry['logic_delay_ps']:.1f} ps; the pin wire's {entry['wire_delay_ps']:.1f} ps "
                         f"cannot cover the {-slack:.1f} ps missing")
            must_move.append((name, f"must move {name} ({pin['edge']}, order {pin['order']}): "
                                    f"{session} {slack:.1f} ps, "
                             f"{entry['startpoint']} to {entry['endpoint']}; {wire}; cause: {cause}"))
    untimed = sorted(set(placed) - timed)
    unconnected = sorted(name for name in untimed if all(entries[name]["net_cell_pins"] == 0
                                                          for entries in sessions.values()))
    return sessions, must_move, worst, untimed, unconnected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF to check")
    parser.add_argument("--table", required=True, help="pin table of the release, from scripts/pin_table.py")
    parser.add_argument("--mode", required=True, choices=("order", "place"),
                        help="order: edge, layer and order of the table's pins on the outline of --settings; "
                        "place: the table's outline and exact pin rectangles")
    parser.add_argument("--settings", help="layout settings with the die and notch sizes, for --mode order")
    parser.add_argument("--ports", nargs="+", default=[], help="port timing reports, JSON of scripts/port_paths.tcl")
    args = parser.parse_args()
    if args.mode == "order" and not args.settings:
        parser.error("--mode order needs --settings")

    try:
        table = read_table(args.table)
        design = read_def(args.def_file)
        placed, supply = place_pins(design)
        if args.mode == "order":
            settings = read_settings(args.settings, "layout")
            differences = compare_order(table, design, placed, settings)
        else:
            differences = compare(table, design, placed)
        if args.ports:
            sessions, must_move, worst, untimed, unconnected = port_slacks(args.ports, placed)
    except (OSError, DefError, TableError, CheckError, ValueError, KeyError, TypeError, json.JSONDecodeError,
            csv.Error) as error:
        print(f"pin_check: cannot check: {error}", file=sys.stderr)
        return 2

    for line in differences:
        print(f"pin_check: {line}")
    if not differences:
        edges = {}
        for pin in placed.values():
            edges[pin["edge"]] = edges.get(pin["edge"], 0) + 1
        summary = ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items()))
        if args.mode == "order":
            _, sizes = settings_outline(table, settings, design["units"])
            width, height, notch_width, notch_height = (microns(size, design["units"]) for size in sizes)
            print(f"pin_check: outline is the L of {args.settings} (die {width} x {height} um, notch "
                  f"{notch_width} x {notch_height} um), its sides numbered as in the table")
            print(f"pin_check: {len(placed)} pins keep the edge, layer and order of the table ({summary}), "
                  f"none on a notch edge; exact places and supply pins {' '.join(supply) or 'none'} not compared")
        else:
            print(f"pin_check: outline of {len(design['outline'])} vertices equal")
            print(f"pin_check: {len(placed)} pins equal in layer, rectangle, edge and order ({summary}); "
                  f"supply pins {' '.join(supply) or 'none'} not compared")

    failures = len(differences)
    if args.ports:
        for _, line in must_move:
            print(f"pin_check: {line}")
        failures += len(must_move)
        moving = len({name for name, _ in must_move})
        if untimed:
            print(f"pin_check: {len(untimed)} ports without a timed path in any report: {' '.join(untimed)}"
                  + (f"; {len(unconnected)} of them reach no cell" if unconnected else ""))
        if worst is None:
            print("pin_check: no port has a timed path in the reports", file=sys.stderr)
            return 2
        if not must_move:
            print(f"pin_check: no pin must move: {len(placed)} ports in {len(sessions)} reports "
                  f"({', '.join(sessions)}), worst port slack {worst[0]:.1f} ps at {worst[1]} ({worst[2]})")

    if failures:
        print(f"pin_check: FAIL, {len(differences)} differences from {args.table} in {args.mode} mode"
              + (f", {moving} pins to move" if args.ports else ""))
        return 1
    if args.mode == "order":
        print(f"pin_check: PASS, {args.def_file} keeps the edges, layers and pin order of {args.table} "
              f"on the outline of {args.settings}")
    else:
        print(f"pin_check: PASS, {args.def_file} keeps the outline and pins of {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
