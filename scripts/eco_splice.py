#!/usr/bin/env python3
"""Splices the routed branches and nets of the change into the patched DEF."""

import argparse
import re
import sys


def net_entries(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    body = text[start:end]
    entries = {}
    order = []
    for match in re.finditer(r'^    - (\S+) .*?;\s*$', body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return start, end, entries, order


def split_entry(entry):
    """Returns the head (name, pins, properties) and the routing elements."""
    body = entry.rstrip()
    if not body.endswith(';'):
        raise ValueError(f'unterminated net: {body[:80]}')
    body = body[:-1].rstrip()
    match = re.search(r'\n\s*\+ (ROUTED|FIXED|COVER) ', body)
    if not match:
        return body, []
    head = body[:match.start()]
    routing = body[match.start():].strip()[2:].split(None, 1)[1]
    elements = [' '.join(part.split()) for part in re.split(r'\n\s*NEW ', '\n' + routing) if part.strip()]
    return head, elements


def join_entry(head, elements):
    if not elements:
        return head + ' ;'
    lines = [head, '      + ROUTED ' + elements[0]]
    lines += ['      NEW ' + element for element in elements[1:]]
    return '\n'.join(lines) + ' ;'


def element_layers(element):
    layer = element.split()[0]
    vias = re.findall(r'\)\s+(\S+)$', element)
    return layer, vias[0] if vias and not vias[0].startswith('(') else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='release 1.1 DEF')
    parser.add_argument('--patched', required=True, help='the base with the change connected, unrouted')
    parser.add_argument('--routed', required=True, help='scratch DEF with the routed branches and nets')
    parser.add_argument('--touched', required=True, help='the touched nets, as eco_apply.tcl lists them')
    parser.add_argument('--branches', required=True, help='branch nets and their joined nets')
    parser.add_argument('--layers', nargs='+', required=True, help='routing layers the change may use')
    parser.add_argument('--vias', nargs='+', required=True, help='vias the change may use')
    parser.add_argument('--skip', default=r'^\s+\+ LAYER (M8|M9|Pad) .*\n',
                        help='lines of the base left out of the comparison (its rule completion above M7)')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    base_text = re.sub(args.skip, '', open(args.base).read(), flags=re.M)
    patched_text = open(args.patched).read()
    routed_text = open(args.routed).read()
    errors = []

    # The patched DEF must be the base outside the touched nets
    kinds = {}
    for line in open(args.touched):
        fields = line.split()
        if fields:
            kinds[fields[1]] = fields[0]
    base_start, base_end, base_nets, _ = net_entries(base_text)
    start, end, patched_nets, order = net_entries(patched_text)
    if base_text[:base_start] != patched_text[:start] or base_text[base_end:] != patched_text[end:]:
        errors.append('the patched DEF differs from the base outside its NETS section')
    for name in set(base_nets) | set(patched_nets):
        if name not in kinds and base_nets.get(name) != patched_nets.get(name):
            errors.append(f'net {name} differs from the base but was not touched')

    _, _, routed_nets, _ = net_entries(routed_text)
    branches = {}
    for line in open(args.branches):
        fields = line.split()
        if fields and fields[0] == 'branch':
            branches[fields[2]] = fields[1]

    # Splice
    added = {}
    spliced = dict(patched_nets)
    for name, kind in sorted(kinds.items()):
        head, elements = split_entry(patched_nets[name])
        if kind == 'joined':
            source = branches.get(name)
            if source is None or source not in routed_nets:
                errors.append(f'joined net {name} has no routed branch')
                continue
            taper = '+ NONDEFAULTRULE' in head
            _, branch = split_entry(routed_nets[source])
            if taper:
                branch = [re.sub(r'^(\S+) (?!TAPER)', r'\1 TAPER ', element) for element in branch]
            new = elements + branch
        else:
            if name not in routed_nets:
                errors.append(f'{kind} net {name} was not routed')
                continue
            _, new = split_entry(routed_nets[name])
            if not new:
                errors.append(f'{kind} net {name} has no wiring')
        for element in new[len(elements) if kind == 'joined' else 0:]:
            layer, via = element_layers(element)
            if layer not in args.layers or (via and via not in args.vias):
                errors.append(f'{name}: added wiring {element} leaves the allowed layers')
            added[layer] = added.get(layer, 0) + 1
            if via:
                added[via] = added.get(via, 0) + 1
        spliced[name] = join_entry(head, new)

    for error in errors:
        print(f'eco_splice: {error}')
    if errors:
        return 1
    body = patched_text[start:end]
    header = body[:body.index('\n    - ')]
    nets = '\n'.join(spliced[name] for name in order)
    with open(args.out, 'w') as handle:
        handle.write(patched_text[:start] + header + '\n' + nets + patched_text[end:])
    summary = ', '.join(f'{layer} {count}' for layer, count in sorted(added.items()))
    print(f'eco_splice: {len(kinds)} nets spliced ({len(branches)} branches); wiring elements written: {summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
