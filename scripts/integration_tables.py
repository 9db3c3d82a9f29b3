#!/usr/bin/env python3
"""Write or check the integration tables (doc/integration_tables*.rst): pins, notch and feed points of the routed block, and its power by part."""

import argparse
import json
import os
import re
import sys
import textwrap
import tomllib
from collections import defaultdict
from pathlib import Path

from lef_shapes import ViewError, bounding_box, cut_out, read_die

ROOT = Path(__file__).resolve().parents[1]


def read_pins(def_path):
    """{name: (direction, use, layer, x, y)} in microns, from the PINS section."""
    pins = {}
    units = None
    with open(def_path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not match or not section:
        raise ViewError(f"{def_path}: no UNITS or PINS section")
    units = int(match.group(1))
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)", entry)
        if not head:
            raise ViewError(f"{def_path}: unparsed pin: {entry.strip()[:80]}")
        name, direction, use = head.groups()
        if use in ("POWER", "GROUND"):
            continue
        shape = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shape) != 1 or len(place) != 1 or place[0][2] != "N":
            raise ViewError(f"{def_path}: pin {name} is not one shape placed N")
        layer = shape[0][0]
        x, y = (int(value) / units for value in place[0][:2])
        pins[name] = (direction.lower(), layer, x, y)
    return pins


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def render_layout(def_path, feed_path):
    outline = read_die(def_path)
    x0, y0, x1, y1 = bounding_box(outline)
    notch = cut_out(outline)
    pins = read_pins(def_path)

    # Pins, one row a port or bus
    groups = defaultdict(list)
    for name, (direction, layer, x, y) in pins.items():
        if x <= x0 + 0.5:
            edge, position = "west", y
        elif y <= y0 + 0.5:
            edge, position = "south", x
        else:
            raise ViewError(f"pin {name} at ({x}, {y}) is on neither the west nor the south edge")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups[base].append((edge, direction, layer, position, bit))
    rows = []
    for base, members in groups.items():
        edges = {member[0] for member in members}
        if len(edges) != 1:
            raise ViewError(f"{base} spreads over the {' and '.join(sorted(edges))} edges")
        bits = sorted(member[4] for member in members if member[4] is not None)
        label = f"``{base}[{bits[-1]}:{bits[0]}]``" if bits else f"``{base}``"
        positions = sorted(member[3] for member in members)
        order = ""
        if len(bits) > 1:
            by_bit = [member[3] for member in sorted(members, key=lambda member: member[4])]
            end = "south" if edges == {"west"} else "west"
            if by_bit == sorted(by_bit):
                order = f"bit {bits[0]} at the {end} end"
            elif by_bit == sorted(by_bit, reverse=True):
                order = f"bit {bits[-1]} at the {end} end"
            else:
                order = "mixed"
        span = f"{positions[0]:.3f}" if len(positions) == 1 else f"{positions[0]:.3f} to {positions[-1]:.3f}"
        rows.append((edges.pop(), positions[0], [label, members[0][1], len(members), " ".join(sorted({m[2] for m in members})),
                     span, order]))
    rows.sort(key=lambda row: (row[0] != "west", row[1]))

    text = ["Pins by edge\n------------\n"]
    text.append(f"The die is {x1 - x0:.3f} x {y1 - y0:.3f} um. West pins are placed by y, south pins by x, "
                "at the centre of each pin.\n")
    for edge in ("west", "south"):
        text.append(f"{edge.capitalize()} edge:\n")
        text.append(table(["Port", "Direction", "Pins", "Layers", "Position (um)", "Order"],
                          [row[2] for row in rows if row[0] == edge], [30, 10, 6, 8, 22, 14]))

    # Notch
    text.append("Notch\n-----\n")
    corners = "; ".join(f"({a:.3f}, {b:.3f}) to ({c:.3f}, {d:.3f})" for a, b, c, d in notch)
    text.append(f"The die outline runs through {', '.join(f'({x:.3f}, {y:.3f})' for x, y in outline)}. "
                f"The notch is {corners} (um).\n")

    # Feed points, one row a strap
    with open(feed_path) as handle:
        feeds = json.load(handle)
    text.append("Feed points\n-----------\n")
    rows = []
    for net in ("VDD", "VSS"):
        if not feeds.get(net):
            raise ViewError(f"{feed_path}: no feed points for {net}")
        columns = defaultdict(list)
        for layer, x, y in feeds[net]:
            columns[(layer, x)].append(y)
        for (layer, x), ys in sorted(columns.items(), key=lambda item: item[0][1]):
            rows.append([net, layer, f"{x:.3f}", ", ".join(f"{y:.3f}" for y in sorted(ys))])
    counts = ", ".join(f"{len(feeds[net])} on {net}" for net in ("VDD", "VSS"))
    text.append(f"{counts}, each on an M7 strap of its own net:\n")
    text.append(table(["Net", "Layer", "x (um)", "y (um)"], rows, [8, 8, 10, 40]))
    return "\n".join(text)


