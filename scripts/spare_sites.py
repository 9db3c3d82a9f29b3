#!/usr/bin/env python3
"""Sites of the spare groups: the base lattice's before global placement, all of them after the stitch."""

import argparse
import json
import re
import sys

import numpy

from check_floorplan import CheckError, open_channels, read_settings, setting


def mix_rows(settings):
    words = setting(settings, "spare_mix")
    if len(words) % 4:
        raise CheckError("spare_mix is not a list of kind, master, count and tie")
    rows = []
    for index in range(0, len(words), 4):
        kind, master, count, tie = words[index:index + 4]
        rows.append((kind, master, int(count), tie))
    return rows


def group_cells(settings, widths):
    """Cells of one group, split over two rows of about equal width."""
    cells = []
    for kind, master, count, tie in mix_rows(settings):
        for index in range(count):
            cells.append((f"{kind}_{index}", master))
    ties = setting(settings, "spare_ties")
    for index in range(0, len(ties), 2):
        cells.append((f"tie{ties[index]}", ties[index + 1]))
    for _, master in cells:
        if master not in widths:
            raise CheckError(f"no size for {master}")
    total = sum(widths[master] for _, master in cells)
    lower, upper, width = [], [], 0.0
    for cell in cells:
        if width + widths[cell[1]] / 2 <= total / 2:
            lower.append(cell)
            width += widths[cell[1]]
        else:
            upper.append(cell)
    return lower, upper


class Floor:
    """Rows, fixed cells and keep-out boxes of the core."""

    def __init__(self, inputs, plan, settings):
        self.site = inputs["site_width"]
        self.height = inputs["row_height"]
        levels = {}
        for row in inputs["rows"]:
            level = levels.setdefault(round(row["y"], 3), {"segments": [], "orient": row["orient"]})
            level["segments"].append((row["x0"], row["x1"]))
        self.rows = [(y, levels[y]["segments"], levels[y]["orient"]) for y in sorted(levels)]
        self.row_index = {row[0]: index for index, row in enumerate(self.rows)}
        self.busy = [[] for _ in self.rows]
        for box in inputs["fixed"]:
            self.occupy(box)

        halo = setting(settings, "macro_halo")
        strip = setting(settings, "pin_face_strip")
        self.keep_out = []
        for macro in inputs["macros"]:
            x0, y0, x1, y1 = macro["box"]
            west = halo + (strip if macro["pins"] == "west" else 0.0)
            east = halo + (strip if macro["pins"] == "east" else 0.0)
            self.keep_out.append((x0 - west, y0 - halo, x1 + east, y1 + halo))
        self.channels = [tuple(box) for box in plan["channels"]]
        # Groups may stand in the middle of an open channel, clear of the
        # pin-face strips that the macros' own keep-outs already hold.
        if settings.get("spare_open_channels") and "macros" not in plan:
            raise CheckError("the settings open channels to spares, and the floorplan lists no macros")
        named = {}
        for macro in inputs["macros"]:
            for placed in plan.get("macros", []):
                if abs(placed["x"] - macro["box"][0]) < 0.01 and abs(placed["y"] - macro["box"][1]) < 0.01:
                    named[placed["instance"]] = tuple(macro["box"])
        opened = open_channels(self.channels, named, settings.get("spare_open_channels", []))
        self.keep_out.extend(box for box in self.channels if box not in opened)
        # Pins on the west and south edges make one strip each.
        margin = setting(settings, "spare_pin_margin")
        west = [y for x, y in inputs["pins"] if x < 1.0]
        south = [x for x, y in inputs["pins"] if y < 1.0 and x >= 1.0]
        if west:
            self.keep_out.append((-1.0, min(west) - margin, margin, max(west) + margin))
        if south:
            self.keep_out.append((min(south) - margin, -1.0, max(south) + margin, margin))
        for x, y in inputs["pins"]:
            if x >= 1.0 and y >= 1.0:
                self.keep_out.append((x - margin, y - margin, x + margin, y + margin))

    def bounds(self):
        return (min(a for row in self.rows for a, _ in row[1]), self.rows[0][0],
                max(b for row in self.rows for _, b in row[1]), self.rows[-1][0] + self.height)

    def occupy(self, box):
        x0, y0, x1, y1 = box
        for index, row in enumerate(self.rows):
            if row[0] < y1 - 1e-6 and row[0] + self.height > y0 + 1e-6:
                self.busy[index].append((x0, x1))

    def clear(self, box):
        x0, y0, x1, y1 = box
        return not any(a[0] < x1 and x0 < a[2] and a[1] < y1 and y0 < a[3] for a in self.keep_out)

    def free(self, index, x0, x1):
        if not any(a - 1e-6 <= x0 and x1 <= b + 1e-6 for a, b in self.rows[index][1]):
            return False
        return not any(a < x1 - 1e-6 and x0 < b - 1e-6 for a, b in self.busy[index])

    def level(self, bottom):
        """Index of the row level at or just below bottom."""
        start = self.rows[0][0]
        snapped = round(start + numpy.floor((bottom - start) / self.height + 1e-9) * self.height, 3)
        return self.row_index.get(snapped)

    def inside(self, x, y, half_width):
        """A group centred at (x, y) has two rows under it and clears the keep-outs."""
        index = self.level(y - self.height)
        if index is None or index + 1 >= len(self.rows):
            return False
        if abs(self.rows[index + 1][0] - self.rows[index][0] - self.height) > 1e-3:
            return False
        for row in (self.rows[index], self.rows[index + 1]):
            if not any(a <= x - half_width and x + half_width <= b for a, b in row[1]):
                return False
        bottom = self.rows[index][0]
        return self.clear((x - half_width, bottom, x + half_width, bottom + 2 * self.height))


