#!/usr/bin/env python3
"""Moves the next-state cones of listed registers from one flat netlist into another."""

import argparse
import gzip
import re
import sys

sys.setrecursionlimit(100000)


class EcoError(Exception):
    pass


# Liberty
LIBERTY_TOKEN = re.compile(
    r'\b(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("[^"]*"|[^;{}\s]+)\s*;')
TABLE = re.compile(r'\b(?:values|index_\d)\s*\([^)]*\)\s*;')
STATE_GROUPS = {'ff', 'ff_bank', 'latch', 'latch_bank', 'memory', 'statetable'}


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.state = False


def read_liberty(paths):
    types = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = re.sub(r'/\*.*?\*/', ' ', handle.read(), flags=re.S)
        text = TABLE.sub(' ', text)
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, close, attribute, value = match.groups()
            if close:
                if stack:
                    kind = stack.pop()
                    if kind == 'cell':
                        cell = None
                    elif kind in ('pin', 'bus'):
                        pin = None
                continue
            if group:
                stack.append(group)
                argument = argument.split(',')[0].strip().strip('"')
                if group == 'cell' and len(stack) == 2:
                    cell = types.setdefault(argument, CellType(argument))
                elif group in ('pin', 'bus') and cell is not None and len(stack) == 3:
                    pin = argument
                elif group in STATE_GROUPS and cell is not None:
                    cell.state = True
                continue
            if cell is None or pin is None or len(stack) != 3:
                if cell is not None and attribute == 'clock_gating_integrated_cell':
                    cell.state = True
                continue
            value = value.strip('"')
            if attribute == 'direction':
                if value == 'output':
                    cell.outputs.add(pin)
                elif value in ('input', 'inout'):
                    cell.inputs.add(pin)
            elif attribute == 'clock' and value == 'true':
                cell.clocks.add(pin)
    if not types:
        raise EcoError('no cells in the Liberty files')
    return types


