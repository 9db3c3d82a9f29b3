#!/usr/bin/env python3
"""Compares the next-state cones of two gate netlists by random simulation."""

import argparse
import csv
import gzip
import random
import re
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL = ('SDFH', 'DFFH', 'DFFL', 'SDFL', 'DHL', 'DLL', 'ASYNC', 'DFFASR')
OUTPUT_PINS = ('Y', 'QN', 'Q', 'H', 'L', 'GCLK', 'CON', 'SN')


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split('timing')[0])
                if direction and direction.group(1) == 'output' and function:
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions.setdefault(match.group(1), outputs)
    if not functions:
        sys.exit('eco_cones: no cell functions in the libraries')
    return functions


def unescape(name):
    return name.strip().replace('\\', '')


def register_key(name):
    return re.sub(r'\$.*$', '', unescape(name))


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        header = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);', text, re.S)
        if not header:
            sys.exit(f'eco_cones: no module in {path}')
        self.outputs = []
        for kind, bus, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
            for name in (item.strip() for item in names.split(',')):
                if kind != 'output' or not name:
                    continue
                if bus:
                    high, low = map(int, bus[1:-1].split(':'))
                    self.outputs += [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    self.outputs.append(name)
        self.assigns = dict(re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M))
        self.cells = {}
        body = text[header.end():]
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*?)\)\s*;', body, re.S | re.M):
            cell, name, pins = match.groups()
            if cell in ('input', 'output', 'wire', 'assign', 'module'):
                continue
            connections = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins)}
            self.cells[unescape(name)] = (cell, connections)
        if not self.cells:
            sys.exit(f'eco_cones: no cells in {path}')


class Simulation:
    """Evaluates every net for one set of random source values.

    Sources are keyed by name, so two netlists that share register, port and
    macro names see the same values.
    """

    def __init__(self, netlist, functions, values, renames, constants):
        self.netlist = netlist
        self.functions = functions
        self.values = values
        self.constants = constants
        self.cache = {}
        self.driver = {}
        self.registers = {}
        self.compiled = {}
        for name, (cell, connections) in netlist.cells.items():
            if cell.startswith(SEQUENTIAL):
                key = renames.get(name, register_key(name))
                self.registers[key] = connections
                for pin in ('QN', 'Q'):
                    if connections.get(pin):
                        self.driver[connections[pin]] = ('register', key, pin)
                continue
            outputs = functions.get(cell)
            for pin, net in connections.items():
                if outputs is not None and pin in outputs:
                    self.driver[net] = ('cell', name, pin)
                elif outputs is None and (pin in OUTPUT_PINS or pin.startswith('rd_out')):
                    self.driver[net] = ('source', f'{name}/{pin}', pin)

    def source(self, key):
        if key in self.constants:
            return self.values.mask if self.constants[key] else 0
        return self.values.get(key)

    def net(self, net):
        if net in self.cache:
            return self.cache[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.values.mask
        driver = self.driver.get(net)
        if driver is None and net in self.netlist.assigns:
            value = self.net(self.netlist.assigns[net])
        elif driver is None:
            value = self.source('port:' + unescape(net))
        elif driver[0] == 'register':
            stored = self.source('register:' + driver[1])
            value = (~stored & self.values.mask) if driver[2] == 'QN' else stored
        elif driver[0] == 'source':
            value = self.source('source:' + driver[1])
        else:
            cell, connections = self.netlist.cells[driver[1]]
            expression = self.functions[cell][driver[2]].strip()
            if expression in ('0', '1'):
                value = self.values.mask if expression == '1' else 0
                self.cache[net] = value
                return value
            if expression not in self.compiled:
                python = expression.replace('!', '~').replace('*', '&').replace('+', '|')
                names = sorted(set(re.findall(r'[A-Za-z_]\w*', python)))
                self.compiled[expression] = (names, compile(python, expression, 'eval'))
            names, code = self.compiled[expression]
            inputs = {pin: self.net(connections[pin]) for pin in names}
            value = eval(code, {}, inputs) & self.values.mask
        self.cache[net] = value
        return value


class Values:
    """Random source words, drawn once per key and shared by both netlists.

    Index registers are mostly zero above their two low bits, so that their
    decodes of the low addresses are exercised.
    """

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.words = {}

    def get(self, key):
        if key not in self.words:
            generator = random.Random(f'{self.seed}:{key}')
            match = re.search(r'(read_index|write_index)\[(\d+)\]', key)
            if match and int(match.group(2)) >= 2:
                word = 0
                for bit in range(self.width):
                    if generator.random() < 0.03:
                        word |= 1 << bit
            else:
                word = generator.getrandbits(self.width)
            self.words[key] = word
        return self.words[key]


def spare_renames(path):
    renames = {}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith('#'))
        for row in rows:
            match = re.match(r'register (\S+)', row['function'])
            if match:
                renames[row['spare']] = match.group(1)
    return renames


def signatures(simulation, netlist, skip):
    result = {}
    for key, connections in simulation.registers.items():
        if skip.match(key):
            continue
        result['register ' + key] = simulation.net(connections['D'])
    for port in netlist.outputs:
        if not skip.match(port):
            result['output ' + port] = simulation.net(port)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='reference netlist')
    parser.add_argument('--new', required=True, help='netlist to compare')
    parser.add_argument('--lib', action='append', required=True, help='Liberty file with cell functions')
    parser.add_argument('--map', help='spare table; a used spare flop takes the register name of its function')
    parser.add_argument('--expect', nargs='*', default=[],
                        help='registers and outputs that must differ (new, removed or changed), all others equal')
    parser.add_argument('--zero', nargs='*', default=['scan_en'], help='input ports held at 0')
    parser.add_argument('--skip', default=r'spare_g\d+_|scan_lockup_|scan_out',
                        help='registers and outputs left out (unused spares, lockup latches, scan outputs)')
    parser.add_argument('--width', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    functions = read_liberty(args.lib)
    values = Values(args.width, args.seed)
    constants = {'port:' + port: 0 for port in args.zero}
    renames = spare_renames(args.map) if args.map else {}
    skip = re.compile(args.skip)

    old_netlist = Netlist(args.old)
    new_netlist = Netlist(args.new)
    old = signatures(Simulation(old_netlist, functions, values, {}, constants), old_netlist, skip)
    new = signatures(Simulation(new_netlist, functions, values, renames, constants), new_netlist, skip)

    differences = []
    for key in sorted(set(old) | set(new)):
        if key not in old:
            differences.append(('new', key))
        elif key not in new:
            differences.append(('removed', key))
        elif old[key] != new[key]:
            differences.append(('changed', key))
    for kind, key in differences:
        print(f'eco_cones: {kind:8s} {key}')
    print(f'eco_cones: {len(set(old) & set(new))} registers and outputs in both, {len(differences)} differ '
          f'over {args.width} random states')

    expected = set(args.expect)
    found = {key.split(' ', 1)[1] for kind, key in differences}
    missing = expected - found
    unexpected = found - expected
    for key in sorted(missing):
        print(f'eco_cones: expected a difference at {key}, found none')
    for key in sorted(unexpected):
        print(f'eco_cones: unexpected difference at {key}')
    if missing or unexpected:
        print('eco_cones: FAIL')
        return 1
    print('eco_cones: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
