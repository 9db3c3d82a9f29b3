#!/usr/bin/env python3
"""Hold a block's LEF abstract to another's outline, pins and blockages."""

import argparse
import re
import sys


class AbstractError(Exception):
    pass


def read_abstract(path):
    """Returns (size, pins, blockages): pins by name as (direction, use, shapes)."""
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    macros = [i for i, line in enumerate(lines) if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise AbstractError(f"{path}: expected one MACRO, found {len(macros)}")
    size = None
    pins = {}
    blockages = set()
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines[macros[0] + 1:], start=macros[0] + 2):
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
            if len(numbers) != 4 or layer is None:
                raise AbstractError(f"{path}:{number}: cannot read '{line}'")
            shape = (layer, *[round(value, 4) for value in numbers])
            if pin is not None:
                pins[pin]["shapes"].add(shape)
            elif in_obs:
                blockages.add(shape)
            else:
                raise AbstractError(f"{path}:{number}: a rectangle outside any pin or blockage")
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = words[1]
    if size is None:
        raise AbstractError(f"{path}: no SIZE")
    if not pins:
        raise AbstractError(f"{path}: no PIN")
    if not blockages:
        raise AbstractError(f"{path}: no OBS rectangles")
    return size, pins, blockages


def compare(reference, candidate):
    """Lists every difference of the candidate from the reference."""
    size, pins, blockages = reference
    other_size, other_pins, other_blockages = candidate
    faults = []
    if size != other_size:
        faults.append(f"size {other_size[0]} x {other_size[1]}, reference {size[0]} x {size[1]}")
    for name in sorted(set(pins) - set(other_pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(other_pins) - set(pins)):
        faults.append(f"pin {name} not in the reference")
    for name in sorted(set(pins) & set(other_pins)):
        for key in ("direction", "use"):
            if pins[name][key] != other_pins[name][key]:
                faults.append(f"pin {name}: {key} {other_pins[name][key]}, reference {pins[name][key]}")
        if pins[name]["shapes"] != other_pins[name]["shapes"]:
            lost = len(pins[name]["shapes"] - other_pins[name]["shapes"])
            added = len(other_pins[name]["shapes"] - pins[name]["shapes"])
            faults.append(f"pin {name}: {lost} of its shapes missing, {added} added")
    if blockages != other_blockages:
        faults.append(f"blockages: {len(blockages - other_blockages)} missing, {len(other_blockages - blockages)} added")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the release whose slot the block takes")
    parser.add_argument("--abstract", required=True)
    args = parser.parse_args()
    try:
        reference = read_abstract(args.reference)
        candidate = read_abstract(args.abstract)
    except (OSError, AbstractError) as error:
        print(f"compare_abstracts: {error}", file=sys.stderr)
        return 1
    faults = compare(reference, candidate)
    signals = sum(1 for pin in reference[1].values() if pin["use"] == "SIGNAL")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"compare_abstracts: {args.abstract} differs from {args.reference} in {len(faults)} items")
        return 1
    print(f"PASS: outline {reference[0][0]} x {reference[0][1]} um, {signals} signal pins, "
          f"{len(reference[1]) - signals} supply pins and {len(reference[2])} blockage rectangles equal the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