# Netlist reading
VERILOG_TOKEN = re.compile(
    r'\s*(?:(/\*.*?\*/|//[^\n]*)'
    r'|(\\\S+)'
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
    r'|([A-Za-z_][\w$]*)'
    r'|([()\[\]{},.;:]))', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = VERILOG_TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count('\n', 0, position) + 1
            raise EcoError(f'{path}:{line}: cannot read {text[position:position + 30].strip()!r}')
        position = match.end()
        comment, escaped, number, word, mark = match.groups()
        if comment:
            continue
        if escaped:
            tokens.append(('name', escaped, match.start(2)))
        elif number:
            tokens.append(('number', number, match.start(3)))
        elif word:
            tokens.append(('name', word, match.start(4)))
        else:
            tokens.append((mark, mark, match.start(5)))
    return tokens


def register_key(name):
    return re.sub(r'\$.*$', '', name.lstrip('\\'))


def module_of(name):
    bare = register_key(name)
    return bare.rsplit('.', 1)[0] if '.' in bare else ''


def is_constant(net):
    return "'" in net


class Cell:
    def __init__(self, kind, name, pins, span=None):
        self.kind = kind
        self.name = name
        self.pins = pins
        self.span = span

    def nets(self, pin):
        connection = self.pins.get(pin)
        if connection is None:
            return []
        return connection if isinstance(connection, list) else [connection]


class Netlist:
    def __init__(self, path, types):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = []
        self.port_bits = {}
        self.wires = []
        self.statements = []
        self.cells = {}
        self.parse(tokenize(self.text, path), types)
        self.index(types)

    def fail(self, token, message):
        line = self.text.count('\n', 0, token[2]) + 1
        raise EcoError(f'{self.path}:{line}: {message}')

    def parse(self, tokens, types):
        self.tokens = tokens
        at = 0

        def take(kind=None, value=None):
            nonlocal at
            if at >= len(tokens):
                raise EcoError(f'{self.path}: ends inside a statement')
            token = tokens[at]
            if (kind and token[0] != kind) or (value and token[1] != value):
                self.fail(token, f'expected {value or kind}, found {token[1]!r}')
            at += 1
            return token

        def peek():
            return tokens[at] if at < len(tokens) else (None, None, len(self.text))

        def net():
            token = take()
            if token[0] == 'number':
                return token[1]
            if token[0] != 'name':
                self.fail(token, f'expected a net, found {token[1]!r}')
            name = token[1]
            if peek()[0] == '[' and not name.startswith('\\'):
                take('[')
                bit = take('number')[1]
                take(']')
                name = f'{name}[{bit}]'
            return name

        def expression():
            if peek()[0] == ')':
                return None
            if peek()[0] == '{':
                take('{')
                items = [net()]
                while peek()[0] == ',':
                    take(',')
                    items.append(net())
                take('}')
                return items
            return net()

        def bus_range():
            if peek()[0] != '[':
                return None
            take('[')
            high = int(take('number')[1])
            take(':')
            low = int(take('number')[1])
            take(']')
            return high, low

        def name_list():
            names = [take('name')[1]]
            while peek()[0] == ',':
                take(',')
                names.append(take('name')[1])
            take(';')
            return names

        take('name', 'module')
        self.top = take('name')[1]
        take('(')
        self.ports = [take('name')[1]]
        while peek()[0] == ',':
            take(',')
            self.ports.append(take('name')[1])
        take(')')
        take(';')
        self.statements.append(('text', None, (0, tokens[at - 1][2] + 1)))

        while True:
            token = peek()
            if token[0] is None:
                raise EcoError(f'{self.path}: no endmodule')
            start = token[2]
            if token[1] == 'endmodule':
                take()
                if at != len(tokens):
                    self.fail(tokens[at], 'text after endmodule')
                break
            keyword = take('name')[1]
            if keyword in ('input', 'output', 'inout'):
                span = bus_range()
                for name in name_list():
                    bits = [name] if span is None else \
                        [f'{name}[{bit}]' for bit in range(min(span), max(span) + 1)]
                    for bit in bits:
                        self.port_bits[bit] = keyword
                self.statements.append(('text', None, (start, tokens[at - 1][2] + 1)))
                continue
            if keyword == 'wire':
                span = bus_range()
                if span is not None:
                    self.fail(token, 'bus wires are not read')
                names = name_list()
                self.wires.append(names)
                self.statements.append(('wire', names, (start, tokens[at - 1][2] + 1)))
                continue
            if keyword not in types:
                self.fail(token, f'{keyword} is not a statement or a cell of the libraries')
            name = take('name')[1]
            take('(')
            pins = {}
            while peek()[0] == '.':
                take('.')
                pin = take('name')[1]
                take('(')
                pins[pin] = expression()
                take(')')
                if peek()[0] == ',':
                    take(',')
            take(')')
            take(';')
            if name in self.cells:
                self.fail(token, f'cell {name} appears twice')
            self.cells[name] = Cell(keyword, name, pins, (start, tokens[at - 1][2] + 1))
            self.statements.append(('cell', name, self.cells[name].span))
        for name in self.ports:
            if not any(bit == name or bit.startswith(name + '[') for bit in self.port_bits):
                raise EcoError(f'{self.path}: port {name} has no direction')

    def index(self, types):
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for cell in self.cells.values():
            self.connect(cell, types)
            kind = types[cell.kind]
            if kind.state and 'D' in kind.inputs:
                key = register_key(cell.name)
                if key in self.registers:
                    raise EcoError(f'{self.path}: two registers are named {key}')
                self.registers[key] = cell
        self.boundary = {register_key(cell.name): cell for cell in self.cells.values() if types[cell.kind].state}
        self.names = set(self.cells) | {net for net in self.driver} | {net for net in self.loads}
        for names in self.wires:
            self.names.update(names)
        self.names.update(self.ports)
        self.names.update(self.port_bits)

    def connect(self, cell, types):
        kind = types[cell.kind]
        for pin in cell.pins:
            if pin not in kind.inputs and pin not in kind.outputs:
                raise EcoError(f'{self.path}: {cell.kind} has no pin {pin} ({cell.name})')
            for position, net in enumerate(cell.nets(pin)):
                if is_constant(net):
                    continue
                if pin in kind.outputs:
                    if net in self.driver:
                        raise EcoError(f'{self.path}: net {net} has two drivers')
                    self.driver[net] = (cell.name, pin, position)
                else:
                    self.loads.setdefault(net, set()).add((cell.name, pin, position))

    def disconnect(self, cell, types):
        kind = types[cell.kind]
        for pin in cell.pins:
            for position, net in enumerate(cell.nets(pin)):
                if is_constant(net):
                    continue
                if pin in kind.outputs:
                    del self.driver[net]
                else:
                    self.loads[net].discard((cell.name, pin, position))


# Writing
def escape(name):
    return name + ' ' if name.startswith('\\') else name


def format_connection(connection):
    if connection is None:
        return ''
    if isinstance(connection, list):
        return '{ ' + ', '.join(escape(net) for net in connection) + ' }'
    return escape(connection)


def format_cell(cell):
    pins = [f'    .{pin}({format_connection(connection)})' for pin, connection in cell.pins.items()]
    return f'  {cell.kind} {escape(cell.name)} (\n' + ',\n'.join(pins) + '\n  );\n'


# Cone copy
class Eco:
    def __init__(self, old, new, types, registers):
        self.old = old
        self.new = new
        self.types = types
        self.used = set(old.names)
        self.copies = {}
        self.nets = {}
        self.added_cells = []
        self.added_wires = []
        self.rewired = {}
        self.created = []
        self.changed = []
        self.check(registers)

    def check(self, registers):
        for key in registers:
            in_old = key in self.old.registers
            in_new = key in self.new.registers
            if not in_old and not in_new:
                raise EcoError(f'register {key} is in neither netlist')
            if not in_new:
                raise EcoError(f'register {key} is not in {self.new.path}, so it has no cone to take')
            if key in self.old.boundary and not in_old:
                raise EcoError(f'{key} is not a register in {self.old.path}')
            (self.changed if in_old else self.created).append(key)

    def fresh(self, name):
        bare = name.lstrip('\\')
        module, _, leaf = bare.rpartition('.')
        leaf = 'eco' + leaf if leaf.startswith('_') else 'eco_' + leaf
        base = f'{module}.{leaf}' if module else leaf
        candidate = base
        count = 1
        while True:
            simple = re.fullmatch(r'[A-Za-z_][\w$]*', candidate)
            written = candidate if simple else '\\' + candidate
            if written not in self.used:
                self.used.add(written)
                return written
            count += 1
            candidate = f'{base}_{count}'

    def create_registers(self):
        for key in self.created:
            source = self.new.registers[key]
            if source.name in self.used:
                raise EcoError(f'the name of register {key} is taken in {self.old.path}')
            self.used.add(source.name)
            kind = self.types[source.kind]
            pins = {}
            for pin, connection in source.pins.items():
                if pin in kind.outputs:
                    if isinstance(connection, list):
                        raise EcoError(f'register {key} has a bus on {pin}')
                    pins[pin] = self.map_output(connection) if connection else connection
                else:
                    pins[pin] = connection
            copy = Cell(source.kind, source.name, pins)
            self.copies[source.name] = copy
            self.added_cells.append(copy)

    def map_output(self, net):
        if net not in self.nets:
            wire = self.fresh(net)
            self.nets[net] = wire
            self.added_wires.append(wire)
        return self.nets[net]

    def clock_net(self, key, pin):
        source = self.new.registers[key]
        clock = source.pins.get(pin)
        module = module_of(source.name)
        found = set()
        for other_key, other in self.new.registers.items():
            if other is source or module_of(other.name) != module or other.pins.get(pin) != clock:
                continue
            twin = self.old.registers.get(other_key)
            if twin is not None and twin.pins.get(pin):
                found.add(twin.pins[pin])
        if len(found) != 1:
            raise EcoError(f'the registers of {module or "the top"} beside {key} give '
                           f'{len(found)} clock nets in {self.old.path}, not one')
        return found.pop()

    def map_input(self, net):
        if net is None or is_constant(net):
            return net
        if net in self.nets:
            return self.nets[net]
        driver = self.new.driver.get(net)
        if driver is None:
            if self.new.port_bits.get(net) != 'input':
                raise EcoError(f'net {net} of {self.new.path} has no driver')
            if self.old.port_bits.get(net) != 'input':
                raise EcoError(f'input {net} is not an input of {self.old.path}')
            self.nets[net] = net
            return net
        name, pin, position = driver
        cell = self.new.cells[name]
        kind = self.types[cell.kind]
        if kind.state:
            return self.map_boundary(cell, pin, position, net)
        if name not in self.copies:
            self.copy_cell(cell)
        return self.nets[net]

    def map_boundary(self, cell, pin, position, net):
        key = register_key(cell.name)
        if cell.name in self.copies:
            return self.nets[net]
        twin = self.old.boundary.get(key)
        if twin is None:
            raise EcoError(f'the cone reaches {key}, which {self.old.path} lacks and the list does not name')
        nets = twin.nets(pin)
        if position >= len(nets) or not nets[position] or is_constant(nets[position]):
            raise EcoError(f'{twin.name} pin {pin} is not connected in {self.old.path}')
        self.nets[net] = nets[position]
        return nets[position]

    def copy_cell(self, cell):
        kind = self.types[cell.kind]
        copy = Cell(cell.kind, self.fresh(cell.name), {})
        self.copies[cell.name] = copy
        for pin, connection in cell.pins.items():
            if pin in kind.outputs:
                if isinstance(connection, list):
                    raise EcoError(f'{cell.name} drives a bus, which is not copied')
                if connection and not is_constant(connection):
                    copy.pins[pin] = self.map_output(connection)
        self.added_cells.append(copy)
        for pin, connection in cell.pins.items():
            if pin not in kind.inputs:
                continue
            if isinstance(connection, list):
                copy.pins[pin] = [self.map_input(net) for net in connection]
            else:
                copy.pins[pin] = self.map_input(connection)

    def move_cones(self):
        self.create_registers()
        for key in self.created:
            source = self.new.registers[key]
            copy = self.copies[source.name]
            kind = self.types[source.kind]
            for pin in kind.inputs:
                if pin not in source.pins:
                    continue
                if pin in kind.clocks:
                    copy.pins[pin] = self.clock_net(key, pin)
                else:
                    copy.pins[pin] = self.map_input(source.pins[pin])
        for key in self.changed:
            source = self.new.registers[key]
            target = self.old.registers[key]
            kind = self.types[source.kind]
            for pin in kind.inputs:
                if pin in kind.clocks or pin not in source.pins:
                    continue
                if pin not in target.pins:
                    raise EcoError(f'{target.name} has no pin {pin} in {self.old.path}')
                self.rewired[(target.name, pin)] = self.map_input(source.pins[pin])

    def apply(self):
        old = self.old
        freed = []
        for (name, pin), net in self.rewired.items():
            cell = old.cells[name]
            old.disconnect(cell, self.types)
            freed.extend(cell.nets(pin))
            cell.pins[pin] = net
            cell.span = None
            old.connect(cell, self.types)
        for cell in self.added_cells:
            old.cells[cell.name] = cell
            old.connect(cell, self.types)
        return self.sweep(freed)

    def sweep(self, freed):
        # Only cells whose loads went with the moved pins are removed. The
        # 1.1 netlist holds cells that drive nothing by design (spare logic
        # and unused outputs), and they must stay.
        old = self.old
        removed = []
        work = [net for net in freed if not is_constant(net)]
        while work:
            net = work.pop()
            if old.loads.get(net) or old.port_bits.get(net) == 'output' or net not in old.driver:
                continue
            name = old.driver[net][0]
            cell = old.cells.get(name)
            if cell is None or self.types[cell.kind].state:
                continue
            outputs = [item for pin in cell.pins if pin in self.types[cell.kind].outputs for item in cell.nets(pin)]
            if any(old.loads.get(item) or old.port_bits.get(item) == 'output' for item in outputs):
                continue
            inputs = [item for pin in cell.pins if pin in self.types[cell.kind].inputs for item in cell.nets(pin)]
            old.disconnect(cell, self.types)
            del old.cells[name]
            removed.append(cell)
            work.extend(item for item in inputs if not is_constant(item))
        return removed

    def provenance(self):
        # The first line names what wrote the file, and the tools log it, so
        # it is ours and the line of the 1.1 netlist follows it.
        registers = len(self.changed) + len(self.created)
        return (f'/* generated-by: scripts/eco_netlist.py from {self.old.path} with the cones of '
                f'{registers} registers from {self.new.path} */\n')

    def write(self, path, removed):
        old = self.old
        live = set(old.driver) | {net for net, loads in old.loads.items() if loads}
        gone = {cell.name for cell in removed}
        first_cell = next((index for index, (kind, _, _) in enumerate(old.statements) if kind == 'cell'),
                          len(old.statements))
        last_wire = max(index for index, (kind, _, _) in enumerate(old.statements[:first_cell]))
        pieces = [self.provenance()]
        position = 0
        for index, (kind, item, (start, end)) in enumerate(old.statements):
            gap = old.text[position:start]
            position = end
            if kind == 'text':
                pieces.append(gap + old.text[start:end])
            elif kind == 'wire':
                kept = [name for name in item if name in live or name in old.port_bits]
                if kept == item:
                    pieces.append(gap + old.text[start:end])
                elif kept:
                    pieces.append(gap + 'wire ' + ', '.join(escape(name) for name in kept) + ';')
            elif item in gone:
                pass
            elif old.cells[item].span is None:
                pieces.append(gap + format_cell(old.cells[item]).strip())
            else:
                pieces.append(gap + old.text[start:end])
            if index == last_wire:
                pieces.extend(f'\n  wire {escape(wire)};' for wire in self.added_wires)
        pieces.extend('\n' + format_cell(cell).rstrip('\n') for cell in self.added_cells)
        pieces.append(old.text[position:])
        with open(path, 'w') as handle:
            handle.write(''.join(pieces))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='netlist to change (release 1.1 synthesis)')
    parser.add_argument('--new', required=True, help='netlist that gives the cones (patched synthesis)')
    parser.add_argument('--registers', nargs='+', required=True, help='registers whose cones come from --new')
    parser.add_argument('--lib', action='append', required=True, help='Liberty file with the cells of both netlists')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        types = read_liberty(args.lib)
        old = Netlist(args.old, types)
        new = Netlist(args.new, types)
        if old.ports != new.ports:
            raise EcoError(f'{args.old} and {args.new} have different port lists')
        registers = list(dict.fromkeys(register_key(name) for name in args.registers))
        eco = Eco(old, new, types, registers)
        eco.move_cones()
        removed = eco.apply()
        eco.write(args.out, removed)
    except EcoError as error:
        print(f'eco_netlist: {error}', file=sys.stderr)
        return 1

    copied = len(eco.added_cells) - len(eco.created)
    print(f'eco_netlist: {len(eco.changed)} registers changed, {len(eco.created)} created: '
          f'{" ".join(eco.changed + eco.created)}')
    print(f'eco_netlist: {copied} cells and {len(eco.added_wires)} nets copied from {args.new}')
    print(f'eco_netlist: {len(removed)} cells of {args.old} swept, as they no longer drive anything')
    print(f'eco_netlist: {len(old.cells)} cells in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
