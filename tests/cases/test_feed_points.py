#!/usr/bin/env python3
"""Cases for the feed point check of scripts/power_sources.py (python3 tests/cases/test_feed_points.py [--out DIR]
[--feed-points JSON --places TOML])."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from power_sources import block  # noqa: E402

# Synthetic grid: three points on VDD and two on VSS, 25 um apart
POINTS = {"VDD": [["M7", 5.52, 3.68], ["M7", 5.52, 53.68], ["M7", 55.52, 3.68]],
          "VSS": [["M7", 30.52, 28.68], ["M7", 80.52, 28.68]]}


def run(feed_points, places):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "power_sources.py"), str(feed_points),
                             "--places", str(places)], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def write_points(path, points):
    path.write_text(json.dumps(points))
    return path


def write_places(path, points, header="# Feed points of a synthetic release\n"):
    path.write_text(header + block(points))
    return path


def moved(points, net, index, dx=0.0, dy=0.0):
    copy = {name: [list(point) for point in entries] for name, entries in points.items()}
    copy[net][index][1] = round(copy[net][index][1] + dx, 3)
    copy[net][index][2] = round(copy[net][index][2] + dy, 3)
    return copy


def dropped(points, net, index):
    copy = {name: [list(point) for point in entries] for name, entries in points.items()}
    del copy[net][index]
    return copy


def cases(out, points, places, label):
    """The unspoilt points pass; a point moved by one M7 track, a point dropped, a VSS place given to VDD and a
    reference without its block each fail."""
    vdd, vss = points["VDD"], points["VSS"]

    def expect(name, spoilt, status, text):
        got, output = run(write_points(out / f"{label}_{name}.json", spoilt), places)
        assert got == status, f"{label} {name}: exit {got}, expected {status}\n{output}"
        assert text in output, f"{label} {name}: no {text!r} in\n{output}"
        return output

    def unspoilt():
        return expect("unspoilt", points, 0, f"PASS, the {len(vdd)} on VDD, {len(vss)} on VSS stand at the places")

    def moved_by_a_track():
        x, y = vdd[-1][1], vdd[-1][2]
        return expect("moved", moved(points, "VDD", -1, dx=0.064), 1, f"VDD has no feed point at M7 ({x:.3f}, {y:.3f})")

    def point_dropped():
        x, y = vss[0][1], vss[0][2]
        return expect("dropped", dropped(points, "VSS", 0), 1, f"VSS has no feed point at M7 ({x:.3f}, {y:.3f})")

    def wrong_net():
        spoilt = {"VDD": vdd + [vss[0]], "VSS": vss}
        x, y = vss[0][1], vss[0][2]
        return expect("wrong_net", spoilt, 1, f"VDD feed point at M7 ({x:.3f}, {y:.3f}) is not in")

    def no_block():
        bare = out / f"{label}_no_block.toml"
        bare.write_text(Path(places).read_text().replace("# end of power sources", "# end"))
        got, output = run(write_points(out / f"{label}_no_block.json", points), bare)
        assert got == 2 and "has no generated sources block" in output, f"{label} no block: exit {got}\n{output}"
        return output

    def unparsed_line():
        spoilt = out / f"{label}_unparsed.toml"
        spoilt.write_text(Path(places).read_text().replace('["M7", ', '["M7" ', 1))
        got, output = run(write_points(out / f"{label}_unparsed.json", points), spoilt)
        assert got == 2 and "cannot check: " in output, f"{label} unparsed: exit {got}\n{output}"
        return output

    tests = [unspoilt, moved_by_a_track, point_dropped, wrong_net, no_block, unparsed_line]
    for test in tests:
        test.__name__ = f"{label}_{test.__name__}"
    return tests


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "tests" / "feed_points"))
    parser.add_argument("--feed-points", help="feed_points.json of a grid stage, shown failing when spoilt")
    parser.add_argument("--places", help="configuration whose sources those feed points keep")
    args = parser.parse_args()
    if (args.feed_points is None) != (args.places is None):
        parser.error("--feed-points and --places go together")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    tests = cases(out, POINTS, write_places(out / "synthetic_places.toml", POINTS), "synthetic")
    if args.feed_points:
        with open(args.feed_points) as handle:
            tests += cases(out, json.load(handle), Path(args.places).resolve(), "layout")
    failures = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
