#!/usr/bin/env python3
"""Spoilt copies of a placed DEF that scripts/check_floorplan.py must fail on its macro and macro spacing
rules (python3 tests/cases/test_floorplan_check.py --out DIR --def DEF --chains JSON --settings TCL --tech TCL
--lef LEF...)."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import read_lef, read_settings  # noqa: E402

MACRO_LINE = r"^(\s*- (\S+) ({master}) \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )(\S+)( ;)$"


def run(args, def_path):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(def_path),
               "--chains", args.chains, "--settings", args.settings, "--tech", args.tech, "--lef", *args.lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def turned(text, master, orientation):
    """The text with the first macro of master turned to orientation, and that macro's name."""
    match = re.search(MACRO_LINE.format(master=re.escape(master)), text, re.M)
    assert match, f"no placed {master} in the DEF"
    line = match.group(1) + orientation + match.group(5)
    return text[:match.start()] + line + text[match.end():], match.group(2)


PLACED = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.M)

# Gaps between the obstructions of two macros side by side, in um, and
# whether the spacing rule must pass
SEAM_CASES = ((0.014, False), (0.05, False), (0.0, True), (0.446, True))


def closest_pair(text, masters):
    """The two macros of a row that stand closest side by side, west first, and the DEF's scale."""
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    macros = []
    for match in PLACED.finditer(text):
        master = masters.get(match.group(3))
        if master and master["class"].startswith("BLOCK"):
            width, height = master["size"]
            macros.append((match.group(2), int(match.group(4)) / scale, int(match.group(5)) / scale, width, height))
    pairs = [(second[1] - first[1] - first[3], first, second) for first in macros for second in macros
             if first[2] == second[2] and second[1] > first[1]]
    assert pairs, "no two macros side by side in the DEF"
    return min(pairs), scale


def moved(text, name, x, scale):
    """The text with macro name moved to x um, same y."""
    pattern = re.compile(r"^(\s*- %s \S+ \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+)( -?\d+ \) \S+ ;)$" % re.escape(name), re.M)
    match = pattern.search(text)
    assert match, f"no placed {name} in the DEF"
    line = match.group(1) + str(round(x * scale)) + match.group(3)
    return text[:match.start()] + line + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF that passes the macro rule")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.def_file).read_text()
    settings = read_settings(args.settings, "layout")
    masters = sorted(set(re.findall(r"^\s*- \S+ (fakeram\S+) \+", text, re.M)))

    # A master without orientations of its own may not be mirrored about x,
    # and no macro may stand turned by 90 degrees.
    cases = []
    for master in masters:
        allowed = settings.get("macro_orientations_" + master, settings["macro_orientations"])
        if "MX" not in allowed:
            cases.append((master, "FS", "is FS"))
        cases.append((master, "E", "is E"))

    failures = 0
    status, output = run(args, args.def_file)
    macro_line = [line for line in output.splitlines() if " macros in " in line]
    if not macro_line or not macro_line[0].startswith("ok"):
        failures += 1
        print(f"FAIL unspoilt: the macro rule does not pass on {args.def_file}\n{output}")
    else:
        print(f"PASS unspoilt: {macro_line[0]}")
    for master, orientation, expected in cases:
        spoilt, name = turned(text, master, orientation)
        path = out / f"turned_{master}_{orientation}.def"
        path.write_text(spoilt)
        status, output = run(args, path)
        found = [line for line in output.splitlines() if line.startswith("FAIL") and f"{name} {expected}" in line]
        if status == 1 and found:
            print(f"PASS {name} turned {orientation}: {expected}")
        else:
            failures += 1
            print(f"FAIL {name} turned {orientation}: exit {status}, no '{name} {expected}' in\n{output}")
        path.unlink()

    # The east macro of the closest pair moved to each seam gap
    (gap, first, second), scale = closest_pair(text, read_lef(args.lef))
    print(f"      closest pair {first[0]} and {second[0]}, {gap:.3f} um apart")
    for seam, passes in SEAM_CASES:
        path = out / f"seam_{seam:.3f}.def"
        path.write_text(moved(text, second[0], first[1] + first[3] + seam, scale))
        status, output = run(args, path)
        line = [row for row in output.splitlines() if " macro spacing: " in row]
        if not line:
            ok = False
        elif passes:
            ok = line[0].startswith("ok")
        else:
            ok = status == 1 and line[0].startswith("FAIL") and f"{seam:.3f} um apart" in line[0]
        if ok:
            print(f"PASS seam {seam:.3f} um {'passes' if passes else 'fails'}: {line[0]}")
        else:
            failures += 1
            print(f"FAIL seam {seam:.3f} um should {'pass' if passes else 'fail'}: exit {status}, "
                  f"{line[0] if line else 'no macro spacing line'}")
        path.unlink()
    cases += list(SEAM_CASES)
    print(f"{len(cases) + 1 - failures} of {len(cases) + 1} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
