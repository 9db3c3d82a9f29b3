#!/usr/bin/env python3
"""Enabled-cycle share of every clock gate, from a block bench log, as CSV."""

import argparse
import csv
import re
import sys

PREFIX = "feu_tb_gate_duty: "
LINE = re.compile(r"feu_tb_gate_duty: (\S+) enabled (\d+) of (\d+) cycles \(([-+0-9.eE]+|nan|inf)\)$")


class DutyError(Exception):
    pass


def read_log(path, scope):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DutyError(f"cannot read {path}: {error.strerror}")
    if "BENCH PASS" not in lines:
        raise DutyError(f"{path}: the run did not pass (no BENCH PASS line)")

    gates = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith(PREFIX):
            continue
        match = LINE.match(line)
        if not match:
            raise DutyError(f"{path}:{number}: unparsed gate duty line: {line}")
        path_text, enabled, cycles, share = match.groups()
        enabled, cycles, share = int(enabled), int(cycles), float(share)
        if scope:
            if not path_text.startswith(scope + "."):
                raise DutyError(f"{path}:{number}: gate {path_text} is not inside {scope}")
            path_text = path_text[len(scope) + 1:]
        if path_text in gates:
            raise DutyError(f"{path}:{number}: gate {path_text} appears twice")
        if not 0.0 <= share <= 1.0:
            raise DutyError(f"{path}:{number}: share {share} of {path_text} is outside 0 to 1")
        if cycles == 0:
            raise DutyError(f"{path}:{number}: gate {path_text} saw no clock cycle after reset")
        if enabled > cycles:
            raise DutyError(f"{path}:{number}: gate {path_text} enabled in more cycles than it saw")

        # The log rounds the share to six places
        if abs(share - enabled / cycles) > 1e-6:
            raise DutyError(f"{path}:{number}: share {share} of {path_text} is not {enabled}/{cycles}")
        gates[path_text] = (enabled, cycles)
    if not gates:
        raise DutyError(f"{path}: no gate duty lines (are the bench checks bound?)")
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="bench log of the workload run")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--scope", default="",
                        help="instance path of the design in the bench, taken off every gate path")
    args = parser.parse_args()
    try:
        gates = read_log(args.log, args.scope)
    except DutyError as error:
        print(f"gate_duty: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["gate", "enabled", "cycles", "share"])
        for gate, (enabled, cycles) in gates.items():
            writer.writerow([gate, enabled, cycles, f"{enabled / cycles:.6f}"])
    print(f"gate_duty: {len(gates)} gates from {args.log} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
