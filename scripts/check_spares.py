#!/usr/bin/env python3
"""Holds the spare-cell groups of the routed DEF of feu to the layout settings."""

import argparse
import csv
import json
import math
import re
import sys
from bisect import bisect_left, bisect_right
from collections import defaultdict
from pathlib import Path

from check_floorplan import CheckError, component_box, open_channels, outline, overlap, read_lef, read_settings, \
    setting

PLACEMENT = re.compile(r"(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)")
COMPONENT_OPTION = re.compile(r"SOURCE\s+(NETLIST|DIST|USER|TIMING)|WEIGHT\s+\d+|REGION\s+\S+|EEQMASTER\s+\S+"
                              r"|(ROUTE)?HALO\s.*|PROPERTY\s.*", re.S)
NET_OPTIONS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY",
               "SHIELDNET", "XTALK", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY"}
CONNECTIONS = re.compile(r"(?:\(\s*[^\s()]+\s+[^\s()]+\s*\)\s*)*")
REGISTER_MASTERS = ("SDFH", "DFF")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# DEF

def section(text, name, path):
    match = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    end = text.find(f"\nEND {name}", match.end())
    if end < 0:
        raise CheckError(f"{path}: {name} has no END")
    statements = [s.strip() for s in text[match.end():end].split(";")]
    if statements.pop():
        raise CheckError(f"{path}: the last statement of {name} has no semicolon")
    if not all(statements):
        raise CheckError(f"{path}: empty statement in {name}")
    if len(statements) != int(match.group(1)):
        raise CheckError(f"{path}: {name} gives {match.group(1)} statements and holds {len(statements)}")
    return statements


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no UNITS")
    scale = float(match.group(1))
    match = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no DIEAREA")
    die = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", match.group(1))]

    # Components
    components = {}
    for statement in section(text, "COMPONENTS", path):
        parts = re.split(r"\s+\+\s+", statement)
        head = parts[0].split()
        if len(head) != 3 or head[0] != "-":
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        place = ("UNPLACED", 0.0, 0.0, "N")
        for part in parts[1:]:
            found = PLACEMENT.fullmatch(part)
            if found:
                status, x, y, orient = found.groups()
                place = (status, int(x) / scale, int(y) / scale, orient)
            elif part != "UNPLACED" and not COMPONENT_OPTION.fullmatch(part):
                raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        components[unescape(head[1])] = (head[2],) + place

    # Ports
    # Shapes are given relative to each port's placement. The router writes
    # every port N, and any other orientation stops the check.
    ports = {}
    for statement in section(text, "PINS", path):
        parts = re.split(r"\s+\+\s+", statement)
        head = parts[0].split()
        if len(head) != 2 or head[0] != "-":
            raise CheckError(f"{path}: unparsed pin: {statement[:80]}")
        special = False
        groups = [[[], None]]
        for part in parts[1:]:
            words = part.split()
            if words[0] == "PORT" and len(words) == 1:
                groups.append([[], None])
            elif words[0] == "SPECIAL" and len(words) == 1:
                special = True
            elif words[0] in ("NET", "DIRECTION", "USE") and len(words) == 2:
                continue
            elif words[0] == "LAYER":
                found = re.fullmatch(r"LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                                     r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
                if not found:
                    raise CheckError(f"{path}: unparsed pin shape of {head[1]}: {part[:80]}")
                groups[-1][0].append(tuple(int(v) for v in found.groups()[1:]))
            elif PLACEMENT.fullmatch(part):
                groups[-1][1] = PLACEMENT.fullmatch(part).groups()
            elif words[0] in ("POLYGON", "VIA") and special:
                continue
            else:
                raise CheckError(f"{path}: unparsed pin: {head[1]}: {part[:80]}")
        if special:
            ports[unescape(head[1])] = {"shapes": [], "special": True}
            continue
        shapes = []
        for rectangles, place in groups:
            if not rectangles:
                continue
            if place is None:
                raise CheckError(f"{path}: pin {head[1]} is not placed")
            _, px, py, orient = place
            if orient != "N":
                raise CheckError(f"{path}: pin {head[1]} is placed {orient}, which the check does not read")
            for x0, y0, x1, y1 in rectangles:
                shapes.append(((int(px) + min(x0, x1)) / scale, (int(py) + min(y0, y1)) / scale,
                               (int(px) + max(x0, x1)) / scale, (int(py) + max(y0, y1)) / scale))
        if not shapes:
            raise CheckError(f"{path}: pin {head[1]} has no shape")
        ports[unescape(head[1])] = {"shapes": shapes, "special": False}

    # Nets: connections only
    nets = {}
    for statement in section(text, "NETS", path):
        found = re.match(r"-\s+(\S+)", statement)
        if not found:
            raise CheckError(f"{path}: unparsed net: {statement[:80]}")
        rest = statement[found.end():]
        plus = re.search(r"(?:^|\s)\+\s", rest)
        joined = rest[:plus.start()] if plus else rest
        if not CONNECTIONS.fullmatch(joined.strip()):
            raise CheckError(f"{path}: unparsed connections of net {found.group(1)}: {joined.strip()[:80]}")
        options = set(re.findall(r"(?:^|\s)\+\s+(\S+)", rest)) - NET_OPTIONS
        if options:
            raise CheckError(f"{path}: net {found.group(1)} has unknown options {sorted(options)}")
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined)]
        for instance, pin in connections:
            if instance == "*":
                raise CheckError(f"{path}: net {found.group(1)} joins pin {pin} of every instance")
            if instance != "PIN" and instance not in components:
                raise CheckError(f"{path}: net {found.group(1)} reaches {instance}, which is no component")
        nets[unescape(found.group(1))] = connections
    return {"die": die, "components": components, "ports": ports, "nets": nets}


