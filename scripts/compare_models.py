#!/usr/bin/env python3
"""Port arcs of one timing model against an earlier release's, at the same loads."""

import argparse
import statistics
import sys

import liberty
from check_views import ViewError, model_arcs, read_sdc_facts

GROUPS = (("clock to output", ("rising_edge", "falling_edge")), ("setup", ("setup_rising", "setup_falling")),
          ("hold", ("hold_rising", "hold_falling")), ("combinational", ("combinational",)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the model SDC of the new set (clocks, derates, loads)")
    parser.add_argument("--old", required=True, help="earlier release's model")
    parser.add_argument("--new", required=True, help="this release's model of the same mode and corner")
    parser.add_argument("--largest", type=int, default=3, help="largest moves listed for each group")
    args = parser.parse_args()
    try:
        clocks, scale, loads, _, _ = read_sdc_facts(args.sdc)
        old, _ = model_arcs(args.old, clocks, scale, loads)
        new, _ = model_arcs(args.new, clocks, scale, loads)
    except (OSError, ViewError, liberty.LibertyError, ValueError, KeyError) as error:
        print(f"compare_models: {error}", file=sys.stderr)
        return 2
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    for label, keys in (("only in the old model", only_old), ("only in the new model", only_new)):
        if keys:
            print(f"{len(keys)} arcs {label}, such as {' '.join(keys[0][:3])}")
    shared = set(old) & set(new)
    if not shared:
        print("compare_models: the two models share no arc", file=sys.stderr)
        return 2
    for label, kinds in GROUPS:
        moves = sorted(((new[key] - old[key], key) for key in shared if key[0] in kinds), reverse=True)
        if not moves:
            continue
        values = [move for move, _ in moves]
        print(f"{label}: {len(values)} arcs, moved {min(values):+.1f} to {max(values):+.1f}, "
              f"mean {statistics.mean(values):+.1f}")
        for move, key in moves[:args.largest] + moves[-args.largest:]:
            kind, pin, related, edge, side = key
            print(f"  {move:+8.1f}  {pin} from {related}, {kind} {edge} {side}: {old[key]:.1f} to {new[key]:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
