#!/usr/bin/env python3
"""Figures of the stability set's cases against the floorplan's bars."""

import argparse
import json
import re
import sys
from pathlib import Path

OVERFLOW = re.compile(r"GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks")
REPAIRED = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
WORST = re.compile(r"^(ok|FAIL)\s+(reach|control reach): (\d+) of .* beyond ([0-9.]+) um of a kind, worst ([0-9.]+) um "
                   r"\((\w+), (\S+) to (\S+)\)", re.M)
HOLD = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")

MAX_TRACKS = 794
MAX_EDGES = 544
SETUP_SHARE = 0.05
REACH = 60.0
CONTROL_REACH = 22.0


class CaseError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CaseError(f"cannot read {path}: {error}")


def case_figures(folder):
    pnr = Path(folder) / "pnr"
    log = read(pnr / "grt.log")
    first_end = log.find("GRT-0018] Total wirelength")
    if first_end < 0:
        raise CaseError(f"{pnr / 'grt.log'}: the first global route did not finish")
    first = OVERFLOW.findall(log[:first_end])
    if not first:
        raise CaseError(f"{pnr / 'grt.log'}: no overflow line in the first global route")
    tracks, edges, short = (int(value) for value in first[-1])
    repaired = REPAIRED.findall(log)
    if not repaired:
        raise CaseError(f"{pnr / 'grt.log'}: no overflow after the repairs")
    after_edges, after_tracks = (int(value) for value in repaired[-1])
    hold_buffers = sum(int(count) for count in HOLD.findall(log))
    try:
        setup = json.loads(read(pnr / "placed.json"))["setup_wns_ns"]
    except (ValueError, KeyError) as error:
        raise CaseError(f"{pnr / 'placed.json'}: no setup slack ({error})")
    spares = read(pnr / "spares_placed.txt")
    reach = {match[1]: (float(match[4]), match[6]) for match in WORST.findall(spares)}
    if set(reach) != {"reach", "control reach"}:
        raise CaseError(f"{pnr / 'spares_placed.txt'}: no worst reach and control reach")
    spares_ok = "check_spares: all checks passed" in spares
    regions = read(pnr / "reports" / "regions_grt.txt")
    lanes = re.search(r"^lanes\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+(\d+)\s+(\d+)\b", regions, re.M)
    if not lanes:
        raise CaseError(f"{pnr / 'reports' / 'regions_grt.txt'}: no lanes row")
    floorplan = read(pnr / "floorplan.log")
    row = re.search(r"accumulator row from ([0-9.]+) to ([0-9.]+) um", floorplan)
    seam = re.search(r"the pairs stand ([0-9.]+) um apart", floorplan)
    if not row or not seam:
        raise CaseError(f"{pnr / 'floorplan.log'}: no row or seam line")
    return {
        "row": f"{float(row.group(1)):.3f} to {float(row.group(2)):.3f}",
        "seam_um": float(seam.group(1)),
        "tracks": tracks, "edges": edges, "short": short,
        "after_tracks": after_tracks, "after_edges": after_edges,
        "hold_buffers": hold_buffers,
        "setup_ps": setup * 1e3,
        "reach_um": reach["reach"][0], "control_um": reach["control reach"][0],
        "control_register": reach["control reach"][1],
        "spares_ok": spares_ok,
        "lanes_edges": int(lanes.group(1)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", required=True, help="NAME=FOLDER of one case")
    parser.add_argument("--period", type=float, required=True, help="core clock period, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    setup_floor = -SETUP_SHARE * args.period * 1e3
    lines = [f"bars: first global route at most {MAX_TRACKS} tracks on {MAX_EDGES} edges, no edge short of tracks; "
             f"setup at placement at least {setup_floor:.1f} ps; reach under {REACH:g} um, control reach under "
             f"{CONTROL_REACH:g} um after detailed placement",
             f"{'case':8} {'seam um':>8} {'first route':>18} {'short':>5} {'repaired':>18} {'hold buf':>8} "
             f"{'setup ps':>8} {'reach':>6} {'control':>7} {'lanes':>5}  verdict"]
    failures = 0
    figures = {}
    for entry in args.case:
        name, _, folder = entry.partition("=")
        try:
            case = case_figures(folder)
        except CaseError as error:
            lines.append(f"{name:8} cannot be read: {error}")
            failures += 1
            continue
        figures[name] = case
        misses = []
        if case["short"]:
            misses.append("edges short of tracks")
        if case["tracks"] > MAX_TRACKS or case["edges"] > MAX_EDGES:
            misses.append("overflow")
        if case["setup_ps"] < setup_floor:
            misses.append("setup")
        if case["reach_um"] >= REACH:
            misses.append("reach")
        if case["control_um"] >= CONTROL_REACH:
            misses.append(f"control reach ({case['control_register']})")
        if not case["spares_ok"]:
            misses.append("spare check")
        failures += bool(misses)
        lines.append(f"{name:8} {case['seam_um']:8.3f} {case['tracks']:6} on {case['edges']:4} edges {case['short']:5} "
                     f"{case['after_tracks']:6} on {case['after_edges']:4} edges {case['hold_buffers']:8} "
                     f"{case['setup_ps']:8.1f} {case['reach_um']:6.1f} {case['control_um']:7.1f} "
                     f"{case['lanes_edges']:5}  {'meets the bars' if not misses else 'misses: ' + ', '.join(misses)}")
    if len(figures) > 1:
        spread = {key: (min(f[key] for f in figures.values()), max(f[key] for f in figures.values()))
                  for key in ("tracks", "edges", "after_tracks", "setup_ps", "reach_um", "control_um", "lanes_edges")}
        lines.append("spread: " + ", ".join(f"{key} {low:g} to {high:g}" for key, (low, high) in spread.items()))
    lines.append(f"stability: {failures} of {len(args.case)} cases miss a bar" if failures
                 else f"stability: all {len(args.case)} cases meet the bars")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
