#!/usr/bin/env python3
"""Power of a routed layout by unit and kind, from a sign-off report folder, and the clock gates' duty."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DUTY_HEADER = ["gate", "enabled", "cycles", "share"]
TOLERANCE_MW = 0.001

# ASAP7 cell families
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
REPEATER_CELL = re.compile(r"^(BUF|INV|HB\d|CKINV)")
SYNTHESIZED_NAME = re.compile(r"^_\d+_$|\$")

KINDS = [
    ("sram_internal", "SRAM internal (clock pin)"),
    ("sram_other", "SRAM leakage and pin switching"),
    ("sram_fixed", "SRAM power.macro_mw"),
    ("registers", "Registers"),
    ("clock", "Clock network"),
    ("logic", "Logic"),
]
TOP_UNIT = "feu top level"
LAYOUT_UNIT = "added by the layout"


class TableError(Exception):
    pass


def read_config(path):
    """Macro cells and power.macro_mw of a sign-off configuration and its includes."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise TableError(f"cannot read {path}: {error}")
    includes = config.get("include", [])
    macros = [entry["name"] for entry in config.get("macro", [])]
    added = dict(config.get("power", {}).get("macro_mw", {}))
    for include in [includes] if isinstance(includes, str) else includes:
        more_macros, more_added = read_config(ROOT / include)
        macros += more_macros
        added.update(more_added)
    return macros, added


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise TableError(f"{path}: not JSON ({error})")
    figures = {}
    for name in ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw"):
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise TableError(f"{path}: no figure {name}")
        figures[name] = float(value)
    run = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            run = item.get("text", "")
    return figures, run