def read_config(path):
    """SRAM cells of the sign-off configuration and power.macro_mw, with its includes."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    macros = [entry["name"] for entry in config.get("macro", [])]
    added = dict(config.get("power", {}).get("macro_mw", {}))
    for include in [includes] if isinstance(includes, str) else includes:
        more_macros, more_added = read_config(ROOT / include)
        macros += more_macros
        added.update(more_added)
    return macros, added


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise ViewError(f"report.json has no figure {name}")
    return float(value)


def item_text(report, check, name):
    items = report["checks"].get(check, {}).get("items", [])
    texts = [item.get("text", "") for item in items if item.get("name") == name]
    if len(texts) != 1:
        raise ViewError(f"the report's {check} check has no item {name}")
    return texts[0]


def read_instances(path, cells):
    """{instance: (cell, internal, switching, leakage, total)} in mW for the given cells."""
    found = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != \
                ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ViewError(f"{path}: not an instance power table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ViewError(f"{path}:{number}: unparsed line")
            if fields[1] in cells:
                found[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
    return found


def read_drop_watts(path):
    """Supply voltage and {instance: W} that the drop was solved with."""
    text = path.read_text()
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not volts or not watts:
        raise ViewError(f"{path}: no supply voltage or instance power")
    tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', watts.group(1))
    if len(tokens) % 2 or re.sub(r'"((?:[^"\\]|\\.)*)"', "", watts.group(1)).strip():
        raise ViewError(f"{path}: unparsed instance power list")
    names = [name.replace("\\", "") for name in tokens[0::2]]
    return float(volts.group(1)), dict(zip(names, map(float, tokens[1::2])))


def render_power(signoff_dir, config_path):
    signoff_dir = Path(signoff_dir)
    with open(signoff_dir / "report.json") as handle:
        report = json.load(handle)
    if not isinstance(report.get("figures"), dict) or not isinstance(report.get("checks"), dict):
        raise ViewError(f"{signoff_dir}/report.json has no figures or checks")
    cells, added = read_config(config_path)
    if not cells:
        raise ViewError(f"{config_path} names no macro")

    # Workload
    total = item_text(report, "power", "total")
    match = re.fullmatch(r"[0-9.]+ mW on the run (.+), mode (\S+), corner (\S+)", total)
    if not match:
        raise ViewError(f"unparsed power item: {total}")
    workload, mode, corner = match.groups()
    periods = []
    for item in report["checks"]["power"]["items"]:
        if item.get("name", "").startswith("period/"):
            found = re.match(r"the workload .+ runs (\S+) at ([0-9.]+) ns", item.get("text", ""))
            if not found:
                raise ViewError(f"unparsed power item: {item.get('text')}")
            periods.append(f"{found.group(1)} at {float(found.group(2)):g} ns")
    if not periods:
        raise ViewError("the report's power check gives no clock period")

    power = figure(report, "power_mw")
    groups = [(label, figure(report, name)) for label, name in
              [("Clock network", "clock_power_mw"), ("Sequential cells", "sequential_power_mw"),
               ("Combinational cells", "combinational_power_mw"), ("Pads", "pad_power_mw")]]
    kinds = [(label, figure(report, name)) for label, name in
             [("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
              ("Leakage", "leakage_power_mw")]]
    macro_power = figure(report, "macro_power_mw")

    # SRAMs, Liberty's part from each instance and the configured addition on top
    srams = read_instances(signoff_dir / "power" / "instances.tsv", set(cells))
    for cell in cells:
        if not any(entry[0] == cell for entry in srams.values()):
            raise ViewError(f"power/instances.tsv has no instance of {cell}")
    liberty = [sum(entry[column] for entry in srams.values()) for column in (1, 2, 3, 4)]
    extra = {name: added.get(entry[0], 0.0) for name, entry in srams.items()}
    sram_added = sum(extra.values())

    # The table must add up to the report's totals
    if abs(liberty[3] + sram_added - macro_power) > 5e-4:
        raise ViewError(f"macro_power_mw {macro_power:.3f} is not Liberty's {liberty[3]:.3f} "
                        f"plus power.macro_mw {sram_added:.3f}")
    if abs(sum(value for _, value in groups) + macro_power - power) > 5e-4:
        raise ViewError(f"the groups and macro_power_mw do not add up to power_mw {power:.3f}")
    if abs(sum(value for _, value in kinds) + sram_added - power) > 5e-4:
        raise ViewError(f"internal, switching, leakage and power.macro_mw do not add up to power_mw {power:.3f}")

    # Drop on each rail, and the current the SRAMs feed into it
    drops = []
    for item in report["checks"].get("ir", {}).get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        found = re.fullmatch(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+) \(([0-9.-]+), ([0-9.-]+)\)",
                             item.get("text", ""))
        if not found:
            raise ViewError(f"unparsed ir item: {item.get('text')}")
        volts, watts = read_drop_watts(signoff_dir / "ir" / f"{net}.tcl")
        missing = [name for name in srams if name not in watts]
        if missing:
            raise ViewError(f"ir/{net}.tcl has no power for {missing[0]}")
        sram_current = sum(watts[name] for name in srams) / volts * 1e3
        current = sum(watts.values()) / volts * 1e3
        drops.append([net, f"{float(found.group(1)):.2f}", f"{float(found.group(2)):.1f}",
                      f"``{found.group(3)}`` ({found.group(4)}, {found.group(5)})",
                      f"{current:.1f}", f"{sram_current:.1f}", f"{100 * sram_current / current:.1f}"])
    if not drops:
        raise ViewError("the report's ir check gives no drop")
    worst_pct, worst_mv = figure(report, "ir_drop_pct"), figure(report, "ir_drop_mv")

    settings = ", ".join(f"{cell} {added[cell]:g} mW" for cell in cells if cell in added) or "none"
    run = (f"The sign-off power check ran the workload ``{workload}`` in mode {mode} at corner {corner}, "
           f"with {' and '.join(periods)}, for {figure(report, 'workload_ns'):,.1f} ns "
           f"({figure(report, 'workload_energy_nj'):,.1f} nJ). Each SRAM counts with what its Liberty view gives "
           f"on that workload plus power.macro_mw of the sign-off configuration ({settings}), which the check "
           "adds to each instance. Power is in mW.")
    text = ["Power by part\n-------------\n", textwrap.fill(run, 100) + "\n"]

    rows = [[label, f"{value:.3f}", f"{100 * value / power:.1f}%"] for label, value in groups]
    rows.append([f"SRAMs, Liberty ({len(srams)})", f"{liberty[3]:.3f}", f"{100 * liberty[3] / power:.1f}%"])
    rows.append([f"SRAMs, power.macro_mw ({len(srams)})", f"{sram_added:.3f}", f"{100 * sram_added / power:.1f}%"])
    rows.append(["Block", f"{power:.3f}", "100.0%"])
    text.append(table(["Part", "Power", "Share"], rows, [40, 12, 12]))

    text.append("By kind, Liberty's internal, switching and leakage power leave out power.macro_mw:\n")
    rows = [[label, f"{value:.3f}", f"{liberty[column]:.3f}", f"{value - liberty[column]:.3f}"]
            for column, (label, value) in enumerate(kinds)]
    rows.append(["power.macro_mw", f"{sram_added:.3f}", f"{sram_added:.3f}", ""])
    rows.append(["Total", f"{power:.3f}", f"{macro_power:.3f}", f"{power - macro_power:.3f}"])
    text.append(table(["Kind", "Block", "SRAMs", "Other cells"], rows, [24, 12, 12, 12]))

    text.append("Each SRAM in uW:\n")
    rows = [[f"``{name}``", *(f"{srams[name][column] * 1e3:.1f}" for column in (1, 2, 3, 4)),
             f"{extra[name] * 1e3:.1f}", f"{(srams[name][4] + extra[name]) * 1e3:.1f}"] for name in sorted(srams)]
    text.append(table(["Instance", "Internal", "Switching", "Leakage", "Liberty", "Added", "Counted"],
                      rows, [34, 11, 11, 11, 11, 11, 11]))

    drop = (f"The static drop was solved at that power. The worst rail drops {worst_pct:.2f}% ({worst_mv:.1f} mV). "
            "The SRAM columns give the current that the SRAMs draw within each rail's current:")
    text.append(textwrap.fill(drop, 100) + "\n")
    text.append(table(["Net", "Drop (%)", "Drop (mV)", "Worst point (um)", "Current (mA)", "SRAMs (mA)",
                       "SRAMs (%)"], drops, [6, 9, 9, 40, 12, 11, 10]))
    return "\n".join(text)


def shown(path):
    """A path as the header names it, from the project's root."""
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if Path(path).is_relative_to(ROOT) else path