def lattice(floor, reach, half_width, bounds, wanted=None):
    """Points of a diamond lattice whose diamonds of radius reach tile the core.

    A point in a keep-out moves to the nearest clear point within half a
    reach, or is dropped. With wanted given, only points whose diamond holds
    one of those positions are kept."""
    x_low, y_low, x_high, y_high = bounds
    points = []
    row = 0
    y = y_low + reach / 2
    while y < y_high:
        x = x_low + reach / 2 + (row % 2) * reach
        while x < x_high:
            if wanted is None or (numpy.abs(wanted - (x, y)).sum(1) <= reach).any():
                point = nearest_clear(floor, x, y, reach / 2, half_width)
                if point is not None:
                    points.append(point)
            x += 2 * reach
        y += reach
        row += 1
    return points


def nearest_clear(floor, x, y, limit, half_width):
    step = 1.0
    best = None
    for ring in range(int(limit / step) + 1):
        for dx in range(-ring, ring + 1):
            for dy in sorted({ring - abs(dx), abs(dx) - ring}):
                px, py = x + dx * step, y + dy * step
                if floor.inside(px, py, half_width):
                    distance = abs(px - x) + abs(py - y)
                    if best is None or distance < best[0]:
                        best = (distance, px, py)
        if best is not None:
            return best[1], best[2]
    return None


def shape(settings, widths):
    """Cells of the two rows, the footprint's width and half of it."""
    lower, upper = group_cells(settings, widths)
    span = max(sum(widths[m] for _, m in lower), sum(widths[m] for _, m in upper))
    return lower, upper, span, span / 2


def extent(floor, half_width):
    """Farthest a cell of the group lies from its centre."""
    return half_width + floor.height


def base_lattice(floor, settings, half_width):
    reach = setting(settings, "spare_reach") - setting(settings, "spare_allowance") - extent(floor, half_width)
    return lattice(floor, reach, half_width, floor.bounds())


