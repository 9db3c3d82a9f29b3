#!/usr/bin/env python3
"""Picture of the spare groups on the outline of the routed DEF."""

import argparse
import re
import struct
import sys
import zlib

from check_floorplan import CheckError, read_settings, setting

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (190, 190, 190)
CHANNEL = (225, 235, 245)
REACH = (255, 236, 200)
CONTROL_REACH = (255, 205, 150)
GROUP = (200, 30, 30)


def read_def(path, prefix):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    outline = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", text[start:end], re.M | re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            components.append((match.group(1), match.group(2), int(place.group(1)) / units,
                               int(place.group(2)) / units, place.group(3)))
    groups = {}
    for name, master, x, y, _ in components:
        found = re.match(re.escape(prefix) + r"(\d+)_", name)
        if found:
            groups.setdefault(found.group(1), []).append((x, y))
    return outline, components, groups


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, pixels, width, height, note):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--channels", help="floorplan.json, for the macro channels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()

    settings = read_settings(args.settings, "layout")
    prefix = setting(settings, "spare_prefix")
    outline, components, groups = read_def(args.def_file, prefix)
    if not groups:
        raise CheckError(f"{args.def_file}: no spare groups named {prefix}*")
    sizes = lef_sizes(args.lef)
    scale = args.scale
    x_max = max(x for x, _ in outline)
    y_max = max(y for _, y in outline)
    width, height = int(x_max * scale) + 1, int(y_max * scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = (height - 1 - row) * width
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[line + column] = colour

    def diamond(cx, cy, radius, colour):
        for row in range(max(0, int((cy - radius) * scale)), min(height, int((cy + radius) * scale) + 1)):
            y = row / scale
            half = radius - abs(y - cy)
            if half < 0:
                continue
            line = (height - 1 - row) * width
            for column in range(max(0, int((cx - half) * scale)), min(width, int((cx + half) * scale) + 1)):
                if pixels[line + column] == BACKGROUND or colour == CONTROL_REACH:
                    pixels[line + column] = colour

    inside = point_in_polygon(outline)
    centres = {}
    for number, places in groups.items():
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        centres[number] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2 + 0.27)
    for cx, cy in centres.values():
        diamond(cx, cy, setting(settings, "spare_reach"), REACH)
    for cx, cy in centres.values():
        diamond(cx, cy, setting(settings, "spare_control_reach"), CONTROL_REACH)
    if args.channels:
        import json
        with open(args.channels) as handle:
            for box in json.load(handle)["channels"]:
                fill(*box, CHANNEL)
    for name, master, x, y, orient in components:
        if master in sizes and sizes[master][0] > 10.0:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            fill(x, y, x + w, y + h, MACRO)
    for cx, cy in centres.values():
        fill(cx - 1.5, cy - 1.5, cx + 1.5, cy + 1.5, GROUP)

    # Outside the outline stays white; its edge is drawn black.
    for row in range(height):
        for column in range(width):
            if not inside((column + 0.5) / scale, (height - 1 - row + 0.5) / scale):
                pixels[row * width + column] = BACKGROUND
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        fill(min(x0, x1) - 0.3, min(y0, y1) - 0.3, max(x0, x1) + 0.3, max(y0, y1) + 0.3, OUTLINE)

    write_png(args.out, pixels, width, height,
              f"generated by scripts/spare_picture.py from {args.def_file}")
    print(f"spare_picture: {len(groups)} groups on a {x_max:.1f} x {y_max:.1f} um outline, {args.out}")


def point_in_polygon(polygon):
    def inside(x, y):
        result = False
        for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
            if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                result = not result
        return result
    return inside


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"spare_picture: {error}", file=sys.stderr)
        sys.exit(1)