# Settings of the spares

def read_conventions(settings):
    prefix = setting(settings, "spare_prefix")
    mix = setting(settings, "spare_mix")
    ties = setting(settings, "spare_ties")
    patterns = setting(settings, "spare_control_registers")
    if not isinstance(prefix, str) or not re.fullmatch(r"\w+", prefix):
        raise CheckError(f"spare_prefix is not a name: {prefix}")
    if not isinstance(mix, list) or not mix or len(mix) % 4:
        raise CheckError("spare_mix is not a list of rows of kind, master, count and tie")
    if not isinstance(ties, list) or not ties or len(ties) % 2:
        raise CheckError("spare_ties is not a list of tie and master pairs")
    if not isinstance(patterns, list) or not patterns:
        raise CheckError("spare_control_registers is not a list of patterns")
    ties = dict(zip(ties[0::2], ties[1::2]))
    rows = []
    for kind, master, count, tie in zip(*[iter(mix)] * 4):
        if not count.isdigit() or int(count) < 1 or tie not in ties:
            raise CheckError(f"spare_mix row {kind} {master} {count} {tie} is not understood")
        rows.append((kind, master, int(count), tie))
    kinds = [row[0] for row in rows] + ["tie" + tie for tie in ties]
    if len(set(kinds)) != len(kinds) or not all(re.fullmatch(r"[a-z0-9]+", kind) for kind in kinds):
        raise CheckError(f"spare kinds are not distinct lower-case names: {kinds}")
    return prefix, rows, ties, [re.compile(p) for p in patterns]


def read_channels(path):
    with open(path) as handle:
        floorplan = json.load(handle)
    if "channels" not in floorplan:
        raise CheckError(f"{path} lists no channels")
    channels = []
    for box in floorplan["channels"]:
        if not isinstance(box, list) or len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
            raise CheckError(f"{path}: channel {box} is not a box")
        channels.append(tuple(float(v) for v in box))
    return channels


# ECO tables
# Both are CSV with a header, after any '#' lines. Every field must be
# given, the free-text function and reason included.
MAP_COLUMNS = ["spare", "cell", "function", "pins", "group", "distance_um"]
MOVED_COLUMNS = ["instance", "pin", "old_net", "new_net", "reason"]