def site(floor, x, y, span):
    """Nearest free two-row site to (x, y), taken at once: lower row index and west edge."""
    half_width = span / 2
    best = None
    for index in range(len(floor.rows) - 1):
        row_y = floor.rows[index][0]
        if abs(row_y + floor.height - y) > 12.0:
            continue
        if abs(floor.rows[index + 1][0] - row_y - floor.height) > 1e-3:
            continue
        first = int(round((x - half_width - 12.0) / floor.site))
        for column in range(first, first + int(24.0 / floor.site) + 1, 2):
            x0 = column * floor.site
            if best is not None and abs(x0 + half_width - x) + abs(row_y + floor.height - y) >= best[0]:
                continue
            box = (x0, row_y, x0 + span, row_y + 2 * floor.height)
            if not floor.clear(box):
                continue
            if floor.free(index, x0, x0 + span) and floor.free(index + 1, x0, x0 + span):
                best = (abs(x0 + half_width - x) + abs(row_y + floor.height - y), index, x0)
    if best is None:
        raise CheckError(f"no free site for a spare group near ({x:.1f}, {y:.1f})")
    _, index, x0 = best
    row_y = floor.rows[index][0]
    floor.occupy((x0, row_y, x0 + span, row_y + 2 * floor.height))
    return index, x0


def footprint(floor, index, x0, span):
    row_y = floor.rows[index][0]
    return (round(x0, 3), round(row_y, 3), round(x0 + span, 3), round(row_y + 2 * floor.height, 3))


def write_boxes(path, boxes):
    lines = [f"  [{x0:.3f}, {y0:.3f}, {x1:.3f}, {y1:.3f}]" for x0, y0, x1, y1 in boxes]
    with open(path, "w") as handle:
        handle.write('{\n "boxes": [\n' + ",\n".join(lines) + "\n ]\n}\n")


def read_boxes(path):
    try:
        with open(path) as handle:
            boxes = json.load(handle)["boxes"]
        boxes = [tuple(round(float(value), 3) for value in box) for box in boxes]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no reserved boxes ({error})")
    if any(len(box) != 4 for box in boxes):
        raise CheckError(f"{path}: a reserved box is not x0, y0, x1, y1")
    return boxes


