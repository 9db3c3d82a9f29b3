#!/usr/bin/env python3
"""Differences between two global placements' inputs, as the global place stage writes them."""

import argparse
import sys
from collections import defaultdict

KINDS = ("row", "fixed", "blockage", "region", "movable")


def read(path):
    entries = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind not in KINDS:
                raise SystemExit(f"compare_placer_inputs: {path}:{number}: unparsed line: {line.strip()}")
            if kind == "fixed":
                entries[kind][words[1]] = tuple(words[2:])
            elif kind == "region":
                entries[kind][" ".join(words[1:6])] = tuple(words[6:])
            else:
                entries[kind][" ".join(words[1:])] = ()
    if not entries["movable"]:
        raise SystemExit(f"compare_placer_inputs: {path}: no movable line")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="placer_inputs.txt of the first layout")
    parser.add_argument("second", help="placer_inputs.txt of the second layout")
    parser.add_argument("--show", type=int, default=12, help="differences listed per kind")
    args = parser.parse_args()
    first, second = read(args.first), read(args.second)
    differences = 0
    for kind in KINDS:
        a, b = first[kind], second[kind]
        only_first = sorted(set(a) - set(b))
        only_second = sorted(set(b) - set(a))
        changed = sorted(key for key in set(a) & set(b) if a[key] != b[key])
        count = len(only_first) + len(only_second) + len(changed)
        differences += count
        print(f"{kind:9} {len(a):6} and {len(b):6} entries, {count} differ")
        for key in changed[:args.show]:
            print(f"          {key}: {' '.join(a[key])} -> {' '.join(b[key])}")
        for key in only_first[:args.show]:
            print(f"          first only: {key} {' '.join(a[key])}")
        for key in only_second[:args.show]:
            print(f"          second only: {key} {' '.join(b[key])}")
        places = []
        for key in changed + only_first + only_second:
            words = key.split() if kind != "fixed" else list((a.get(key) or b.get(key))[1:3])
            if kind == "fixed":
                places += [(float(a[key][1]), float(a[key][2]))] if key in a else []
                places += [(float(b[key][1]), float(b[key][2]))] if key in b else []
            elif kind in ("row", "blockage"):
                places.append((float(words[0]), float(words[1])))
        if places:
            xs, ys = [p[0] for p in places], [p[1] for p in places]
            print(f"          all at x {min(xs):.3f} to {max(xs):.3f} um, y {min(ys):.3f} to {max(ys):.3f} um")
        hidden = max(0, len(changed) - args.show) + max(0, len(only_first) - args.show) \
            + max(0, len(only_second) - args.show)
        if hidden:
            print(f"          and {hidden} more")
    print(f"compare_placer_inputs: {differences} entries differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