def read_table(path, columns):
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    start = 0
    while start < len(lines) and lines[start].startswith("#"):
        start += 1
    reader = csv.reader(lines[start:])
    header = next(reader, None)
    if header != columns:
        raise CheckError(f"{path}: the header is {header}, not {columns}")
    rows = []
    for fields in reader:
        line = start + reader.line_num
        if not fields:
            continue
        if len(fields) != len(columns) or not all(field.strip() for field in fields):
            raise CheckError(f"{path} line {line}: unparsed row {fields}")
        rows.append((line, dict(zip(columns, (field.strip() for field in fields)))))
    return rows


def read_map(path, prefix):
    used = {}
    for line, row in read_table(path, MAP_COLUMNS):
        pins = {}
        for pair in row["pins"].split():
            pin, equals, net = pair.partition("=")
            if not equals or not pin or not net or pin in pins:
                raise CheckError(f"{path} line {line}: pins are not distinct PIN=NET pairs: {row['pins']}")
            pins[pin] = unescape(net)
        try:
            distance = float(row["distance_um"])
        except ValueError:
            distance = -1.0
        if not math.isfinite(distance) or distance < 0:
            raise CheckError(f"{path} line {line}: distance_um {row['distance_um']} is no distance")
        if not re.fullmatch(r"%s\d{3}" % re.escape(prefix), row["group"]):
            raise CheckError(f"{path} line {line}: {row['group']} is no group name")
        name = unescape(row["spare"])
        if name in used:
            raise CheckError(f"{path} line {line}: {name} is listed twice")
        used[name] = {"cell": row["cell"], "function": row["function"], "pins": pins, "group": row["group"],
                      "distance": distance, "line": line}
    return used


def read_moved(path):
    moved = {}
    for line, row in read_table(path, MOVED_COLUMNS):
        key = (unescape(row["instance"]), row["pin"])
        if key in moved:
            raise CheckError(f"{path} line {line}: {key[0]}/{key[1]} is listed twice")
        if unescape(row["old_net"]) == unescape(row["new_net"]):
            raise CheckError(f"{path} line {line}: {key[0]}/{key[1]} moves from {row['old_net']} to itself")
        moved[key] = (unescape(row["old_net"]), unescape(row["new_net"]))
    return moved


def describe(component):
    master, status, x, y, orient = component
    return f"{master} {status} ({x:.3f}, {y:.3f}) {orient}"


# Checks

def centre(component, masters):
    x0, y0, x1, y1 = component_box(component, masters)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3], 0.0)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def such_as(faults, limit=3):
    return f": {len(faults)}, such as {'; '.join(faults[:limit])}" if faults else ""


# Faults that repeat in every group are told once, with the group number starred.
def by_group(faults, prefix, limit=8):
    patterns = {}
    for fault in faults:
        key = re.sub(r"(%s|group )\d{3}" % re.escape(prefix), r"\1*", fault)
        count, first = patterns.get(key, (0, fault))
        patterns[key] = (count + 1, first)
    shown = [f"{key} in {count} groups" if count > 1 else first for key, (count, first) in patterns.items()]
    more = f"; {len(shown) - limit} more" if len(shown) > limit else ""
    count = f"{len(faults)} fault" + ("s" if len(faults) > 1 else "")
    return f": {count}, {'; '.join(shown[:limit])}{more}" if faults else ""