def read_instances(path):
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in HEADER if name not in header]
        if missing:
            raise TableError(f"{path}: no column {', '.join(missing)}")
        columns = [header.index(name) for name in HEADER]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError(f"{path}:{number}: unparsed line: {line.strip()}")
            instance, cell, *values = [fields[column] for column in columns]
            try:
                internal, switching, leakage, total = (float(value) for value in values)
            except ValueError:
                raise TableError(f"{path}:{number}: unparsed line: {line.strip()}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise TableError(f"{path}:{number}: power not finite: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise TableError(f"{path}:{number}: total is not the sum of its parts: {line.strip()}")
            rows.append((instance, cell, internal, switching, leakage))
    if not rows:
        raise TableError(f"{path}: no instance")
    return rows


def net_name(text):
    text = text.strip()
    return text[1:].rstrip() if text.startswith("\\") else text


def read_netlist(path, macros):
    """Clock network cells, and the registers and macros below each clock gate."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[net_name(name)] = (cell, pins)
    if not instances:
        raise TableError(f"{path}: no instance")

    drivers = {}
    loads = {}
    sinks = []
    for name, (cell, pins) in instances.items():
        if CLOCK_GATE_CELL.match(cell):
            drivers[pins.get("GCLK")] = name
            loads.setdefault(pins.get("CLK"), []).append(name)
            sinks.append(pins.get("CLK"))
        elif REPEATER_CELL.match(cell):
            drivers[pins.get("Y")] = name
            loads.setdefault(pins.get("A"), []).append(name)
        elif REGISTER_CELL.match(cell):
            sinks.append(pins.get("CLK"))
            loads.setdefault(pins.get("CLK"), []).append(name)
        elif cell in macros:
            sinks.append(pins.get("clk"))
            loads.setdefault(pins.get("clk"), []).append(name)

    # Back from every clock pin through repeaters and gates to the clock roots, then forward
    # from the roots, which also takes in tree buffers left without a load
    roots = set()
    seen = set()
    pending = [net for net in sinks if net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            roots.add(net)
            continue
        cell, pins = instances[driver]
        pending.append(pins.get("CLK") if CLOCK_GATE_CELL.match(cell) else pins.get("A"))
    clock = set()
    pending = list(roots)
    while pending:
        for load in loads.get(pending.pop(), []):
            cell, pins = instances[load]
            if load in clock or REGISTER_CELL.match(cell) or cell in macros:
                continue
            clock.add(load)
            pending.append(pins.get("GCLK") if CLOCK_GATE_CELL.match(cell) else pins.get("Y"))

    # Forward from each gate through repeaters, up to the next gate
    below = {}
    for name, (cell, pins) in instances.items():
        if not CLOCK_GATE_CELL.match(cell):
            continue
        registers = memories = 0
        pending, seen = [pins.get("GCLK")], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, []):
                load_cell, load_pins = instances[load]
                if REGISTER_CELL.match(load_cell):
                    registers += 1
                elif load_cell in macros:
                    memories += 1
                elif REPEATER_CELL.match(load_cell):
                    pending.append(load_pins.get("Y"))
        below[name] = (registers, memories)
    return clock, below


def read_duty(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    gates = {}
    with handle:
        reader = csv.reader(handle)
        header = next(reader, [])
        if header != DUTY_HEADER:
            raise TableError(f"{path}: header is not {','.join(DUTY_HEADER)}")
        for number, fields in enumerate(reader, 2):
            try:
                gate, enabled, cycles, share = fields
                enabled, cycles, share = int(enabled), int(cycles), float(share)
            except ValueError:
                raise TableError(f"{path}:{number}: unparsed line: {','.join(fields)}")
            if gate in gates:
                raise TableError(f"{path}:{number}: gate {gate} appears twice")
            if not 0 <= enabled <= cycles or cycles == 0 or not 0.0 <= share <= 1.0:
                raise TableError(f"{path}:{number}: counts or share out of range: {','.join(fields)}")
            gates[gate] = (enabled, cycles, share)
    if not gates:
        raise TableError(f"{path}: no gate")
    return gates


def unit_of(instance):
    if "." in instance:
        return instance.split(".", 1)[0]
    return TOP_UNIT if SYNTHESIZED_NAME.search(instance) else LAYOUT_UNIT


def tabulate(rows, macros, added, clock):
    table = {}
    counts = {}
    for instance, cell, internal, switching, leakage in rows:
        unit = table.setdefault(unit_of(instance), {kind: 0.0 for kind, _ in KINDS})
        total = (internal + switching + leakage) * 1e3
        if cell in macros:
            unit["sram_internal"] += internal * 1e3
            unit["sram_other"] += (switching + leakage) * 1e3
            unit["sram_fixed"] += added.get(cell, 0.0)
            counts[cell] = counts.get(cell, 0) + 1
        elif REGISTER_CELL.match(cell):
            unit["registers"] += total
        elif instance in clock:
            unit["clock"] += total
        else:
            unit["logic"] += total
    return table, counts


def check_totals(table, counts, added, figures):
    def total(kinds):
        return sum(row[kind] for row in table.values() for kind in kinds)

    missing = [cell for cell in added if cell not in counts]
    if missing:
        raise TableError(f"power/instances.tsv has no instance of {', '.join(missing)}")
    checks = [
        ("power_mw", total([kind for kind, _ in KINDS])),
        ("macro_power_mw", total(["sram_internal", "sram_other", "sram_fixed"])),
        ("sequential_power_mw", total(["registers"])),
        ("clock_power_mw", total(["clock"])),
    ]
    for name, value in checks:
        if abs(value - figures[name]) > TOLERANCE_MW:
            raise TableError(f"the table gives {value:.4f} mW where report.json's {name} is "
                             f"{figures[name]:.4f} mW (tolerance {TOLERANCE_MW} mW)")


def gate_rows(duty, below):
    rows = []
    for gate, (enabled, cycles, share) in duty.items():
        cells = [name for name in below if name.startswith(gate + ".")]
        if len(cells) == 1:
            registers, memories = below[cells[0]]
            clocked = f"{registers} registers" + (f", {memories} SRAM" if memories else "")
        else:
            clocked = "not in the layout" if not cells else "several gate cells"
        rows.append([gate, str(enabled), str(cycles), f"{share:.4f}", clocked])
    return rows


def rst_table(title, header, rows, widths):
    text = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {value}" for value in row[1:])
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off report folder (power/instances.tsv, report.json)")
    parser.add_argument("--config", default="signoff/feu_900.toml", help="sign-off configuration")
    parser.add_argument("--netlist", help="routed netlist (default: FOLDER/layout/final.v)")
    parser.add_argument("--duty", required=True, help="gate duty CSV of scripts/gate_duty.py")
    parser.add_argument("--csv", required=True, help="power table to write")
    parser.add_argument("--gate-csv", help="gate table to write (default: beside --csv)")
    parser.add_argument("--rst", required=True, help="both tables for the documents")
    args = parser.parse_args()
    folder = Path(args.signoff)
    try:
        macros, added = read_config(args.config)
        if not macros:
            raise TableError(f"{args.config} names no macro")
        figures, run = read_report(folder / "report.json")
        rows = read_instances(folder / "power" / "instances.tsv")
        clock, below = read_netlist(args.netlist or folder / "layout" / "final.v", set(macros))
        duty = read_duty(args.duty)
        table, counts = tabulate(rows, set(macros), added, clock)
        check_totals(table, counts, added, figures)
    except TableError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1

    # Units by name, the two rows without hierarchy last
    names = sorted(name for name in table if name not in (TOP_UNIT, LAYOUT_UNIT))
    names += [name for name in (TOP_UNIT, LAYOUT_UNIT) if name in table]
    header = ["Unit"] + [label for _, label in KINDS] + ["Total"]
    power_rows = []
    for name in names + ["Total"]:
        row = table[name] if name in table else {kind: sum(unit[kind] for unit in table.values()) for kind, _ in KINDS}
        values = [row[kind] for kind, _ in KINDS]
        power_rows.append([name] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"])
    total = float(power_rows[-1][-1])
    clock_pins = sum(unit["sram_internal"] for unit in table.values())

    csv_path = Path(args.csv)
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["unit"] + [kind for kind, _ in KINDS] + ["total"])
        writer.writerows(power_rows)
        writer.writerow(["Total without SRAM internal"] + [""] * len(KINDS) + [f"{total - clock_pins:.3f}"])
    gates_header = ["Gate", "Enabled cycles", "Cycles", "Share", "Clocks"]
    gates = gate_rows(duty, below)
    with open(args.gate_csv or csv_path.with_name(csv_path.stem + "_gates.csv"), "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["gate", "enabled", "cycles", "share", "clocks"])
        writer.writerows(gates)

    text = [f"Power in mW of the layout in ``{folder}``, {run or 'as report.json gives it'}. "
            f"The SRAM columns cover {sum(counts.values())} macros, with {', '.join(f'{value} mW for each {cell}' for cell, value in added.items())} "
            f"from power.macro_mw of the sign-off configuration. Without the SRAMs' internal power the block takes "
            f"{total - clock_pins:.3f} mW of {total:.3f} mW.\n"]
    text.append(rst_table("Power by unit and kind (mW)", header, [[f"``{row[0]}``" if row[0] not in
                          (TOP_UNIT, LAYOUT_UNIT, "Total") else row[0].capitalize()] + row[1:] for row in power_rows],
                          [16] + [10] * (len(KINDS) + 1)))
    text.append(f"The gates' share of enabled cycles comes from ``{args.duty}``.\n")
    text.append(rst_table("Clock gates on the workload", gates_header,
                          [[f"``{row[0]}``"] + row[1:] for row in gates], [40, 12, 12, 10, 20]))
    Path(args.rst).write_text("\n".join(text))
    print(f"power_table: {total:.3f} mW in {len(names)} units, {total - clock_pins:.3f} mW without the SRAMs' "
          f"internal power; {len(gates)} gates; written to {args.csv} and {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
