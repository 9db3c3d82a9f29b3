#!/usr/bin/env python3
"""Threads the change's spare flops into the scan chains that the base lists."""

import argparse
import csv
import json
import sys


def rows(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith('#')))


def plain(name):
    return name.replace('\\', '')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--chains', required=True, help='scan chains of the base')
    parser.add_argument('--map', required=True)
    parser.add_argument('--moved', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Spare flops by the net on their scan input, and the net on their output
    flops = {}
    for row in rows(args.map):
        pins = dict(pair.split('=', 1) for pair in row['pins'].split())
        if 'SI' in pins:
            flops[pins['SI']] = (row['spare'], pins.get('QN'))

    with open(args.chains) as handle:
        chains = json.load(handle)
    threaded = 0
    for row in rows(args.moved):
        if row['pin'] != 'SI':
            continue
        # The moved scan input's old net starts the new flops, its new net ends them.
        inserted = []
        net = row['old_net']
        while net in flops:
            spare, net = flops.pop(net)
            inserted.append(spare)
        if net != row['new_net'] or not inserted:
            sys.exit(f'eco_chains: the spare flops from {row["old_net"]} do not end on {row["new_net"]}')
        for chain in chains['chains']:
            names = [plain(name) for name in chain['flops']]
            if plain(row['instance']) in names:
                at = names.index(plain(row['instance']))
                chain['flops'][at:at] = inserted
                threaded += len(inserted)
                print(f'eco_chains: {chain["scan_in"]} gains {", ".join(inserted)} ahead of {row["instance"]}')
                break
        else:
            sys.exit(f'eco_chains: {row["instance"]} is in no chain')
    if flops:
        sys.exit(f'eco_chains: spare flops left out of every chain: {", ".join(spare for spare, _ in flops.values())}')
    lengths = [len(chain['flops']) for chain in chains['chains']]
    with open(args.out, 'w') as handle:
        json.dump(chains, handle, indent=2)
    print(f'eco_chains: {threaded} flops threaded; chain lengths {min(lengths)} to {max(lengths)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