def check(args):
    failures = []

    def report(ok, rule, message):
        print(("ok    " if ok else "FAIL  ") + f"{rule}: {message}")
        if not ok:
            failures.append(rule)

    settings = read_settings(args.settings, "layout")
    prefix, mix, ties, patterns = read_conventions(settings)
    reach = float(setting(settings, "spare_reach"))
    control_reach = float(setting(settings, "spare_control_reach"))
    pin_margin = float(setting(settings, "spare_pin_margin"))
    masters = read_lef(args.lef)
    channels = read_channels(args.floorplan)
    design = read_def(args.def_file)
    components = design["components"]
    for name, component in components.items():
        if component[0] not in masters:
            raise CheckError(f"component {name} has master {component[0]}, not in the LEF files")
    eco = args.map is not None
    if eco:
        base = read_def(args.base)
        used = read_map(args.map, prefix)
        moved = read_moved(args.moved)
    else:
        base, used, moved = None, {}, {}

    # Groups
    kind_pattern = "|".join(re.escape(row[0]) for row in mix)
    member = re.compile(r"%s(\d{3})_(%s)_(0|[1-9]\d*)" % (re.escape(prefix), kind_pattern))
    tie_member = re.compile(r"%s(\d{3})_(tie(?:%s))" % (re.escape(prefix), "|".join(map(re.escape, ties))))
    expected = {(kind, index): master for kind, master, count, _ in mix for index in range(count)}
    expected.update({("tie" + tie, 0): master for tie, master in ties.items()})
    spares = sorted(name for name in components if name.startswith(prefix))
    groups = defaultdict(dict)
    faults = []
    for name in spares:
        found = member.fullmatch(name)
        if found:
            groups[int(found.group(1))][(found.group(2), int(found.group(3)))] = name
            continue
        found = tie_member.fullmatch(name)
        if found:
            groups[int(found.group(1))][(found.group(2), 0)] = name
            continue
        faults.append(f"{name} is no member of a group")
    for number, members in sorted(groups.items()):
        for kind, index in sorted(expected.keys() - members.keys()):
            faults.append(f"group {number:03d} lacks {kind}" + ("" if kind.startswith("tie") else f"_{index}"))
        for key in sorted(members.keys() - expected.keys()):
            faults.append(f"{members[key]} is beyond the mix")
        for key, name in sorted(members.items()):
            if key in expected and components[name][0] != expected[key]:
                faults.append(f"{name} is {components[name][0]}, not {expected[key]}")
    per_group = len(expected)
    if spares:
        report(bool(groups) and not faults, "groups",
               f"{len(groups)} groups of {per_group} cells ({sum(row[2] for row in mix)} in {len(mix)} kinds "
               f"and {len(ties)} ties), no other instance named {prefix}*" + by_group(faults, prefix))
    else:
        report(False, "groups", f"no instance is named {prefix}*")

    # Connections
    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    tie_of = {row[0]: row[3] for row in mix}
    wanted = defaultdict(set)
    faults = []
    inputs = outputs = 0
    for number, members in sorted(groups.items()):
        for (kind, _), name in sorted(members.items()):
            master = masters[components[name][0]]
            tie = kind[3:] if kind.startswith("tie") else tie_of[kind]
            tie_net = f"{prefix}{number:03d}_{tie}"
            for pin, (direction, use) in sorted(master["terminals"].items()):
                if use in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if name in used:
                    listed = used[name]["pins"].get(pin)
                    if listed is not None:
                        wanted[listed].add((name, pin))
                    elif direction == "INPUT":
                        wanted[tie_net].add((name, pin))
                    continue
                if direction == "INPUT" or kind.startswith("tie") and direction == "OUTPUT":
                    wanted[tie_net].add((name, pin))
                    inputs += direction == "INPUT"
                    if net != tie_net:
                        faults.append(f"{name}/{pin} is on {net or 'no net'}, not {tie_net}")
                elif direction == "OUTPUT":
                    outputs += 1
                    if net is not None and design["nets"][net] != [(name, pin)]:
                        faults.append(f"{name}/{pin} drives {net}")
                else:
                    raise CheckError(f"LEF gives pin {pin} of {components[name][0]} the direction {direction}")
    tie_nets = {f"{prefix}{number:03d}_{tie}" for number in groups for tie in ties}
    for (instance, pin), (_, new_net) in moved.items():
        wanted[new_net].add((instance, pin))
    eco_nets = {net for entry in used.values() for net in entry["pins"].values()}
    eco_nets.update(new_net for _, new_net in moved.values())
    for net in sorted(tie_nets):
        if net not in design["nets"]:
            faults.append(f"there is no net {net}")
            continue
        for instance, pin in sorted(set(design["nets"][net]) - wanted[net]):
            faults.append(f"{net} reaches {instance}/{pin}")
    for net in sorted(design["nets"]):
        if net.startswith(prefix) and net not in tie_nets and net not in eco_nets:
            faults.append(f"net {net} belongs to no group")
    unused = "of unused spares " if eco else ""
    report(bool(groups) and not faults, "connections",
           f"{inputs} inputs {unused}on their group's tie net, {len(tie_nets)} tie nets driven by their own tie "
           f"cell with nothing else on them{' but ECO pins' if eco else ''}, {outputs} outputs open"
           + by_group(faults, prefix))

    if eco:
        eco_checks(report, design, base, used, moved, groups, masters, prefix, tie_of, pin_net)

    # Placement status
    loose = [f"{name} is {components[name][1]}" for name in spares if components[name][1] != "FIXED"]
    report(bool(spares) and not loose, "fixed", f"{len(spares) - len(loose)} of {len(spares)} spare cells FIXED"
           + such_as(loose))

    # Places
    width, height, notch = outline(design["die"], settings, lambda ok, message: None)
    margin = setting(settings, "core_margin")
    core = [(margin, margin, width - margin, notch[1] - margin), (margin, margin, notch[0] - margin, height - margin)]
    macros = [(name, component_box(c, masters)) for name, c in components.items()
              if masters[c[0]]["class"].startswith("BLOCK")]
    shapes = [(name, shape) for name, port in design["ports"].items() for shape in port["shapes"]]
    if not shapes:
        raise CheckError("the DEF has no signal ports")
    opened = open_channels(channels, dict(macros), setting(settings, "spare_open_channels")
                           if "spare_open_channels" in settings else [])
    closed = [channel for channel in channels if channel not in opened]
    faults = []
    closest = (float("inf"), None, None)
    for name in spares:
        if components[name][1] == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        box = component_box(components[name], masters)
        if not any(box[0] >= c[0] - 1e-6 and box[1] >= c[1] - 1e-6 and box[2] <= c[2] + 1e-6
                   and box[3] <= c[3] + 1e-6 for c in core):
            faults.append(f"{name} is outside the L core")
        for channel in closed:
            if overlap(box, channel):
                faults.append(f"{name} is in the channel at ({channel[0]:.3f}, {channel[1]:.3f})")
        for macro, macro_box in macros:
            if overlap(box, macro_box):
                faults.append(f"{name} is over {macro}")
        distance, port = min((gap(box, shape), port) for port, shape in shapes)
        if distance < pin_margin:
            faults.append(f"{name} is {distance:.2f} um from port {port}")
        closest = min(closest, (distance, name, port))
    nearest = f", the closest {closest[0]:.2f} um ({closest[1]} to {closest[2]})" if closest[1] else ""
    report(bool(spares) and not faults, "places",
           f"no spare outside the L core, in a closed channel ({len(closed)} of {len(channels)}), "
           f"over a macro ({len(macros)}) "
           f"or within {pin_margin:.1f} um of a port shape ({len(shapes)}){nearest}" + such_as(faults))

    # Reach
    registers = []
    for name, component in sorted(components.items()):
        if component[0].startswith(REGISTER_MASTERS) and not name.startswith(prefix):
            if component[1] == "UNPLACED":
                raise CheckError(f"register {name} is not placed")
            point = centre(component, masters)
            control = any(pattern.search(name) for pattern in patterns)
            registers.append((name, point, control, control and any(inside(point, c) for c in channels)))
    unmatched = [p.pattern for p in patterns if not any(p.search(r[0]) for r in registers)]
    kinds = [row[0] for row in mix] + ["tie" + tie for tie in ties]
    places = defaultdict(list)
    for number, members in groups.items():
        for (kind, _), name in members.items():
            if components[name][1] != "UNPLACED" and name not in used:
                places[kind].append(centre(components[name], masters) + (name, number))

    # Only spares within reach in x can be within reach at all, and when one
    # is, the nearest is among them; the full search is left to registers
    # beyond reach. Distances are rounded to 1 pm, so that a register at
    # exactly the reach counts as within it.
    def distances(x, y, spots):
        return [(round(abs(x - sx) + abs(y - sy), 6), spare, number) for sx, sy, spare, number in spots]

    rows = []
    sole = defaultdict(set)
    for kind in kinds:
        spots = sorted(places[kind])
        xs = [spot[0] for spot in spots]
        worst = {False: (-1.0, None, None), True: (-1.0, None, None)}
        beyond = {False: set(), True: set()}
        for name, (x, y), control, channelled in registers:
            window = spots[bisect_left(xs, x - reach - 1e-3):bisect_right(xs, x + reach + 1e-3)]
            near = [spot for spot in distances(x, y, window) if spot[0] <= reach]
            if len({spot[2] for spot in near}) == 1:
                sole[near[0][2]].add(name)
            distance, spare, _ = min(near or distances(x, y, spots) or [(float("inf"), None, None)])
            for scope, limit in ((False, reach), (True, control_reach)):
                if scope and (not control or channelled):
                    continue
                if distance > worst[scope][0]:
                    worst[scope] = (distance, name, spare)
                if distance > limit:
                    beyond[scope].add(name)
        rows.append((kind, worst, beyond))
    control_count = sum(1 for r in registers if r[2])
    exempt = sum(1 for r in registers if r[3])
    for scope, limit, rule, count in ((False, reach, "reach", len(registers)),
                                      (True, control_reach, "control reach", control_count - exempt)):
        beyond = set().union(*(row[2][scope] for row in rows))
        kind, worst, _ = max(rows, key=lambda row: row[1][scope][0])
        distance, register, spare = worst[scope]
        ok = count > 0 and not beyond and distance < float("inf") and not (scope and unmatched)
        summary = f"{count} registers" if not scope else f"{count} control registers outside the channels"
        worst_text = f", worst {distance:.3f} um ({kind}, {register} to {spare})" if spare else ""
        extra = f", patterns matching no register: {unmatched}" if scope and unmatched else ""
        message = f"{len(beyond)} of {summary} beyond {limit:.1f} um of a kind{worst_text}{extra}"
        if eco:
            print(f"info  {rule} of the unused spares: {message}")
        else:
            report(ok, rule, message)
        print(f"      {'kind':8} {'worst um':>9} {'beyond':>7}  register to nearest spare")
        for kind, worst, beyond_kind in rows:
            distance, register, spare = worst[scope]
            if spare:
                print(f"      {kind:8} {distance:9.3f} {len(beyond_kind[scope]):7}  {register} to {spare}")
            else:
                print(f"      {kind:8} {'-':>9} {len(beyond_kind[scope]):7}  no spare of this kind")

    # Figures
    def area(name):
        width, height = masters[components[name][0]]["size"]
        return width * height

    excluded = sorted({c[0] for c in components.values()
                       if masters[c[0]]["class"] in ("CORE SPACER", "CORE WELLTAP")})
    cell_area = sum(area(name) for name, c in components.items()
                    if masters[c[0]]["class"].startswith("CORE") and c[0] not in excluded)
    spare_area = sum(area(name) for name in spares)
    print(f"      {len(groups)} groups, {len(spares)} spare cells, {spare_area:.1f} um2, "
          f"{100 * spare_area / cell_area if cell_area else 0:.2f}% of {cell_area:.1f} um2 of standard cells")
    print(f"      standard-cell area leaves out CORE SPACER and CORE WELLTAP masters: {' '.join(excluded) or 'none'}")
    print(f"      {len(registers)} registers, {control_count} control registers, {exempt} of them in channels")
    alone = sorted(sole.items(), key=lambda item: (-len(item[1]), item[0]))
    print(f"      {len(alone)} groups hold the only spare of a kind within {reach:.1f} um of some register"
          + "".join(f"{', ' if k else ': '}{prefix}{number:03d} for {len(names)}"
                    for k, (number, names) in enumerate(alone[:5])))

    if eco:
        report_use(args, design, groups, used, prefix, kinds, masters)

    # Group table
    # After an ECO it holds only the spares left for the next one, so a group
    # whose cells are all used has no row.
    if args.table:
        with open(args.table, "w", newline="") as handle:
            table = csv.writer(handle)
            table.writerow(["group", "centre_x_um", "centre_y_um", "cells", "area_um2"])
            for number, members in sorted(groups.items()):
                members = {key: name for key, name in members.items() if name not in used}
                if not members:
                    continue
                points = [centre(components[name], masters) for name in members.values()]
                table.writerow([f"{prefix}{number:03d}", f"{sum(p[0] for p in points) / len(points):.3f}",
                                f"{sum(p[1] for p in points) / len(points):.3f}", len(members),
                                f"{sum(area(name) for name in members.values()):.3f}"])
    return failures