def render(args):
    sources = []
    parts = []
    if args.def_path:
        sources += [f"the routed DEF ({shown(args.def_path)})",
                    f"the grid's feed points ({shown(args.feed_points)})"]
        parts.append(render_layout(args.def_path, args.feed_points))
    if args.signoff:
        sources.append(f"the sign-off report (report.json, power/instances.tsv and ir/NET.tcl in "
                       f"{shown(args.signoff)}) with the SRAM settings of {shown(args.config)}")
        parts.append(render_power(args.signoff, args.config))
    header = ", ".join(sources[:-1]) + (" and " if len(sources) > 1 else "") + sources[-1]
    header = textwrap.fill(f"Generated by scripts/integration_tables.py from {header}. Do not edit.", 113,
                           initial_indent=".. ", subsequent_indent=".. ")
    return header + "\n\n" + "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--feed-points")
    parser.add_argument("--signoff", help="sign-off report folder, for the power by part")
    parser.add_argument("--config", default=ROOT / "signoff" / "feu_900.toml", help="sign-off configuration of that run")
    parser.add_argument("--out", help="write here")
    parser.add_argument("--check", help="fail unless this file equals what the inputs give")
    args = parser.parse_args()
    if bool(args.def_path) != bool(args.feed_points) or not (args.def_path or args.signoff):
        parser.error("give --def with --feed-points, --signoff, or both")
    try:
        text = render(args)
    except (OSError, ValueError, ViewError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    except (KeyError, TypeError) as error:
        print(f"integration_tables: the report or configuration lacks {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"integration_tables: wrote {args.out}")
    if args.check:
        try:
            with open(args.check) as handle:
                found = handle.read()
        except OSError as error:
            print(f"integration_tables: {error}", file=sys.stderr)
            return 1
        if found != text:
            print(f"integration_tables: {args.check} differs from what the inputs give; "
                  f"rerun with --out {args.check}", file=sys.stderr)
            return 1
        print(f"integration_tables: {args.check} matches the inputs")
    if not args.out and not args.check:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
