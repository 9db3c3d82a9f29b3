"""Shapes of a block's DEF outline and of a LEF abstract, shared by the view scripts."""

import re


class ViewError(Exception):
    pass


def read_die(def_path):
    """Outline of the DEF's DIEAREA in microns, as a list of (x, y) points."""
    units = None
    with open(def_path) as handle:
        for raw in handle:
            line = raw.strip()
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                if units is None:
                    raise ViewError(f"{def_path}: DIEAREA before UNITS")
                points = [(int(x) / units, int(y) / units)
                          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                if len(points) < 4 or not line.endswith(";"):
                    raise ViewError(f"{def_path}: unparsed DIEAREA: {line}")
                return points
            if line.startswith(("ROW ", "COMPONENTS", "PINS")):
                break
    raise ViewError(f"{def_path}: no DIEAREA")


def rectangles(points):
    """Rectilinear polygon as rectangles, one band for each run of equal spans."""
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif y0 != y1:
            raise ViewError(f"outline edge ({x0}, {y0}) to ({x1}, {y1}) is not rectilinear")
    levels = sorted({y for (_, y) in points})
    bands = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if bands and bands[-1][1] == low and bands[-1][2] == spans:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return [(x0, low, x1, high) for low, high, spans in bands for x0, x1 in spans]


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def cut_out(points):
    """Parts of the bounding box outside the outline, as rectangles."""
    x0, y0, x1, y1 = bounding_box(points)
    inside = rectangles(points)
    levels = sorted({y0, y1} | {r[1] for r in inside} | {r[3] for r in inside})
    result = []
    for low, high in zip(levels, levels[1:]):
        covered = sorted((r[0], r[2]) for r in inside if r[1] <= low and r[3] >= high)
        start = x0
        for left, right in covered:
            if left > start:
                result.append((start, low, left, high))
            start = max(start, right)
        if start < x1:
            result.append((start, low, x1, high))
    return result