# ECO checks
def eco_checks(report, design, base, used, moved, groups, masters, prefix, tie_of, pin_net):
    components = design["components"]

    # Base cells
    faults = []
    for name, component in sorted(base["components"].items()):
        now = components.get(name)
        if now is None:
            faults.append(f"{name} is gone")
        elif now != component:
            faults.append(f"{name} is {describe(now)}, was {describe(component)}")
    faults += [f"{name} is new" for name in sorted(components.keys() - base["components"].keys())]
    report(not faults, "base cells", f"{len(base['components'])} cells of the base DEF with their master and "
           "place, none added" + such_as(faults))

    # Used spares
    member_of = {name: (number, kind) for number, members in groups.items()
                 for (kind, _), name in members.items()}
    faults = []
    for name, entry in sorted(used.items()):
        if name not in member_of:
            faults.append(f"{name} (map line {entry['line']}) is no spare of a group")
            continue
        number, kind = member_of[name]
        group = f"{prefix}{number:03d}"
        if kind.startswith("tie"):
            faults.append(f"{name} is a tie cell")
            continue
        component = components[name]
        if component[0] != entry["cell"]:
            faults.append(f"{name} is {component[0]}, not {entry['cell']}")
        if entry["group"] != group:
            faults.append(f"{name} is in {group}, not {entry['group']}")
        was = base["components"].get(name)
        if component[1] != "FIXED" or was is None or component[1:] != was[1:]:
            faults.append(f"{name} is {describe(component)}, not FIXED at its base place"
                          + (f" ({was[2]:.3f}, {was[3]:.3f}) {was[4]}" if was else ", being new"))
        terminals = masters[component[0]]["terminals"]
        tie_net = f"{group}_{tie_of[kind]}"
        for pin, net in sorted(entry["pins"].items()):
            if pin not in terminals or terminals[pin][1] in ("POWER", "GROUND"):
                faults.append(f"{name} has no signal pin {pin}")
            elif pin_net.get((name, pin)) != net:
                faults.append(f"{name}/{pin} is on {pin_net.get((name, pin)) or 'no net'}, not {net}")
        for pin, (direction, use) in sorted(terminals.items()):
            if use in ("POWER", "GROUND") or pin in entry["pins"]:
                continue
            net = pin_net.get((name, pin))
            if direction == "INPUT" and net != tie_net:
                faults.append(f"{name}/{pin} is not in the map and on {net or 'no net'}, not {tie_net}")
            elif direction == "OUTPUT" and net is not None and design["nets"][net] != [(name, pin)]:
                faults.append(f"{name}/{pin} is not in the map and drives {net}")
    report(not faults, "used spares", f"{counted(len(used), 'spare')} of the map FIXED at their base place, each listed pin "
           "on its listed net and every other input on its group's tie net" + such_as(faults, 5))

    # Moved pins
    base_net = {}
    for net, connections in base["nets"].items():
        for connection in connections:
            base_net[connection] = net
    faults = []
    for (instance, pin), (old_net, new_net) in sorted(moved.items()):
        component = components.get(instance)
        if component is None or instance.startswith(prefix):
            faults.append(f"{instance} is " + ("no component" if component is None else "a spare, for the map"))
            continue
        if masters[component[0]]["terminals"].get(pin, (None,))[0] != "INPUT":
            faults.append(f"{instance}/{pin} is no input of {component[0]}")
        if base_net.get((instance, pin)) != old_net:
            faults.append(f"{instance}/{pin} was on {base_net.get((instance, pin)) or 'no net'} in the base, "
                          f"not {old_net}")
        if pin_net.get((instance, pin)) != new_net:
            faults.append(f"{instance}/{pin} is on {pin_net.get((instance, pin)) or 'no net'}, not {new_net}")
    report(not faults, "moved pins", f"{counted(len(moved), 'moved input')} on the new net and on the old net in "
           "the base" + such_as(faults, 5))


