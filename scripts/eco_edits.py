#!/usr/bin/env python3
"""Turns the spare map and the moved pins into connection edits on the base DEF."""

import argparse
import csv
import re
import sys


def read_table(path, columns):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith('#')))
    if not rows:
        sys.exit(f'eco_edits: {path} has no rows')
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        sys.exit(f'eco_edits: {path} lacks the columns {", ".join(missing)}')
    return rows


def plain(name):
    return name.replace('\\', '')


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    places = {}
    section = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    for match in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', section, re.M | re.S):
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)', match.group(3))
        if place:
            places[plain(match.group(1))] = (match.group(2), place.group(1),
                                             int(place.group(2)) / units, int(place.group(3)) / units)
    pins = {}
    section = text[text.index('\nNETS '):text.index('\nEND NETS')]
    for statement in section.split(';')[1:]:
        statement = statement.strip()
        if not statement.startswith('- '):
            continue
        name = plain(statement.split()[1])
        head = statement.split('+')[0]
        pins[name] = [(plain(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
    return places, pins


def tcl_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--map', required=True)
    parser.add_argument('--moved', required=True)
    parser.add_argument('--def', dest='def_file', required=True, help='the base layout')
    parser.add_argument('--prefix', default='spare_g', help='name prefix of spare cells')
    parser.add_argument('--tolerance', type=float, default=0.1, help='allowed error of distance_um')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    spares = read_table(args.map, ['spare', 'cell', 'function', 'pins', 'group', 'distance_um'])
    moved = read_table(args.moved, ['instance', 'pin', 'old_net', 'new_net', 'reason'])
    places, pins = read_def(args.def_file)
    errors = []

    # Existing pins of each net after the moves
    existing = {}
    for net, members in pins.items():
        existing[net] = [inst for inst, pin in members if not inst.startswith(args.prefix) and inst != 'PIN']
    for row in moved:
        existing.setdefault(row['new_net'], []).append(row['instance'])

    lines = []
    used = set()
    for row in spares:
        spare = row['spare']
        if spare in used:
            errors.append(f'{spare} is listed twice')
        used.add(spare)
        if spare not in places:
            errors.append(f'{spare} is not in the base layout')
            continue
        master, status, x, y = places[spare]
        if master != row['cell']:
            errors.append(f'{spare} is a {master}, not a {row["cell"]}')
        if status != 'FIXED' or not spare.startswith(row['group'] + '_'):
            errors.append(f'{spare} is {status} and not a fixed cell of {row["group"]}')
        farthest = 0.0
        for pair in row['pins'].split():
            pin, net = pair.split('=', 1)
            lines.append(f'connect {tcl_name(spare)} {pin} {tcl_name(net)}')
            for inst in existing.get(net, []):
                if inst in places:
                    farthest = max(farthest, abs(places[inst][2] - x) + abs(places[inst][3] - y))
        if abs(farthest - float(row['distance_um'])) > args.tolerance:
            errors.append(f'{spare}: distance_um {row["distance_um"]}, measured {farthest:.1f}')
    for row in moved:
        instance = row['instance']
        if instance not in places:
            errors.append(f'{instance} is not in the base layout')
            continue
        if (instance, row['pin']) not in pins.get(row['old_net'], []):
            errors.append(f'{instance}/{row["pin"]} is not on {row["old_net"]} in the base layout')
        lines.append(f'move {tcl_name(instance)} {row["pin"]} {tcl_name(row["old_net"])} {tcl_name(row["new_net"])}')

    for error in errors:
        print(f'eco_edits: {error}')
    if errors:
        return 1
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'eco_edits: {len(spares)} spares and {len(moved)} moved pins, {len(lines)} edits in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
