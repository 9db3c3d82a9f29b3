#!/usr/bin/env python3
"""Cut the blockages of a block's LEF abstract to its die outline."""

import argparse
import sys

from lef_shapes import ViewError, read_die, rectangles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="abstract with each used layer blocked over the die")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layers", required=True, help="layers that keep a blockage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layers = args.layers.split()

    try:
        outline = rectangles(read_die(args.def_path))
    except (OSError, ViewError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        return 1
    with open(args.abstract) as handle:
        lines = handle.read().splitlines()

    # The OBS block is replaced whole; the pins stay as written.
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
        stop = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END")
    except StopIteration:
        print(f"abstract_lef: {args.abstract} has no OBS block", file=sys.stderr)
        return 1
    blocked = [line.split()[1] for line in lines[start + 1:stop] if line.split()[:1] == ["LAYER"]]
    missing = [layer for layer in layers if layer not in blocked]
    if missing:
        print(f"abstract_lef: the abstract blocks no {', '.join(missing)}", file=sys.stderr)
        return 1

    obs = ["  OBS"]
    for layer in layers:
        obs.append(f"    LAYER {layer} ;")
        obs.extend(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in outline)
    header = [f"# feu abstract: write_abstract_lef, blockages on {layers[0]} to {layers[-1]} cut to the die outline "
              "by scripts/abstract_lef.py"]
    body = [line for line in lines[:start] if not line.startswith("# generated-by")]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + body + obs + lines[stop:]) + "\n")
    print(f"abstract_lef: {args.out}, {len(outline)} rectangles a layer on {' '.join(layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
