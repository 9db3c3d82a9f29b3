#!/usr/bin/env python3
"""Give each non-default rule of a DEF the routing layers of a fuller technology LEF that it lacks."""

import argparse
import os
import re
import sys

LEF_NOISE = re.compile(r'"[^"]*"|#[^\n]*')
LAYER_BLOCK = re.compile(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
RULE_LAYER = re.compile(r"\+\s*LAYER\s+(\S+)")


def stop(message):
    print(f"complete_def_rules: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        stop(f"{where}: {text} is not a number")


# Routing layers of the LEF in stack order, with their default width and spacing
def routing_layers(lef_path):
    try:
        with open(lef_path) as lef:
            text = LEF_NOISE.sub(lambda match: '""' if match.group().startswith('"') else "", lef.read())
    except OSError as error:
        stop(f"cannot read {lef_path}: {error}")

    layers = []
    for name, body in LAYER_BLOCK.findall(text):
        statements = [statement.split() for statement in body.split(";")]
        if ["TYPE", "ROUTING"] not in statements:
            continue
        width = spacing = None
        for words in statements:
            if words[:1] == ["WIDTH"] and len(words) == 2:
                width = number(words[1], f"{lef_path} {name} WIDTH")
            elif words[:1] == ["SPACING"] and len(words) == 2:
                spacing = number(words[1], f"{lef_path} {name} SPACING")
            elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"] and spacing is None:
                # The table's first entry is the spacing at zero width and run length.
                if "WIDTH" not in words or len(words) < words.index("WIDTH") + 3:
                    stop(f"{lef_path}: unparsed spacing table of {name}")
                spacing = number(words[words.index("WIDTH") + 2], f"{lef_path} {name} SPACINGTABLE")
        if width is None or spacing is None:
            stop(f"{lef_path}: routing layer {name} has no plain WIDTH and SPACING or spacing table")
        layers.append((name, width, spacing))
    if not layers:
        stop(f"{lef_path} has no routing layer")
    return layers


def in_units(microns, units, where):
    value = microns * units
    if abs(value - round(value)) > 1e-6:
        stop(f"{where}: {microns} um is off the DEF grid of 1/{units} um")
    return int(round(value))


# One rule statement, "- NAME + LAYER ..." up to its semicolon
def complete_rule(statement, layers, units):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        stop(f"unparsed rule: {statement.strip()[:60]}")
    name = words[1]
    if re.search(r"\+\s*(VIA|VIARULE|MINCUTS)\b", statement):
        stop(f"rule {name} names vias, which this script does not complete")
    present = RULE_LAYER.findall(statement)
    unknown = [layer for layer in present if layer not in [entry[0] for entry in layers]]
    if unknown:
        stop(f"rule {name} has layers {unknown} that the LEF does not route on")
    added = []
    lines = [statement.rstrip()]
    for layer, width, spacing in layers:
        if layer in present:
            continue
        width_units = in_units(width, units, f"{layer} WIDTH")
        spacing_units = in_units(spacing, units, f"{layer} SPACING")
        lines.append(f"      + LAYER {layer} WIDTH {width_units} SPACING {spacing_units}")
        added.append(layer)
    return "\n".join(lines) + "\n    ", name, added


def remove(path):
    if os.path.exists(path):
        os.remove(path)


def rewrite(def_path, temporary, layers):
    units = None
    rules = 0
    with open(def_path) as source, open(temporary, "w") as target:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            target.write(line)
            if words[:1] != ["NONDEFAULTRULES"]:
                continue
            if units is None:
                stop(f"{def_path}: NONDEFAULTRULES comes before UNITS DISTANCE MICRONS")
            section = []
            for section_line in source:
                if section_line.split()[:2] == ["END", "NONDEFAULTRULES"]:
                    break
                section.append(section_line)
            else:
                stop(f"{def_path}: NONDEFAULTRULES has no END")
            statements = "".join(section).split(";")
            if statements[-1].strip():
                stop(f"{def_path}: text after the last rule: {statements[-1].strip()[:60]}")
            if len(statements) - 1 != int(words[1]):
                stop(f"{def_path}: NONDEFAULTRULES gives {words[1]} rules and holds {len(statements) - 1}")
            for index, statement in enumerate(statements[:-1]):
                statements[index], name, added = complete_rule(statement, layers, units)
                rules += 1
                print(f"complete_def_rules: {name} gains {' '.join(added) or 'no layer'}")
            target.write(";".join(statements))
            target.write(section_line)
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF, rewritten in place")
    parser.add_argument("--lef", required=True, help="technology LEF that the DEF is read against")
    args = parser.parse_args()

    layers = routing_layers(args.lef)
    temporary = args.def_path + ".rules"
    try:
        rules = rewrite(args.def_path, temporary, layers)
    except OSError as error:
        remove(temporary)
        stop(f"cannot rewrite {args.def_path}: {error}")
    except SystemExit:
        remove(temporary)
        raise
    os.replace(temporary, args.def_path)
    print(f"complete_def_rules: {rules} rules in {args.def_path}")


if __name__ == "__main__":
    main()