def manhattan(points, targets):
    return numpy.abs(points[:, None, :] - targets[None, :, :]).sum(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inputs", required=True, help="rows, fixed cells, macros, pins and registers of the stage")
    parser.add_argument("--floorplan", required=True, help="floorplan.json")
    parser.add_argument("--settings", required=True, help="flow/layout_settings.tcl")
    parser.add_argument("--reserve", help="write the base lattice's group boxes here, JSON, and stop")
    parser.add_argument("--reserved", help="boxes reserved before global placement, which the base lattice fills")
    parser.add_argument("--out", help="cell places, one per line")
    parser.add_argument("--groups", help="group centres and their origin, JSON")
    args = parser.parse_args()
    if not args.reserve and not (args.out and args.groups):
        parser.error("either --reserve, or --out and --groups")

    settings = read_settings(args.settings, "layout")
    with open(args.inputs) as handle:
        inputs = json.load(handle)
    with open(args.floorplan) as handle:
        plan = json.load(handle)
    widths = inputs["widths"]
    floor = Floor(inputs, plan, settings)
    lower, upper, span, half_width = shape(settings, widths)

    # Base lattice
    # Its sites depend on the floorplan alone, so global placement can keep
    # them free, and the stage after the stitch must find the same boxes.
    targets = base_lattice(floor, settings, half_width)
    base = len(targets)
    sites = [site(floor, x, y, span) for x, y in targets]
    boxes = [footprint(floor, index, x0, span) for index, x0 in sites]
    if args.reserve:
        write_boxes(args.reserve, boxes)
        print(f"spares: {base} sites of the base lattice reserved, {span:.3f} x {2 * floor.height:.3f} um each")
        return
    reserved = 0
    if args.reserved:
        expected = read_boxes(args.reserved)
        if boxes != expected:
            unreserved = [box for box in boxes if box not in expected]
            example = ", such as [%.3f, %.3f, %.3f, %.3f]" % unreserved[0] if unreserved else ""
            raise CheckError(f"the base lattice gives {base} sites and {len(expected)} were reserved, "
                             f"{len(unreserved)} of its boxes not among them{example}")
        reserved = base

    reach = setting(settings, "spare_reach")
    control_reach = setting(settings, "spare_control_reach")
    allowance = setting(settings, "spare_allowance")
    patterns = [re.compile(text) for text in setting(settings, "spare_control_registers")]

    names = [register[0] for register in inputs["registers"]]
    places = numpy.array([register[1:3] for register in inputs["registers"]], dtype=float)
    if not len(places):
        raise CheckError("no registers in the stage's inputs")

    def in_channel(x, y):
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in floor.channels)

    control = numpy.array([any(p.search(name) for p in patterns) and not in_channel(*place)
                           for name, place in zip(names, places)])
    limits = numpy.where(control, control_reach, reach)
    bounds = floor.bounds()

    # Lattice over the control registers
    # The reach counts to each kind of the group, and a kind may sit at the
    # far end of the group's two rows, so the group's half extent comes off
    # every distance measured to its centre here.
    spread = extent(floor, half_width)
    targets += lattice(floor, control_reach - allowance - spread, half_width, bounds, places[control])
    dense = len(targets) - base

    # Groups where a register is still out of reach, less the allowance for
    # the moves of later placement, each at the clear point that serves most
    candidates = []
    for y in numpy.arange(bounds[1], bounds[3], 1.0):
        for x in numpy.arange(bounds[0], bounds[2], 1.0):
            if floor.inside(x, y, half_width):
                candidates.append((x, y))
    candidates = numpy.array(candidates)
    for slack in (allowance + spread, spread):
        while True:
            distance = manhattan(places, numpy.array(targets)).min(1)
            short = numpy.where(distance > limits - slack)[0]
            if not len(short):
                break
            served = (manhattan(candidates, places[short]) <= (limits[short] - slack)[None, :]).sum(1)
            if served.max() == 0:
                break
            targets.append(tuple(candidates[int(served.argmax())]))
    added = len(targets) - base - dense

    # Sites: two rows, lower half in the first, upper half in the second
    sites += [site(floor, x, y, span) for x, y in targets[base:]]
    placed = sorted((floor.rows[index][0], x0, index, number < reserved) for number, (index, x0) in enumerate(sites))
    prefix = setting(settings, "spare_prefix")
    lines = []
    groups = []
    for number, (row_y, x0, index, in_reserve) in enumerate(placed):
        for offset, cells in ((0, lower), (1, upper)):
            row = floor.rows[index + offset]
            x = x0
            for suffix, master in cells:
                lines.append(f"{prefix}{number:03d}_{suffix} {master} {x:.3f} {row[0]:.3f} {row[2]}")
                x += widths[master]
        groups.append({"group": f"{prefix}{number:03d}", "x": round(x0 + half_width, 3),
                       "y": round(row_y + floor.height, 3), "reserved": in_reserve})

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    distance = manhattan(places, numpy.array([(g["x"], g["y"]) for g in groups])).min(1)
    with open(args.groups, "w") as handle:
        json.dump({"lattice": base, "control_lattice": dense, "added": added, "reserved": reserved, "groups": groups,
                   "worst_um": round(float(distance.max()), 3),
                   "worst_control_um": round(float(distance[control].max()), 3) if control.any() else None},
                  handle, indent=1)
    print(f"spares: {len(groups)} groups ({base} on the lattice, {reserved} of them in reserved sites, "
          f"{dense} on the control lattice, {added} added), {len(lines)} cells")
    print(f"spares: farthest register {distance.max():.1f} um from a group (reach {reach:g}), "
          f"farthest control register {distance[control].max():.1f} um (reach {control_reach:g}), "
          f"{int(control.sum())} control registers")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"spare_sites: {error}", file=sys.stderr)
        sys.exit(1)