def report_use(args, design, groups, used, prefix, kinds, masters):
    components = design["components"]
    by_group = defaultdict(list)
    cells = defaultdict(int)
    taken = defaultdict(int)
    remaining = []
    for number, members in sorted(groups.items()):
        for (kind, _), name in sorted(members.items()):
            cells[kind] += 1
            if name in used:
                taken[kind] += 1
                by_group[number].append(name[len(f"{prefix}{number:03d}_"):])
            else:
                remaining.append((name, number, kind))
    print(f"      used spares: {len(used)} in {counted(len(by_group), 'group')}"
          + "".join(f"{'; ' if k else ': '}{prefix}{number:03d} {' '.join(names)}"
                    for k, (number, names) in enumerate(sorted(by_group.items()))))
    for name, entry in sorted(used.items()):
        print(f"      {name:24} {entry['distance']:8.3f} um  {' '.join(f'{p}={n}' for p, n in entry['pins'].items())}"
              f"  ({entry['function']})")
    print(f"      {'kind':8} {'cells':>6} {'used':>5} {'remain':>7}")
    for kind in kinds:
        print(f"      {kind:8} {cells[kind]:6} {taken[kind]:5} {cells[kind] - taken[kind]:7}")
    print(f"      {len(remaining)} of {sum(cells.values())} spare cells remain")
    if args.remaining:
        with open(args.remaining, "w", newline="") as handle:
            handle.write(f"# written by scripts/check_spares.py from {Path(args.def_file).name} and "
                         f"{Path(args.map).name}\n")
            table = csv.writer(handle)
            table.writerow(["spare", "cell", "group", "kind", "centre_x_um", "centre_y_um"])
            for name, number, kind in remaining:
                x, y = centre(components[name], masters)
                table.writerow([name, components[name][0], f"{prefix}{number:03d}", kind, f"{x:.3f}", f"{y:.3f}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan stage")
    parser.add_argument("--settings", required=True, help="flow/layout_settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--table", help="CSV of the groups to write, without the used spares of an ECO")
    eco = parser.add_argument_group(
        "metal-only ECO",
        "With --map and --moved the DEF is an ECO of the base DEF. Every spare of the map must be FIXED at its "
        "base place with each listed pin on its listed net and its other inputs on the group's tie net. Every "
        "moved pin must be on its new net, and on its old net in the base. Every other spare is held to the "
        "checks above, and every base cell keeps its master and place. The reach of the unused spares is "
        "reported and does not fail the check. Names in both tables are given as the DEF writes them. The "
        "router's DEF escapes with a backslash only the square brackets that belong to a name rather than to "
        "a bus index (u_acc.add1_old\\[0\\]$_DFF_P_), and writes dots, dollars and underscores plain "
        "(u_csr._1485_). The check drops the backslashes on both sides before it compares names.")
    eco.add_argument("--base", help="DEF of the release that the ECO changes")
    eco.add_argument("--map", help="spare map, CSV of spare, cell, function, pins, group and distance_um")
    eco.add_argument("--moved", help="moved pins, CSV of instance, pin, old_net, new_net and reason")
    eco.add_argument("--remaining", help="CSV of the unused spares to write")
    args = parser.parse_args()
    if (args.map is None) != (args.moved is None) or (args.map is None) != (args.base is None):
        parser.error("--map, --moved and --base go together")
    if args.remaining and not args.map:
        parser.error("--remaining needs --map")
    try:
        failures = check(args)
    except (OSError, CheckError, ValueError, KeyError, TypeError, json.JSONDecodeError, csv.Error) as error:
        print(f"check_spares: cannot check: {error}", file=sys.stderr)
        return 2
    if failures:
        print(f"check_spares: {len(failures)} checks failed")
        return 1
    print("check_spares: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
