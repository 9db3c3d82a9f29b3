#!/usr/bin/env python3
"""Cases for scripts/compare_masks.py ($PYTHON_EXE tests/cases/test_compare_masks.py [--out DIR] [--gds RELEASE_GDS])."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
KLAYOUT_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout"
LYT = KLAYOUT_DIR / "asap7.lyt"
LYP = KLAYOUT_DIR / "asap7.lyp"
HELD = ["M5", "M6", "M7", "V4", "V5", "V6"]
DBU = 0.00025
OUT = None

# Synthetic block
# Boxes in um on (layer, datatype): M1 to M7 with V4 to V6 between them, an
# M5 pin with its label, and a V4 via cell of M4, V4 and M5 placed twice.
BOXES = {
    (19, 0): [(0.0, 0.0, 2.0, 0.072)],
    (20, 0): [(0.0, 1.0, 4.0, 1.072), (0.0, 2.0, 4.0, 2.072)],
    (40, 0): [(1.0, 0.0, 1.072, 6.0)],
    (50, 0): [(0.0, 3.0, 6.0, 3.072)],
    (50, 251): [(5.5, 3.0, 6.0, 3.072)],
    (55, 0): [(5.0, 3.0, 5.072, 3.072)],
    (60, 0): [(5.0, 0.0, 5.072, 6.0)],
    (65, 0): [(5.0, 5.0, 5.072, 5.072)],
    (70, 0): [(0.0, 5.0, 6.0, 5.072)],
}
VIA_BOXES = {(40, 0): (-0.036, -0.05, 0.036, 0.05), (45, 0): (-0.036, -0.036, 0.036, 0.036),
             (50, 0): (-0.05, -0.036, 0.05, 0.036)}
VIAS = [(1.036, 3.036), (3.036, 3.036)]
LABELS = {(50, 2): [("clk", 5.75, 3.036)]}


def box(coordinates):
    return db.DBox(*coordinates)


def write_gds(name, boxes=None, vias=None, labels=None, via_boxes=None, dbu=DBU, top="feu"):
    layout = db.Layout()
    layout.dbu = dbu
    cell = layout.create_cell(top)
    via = layout.create_cell("VIA45")
    for key, shapes in (BOXES if boxes is None else boxes).items():
        for shape in shapes:
            cell.shapes(layout.layer(*key)).insert(box(shape))
    for key, shape in (VIA_BOXES if via_boxes is None else via_boxes).items():
        via.shapes(layout.layer(*key)).insert(box(shape))
    for x, y in VIAS if vias is None else vias:
        cell.insert(db.DCellInstArray(via.cell_index(), db.DTrans(x, y)))
    for key, texts in (LABELS if labels is None else labels).items():
        for text, x, y in texts:
            cell.shapes(layout.layer(*key)).insert(db.DText(text, x, y))
    path = OUT / f"{name}.gds"
    layout.write(str(path))
    return path


def with_box(key, *shapes):
    boxes = {k: list(v) for k, v in BOXES.items()}
    boxes.setdefault(key, []).extend(shapes)
    return boxes


def compare(name, old, new, *options, timeout=120):
    report = OUT / f"{name}.json"
    report.unlink(missing_ok=True)
    command = [sys.executable, str(ROOT / "scripts" / "compare_masks.py"), "--old", str(old), "--new", str(new),
               "--lyt", str(LYT), "--lyp", str(LYP), "--json", str(report), *map(str, options)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    output = result.stdout + result.stderr
    summary = json.loads(report.read_text()) if report.is_file() else None
    return result.returncode, output, summary


def row(summary, name):
    rows = [r for r in summary["layers"] if r["name"] == name]
    assert len(rows) == 1, f"{len(rows)} rows named {name}: {summary['layers']}"
    return rows[0]


def close(value, expected):
    return abs(value - expected) < 1e-9


# Synthetic cases

def test_unchanged():
    old = write_gds("base")
    status, output, summary = compare("unchanged", old, write_gds("base_again"), "--held", *HELD)
    assert status == 0 and summary["mask_count"] == 0 and not summary["failures"], output
    assert "layers changed: none (0 masks)" in output and "PASS: no held layer changed" in output, output
    assert all(r["status"] == "same" for r in summary["layers"]), output
    assert row(summary, "V4")["old_shapes"] == 2 and row(summary, "M5.LABEL")["old_texts"] == 1, output


def test_m2_shape_added():
    new = write_gds("m2_added", boxes=with_box((20, 0), (0.0, 4.0, 0.5, 4.1)))
    status, output, summary = compare("m2_added", write_gds("base"), new, "--held", *HELD)
    m2 = row(summary, "M2")
    assert status == 0 and summary["changed_masks"] == ["M2"] and summary["mask_count"] == 1, output
    assert (m2["only_old"], m2["only_new"], m2["old_shapes"], m2["new_shapes"]) == (0, 1, 2, 3), m2
    assert close(m2["xor_area_um2"], 0.05) and "PASS: no held layer changed" in output, output
    assert "M2 differs at (0.0, 4.0) (0.5, 4.1)" in output, output

    status, output, summary = compare("m2_added_held", write_gds("base"), new, "--held", "M2")
    assert status == 1 and summary["failures"] == [
        "M2 changed on M2 (20/0): 0 shapes only in the old file, 1 only in the new, XOR 0.050000 um2, "
        "0 labels differ"], output


def test_v4_via_moved():
    new = write_gds("v4_moved", vias=[VIAS[0], (3.336, 3.036)])
    status, output, summary = compare("v4_moved", write_gds("base"), new, "--held", *HELD)
    v4 = row(summary, "V4")
    assert status == 1 and (v4["only_old"], v4["only_new"]) == (1, 1), output
    assert close(v4["xor_area_um2"], 2 * 0.072 * 0.072), v4

    # The M4 landing moves too and no M4 wire covers it. The M5 landing
    # moves along the M5 wire, so M5 keeps its geometry with other polygons.
    assert summary["changed_masks"] == ["M4", "V4"] and summary["reshaped_masks"] == ["M5"], output
    m5 = row(summary, "M5")
    assert (m5["status"], m5["xor_area_um2"], m5["only_old"], m5["only_new"]) == ("reshaped", 0, 1, 1), m5
    assert [failure.split()[:2] for failure in summary["failures"]] == [["M5", "reshaped"], ["V4", "changed"]], output
    assert "FAIL: V4 changed on V4 (45/0): 1 shapes only in the old file, 1 only in the new" in output, output


def test_held_layer_missing():
    status, output, summary = compare("held_missing", write_gds("base"), write_gds("base_again"),
                                      "--held", *HELD, "M8", "M55")
    assert status == 1 and summary["failures"] == ["M8 is in neither file", "M55 is in neither file nor in the layer map"], \
        output
    assert "FAIL: M8 is in neither file" in output, output


def test_layer_only_in_one_file():
    boxes = {key: shapes for key, shapes in BOXES.items() if key != (65, 0)}
    status, output, summary = compare("v6_dropped", write_gds("base"), write_gds("no_v6", boxes=boxes), "--held", *HELD)
    v6 = row(summary, "V6")
    assert status == 1 and (v6["old_shapes"], v6["new_shapes"], v6["only_old"]) == (1, 0, 1), output
    assert summary["failures"][0].startswith("V6 changed on V6 (65/0)"), output


# Every polygon is counted once, however many tiles it crosses.
def test_long_shape_across_tiles():
    new = write_gds("m3_long", boxes=with_box((30, 0), (0.1, 0.5, 5.9, 0.572)))
    status, output, summary = compare("m3_long", write_gds("base"), new, "--tile", "0.5", "--threads", "3")
    m3 = row(summary, "M3")
    assert status == 0 and (m3["old_shapes"], m3["new_shapes"], m3["only_new"]) == (0, 1, 1), output
    assert close(m3["xor_area_um2"], 5.8 * 0.072) and summary["changed_masks"] == ["M3"], output


# A shape on top of another is a new shape, and only its uncovered part
# adds to the XOR area.
def test_overlapping_shape():
    new = write_gds("m2_overlap", boxes=with_box((20, 0), (3.0, 1.0, 5.0, 1.072)))
    status, output, summary = compare("m2_overlap", write_gds("base"), new)
    m2 = row(summary, "M2")
    assert status == 0 and (m2["only_old"], m2["only_new"]) == (0, 1), output
    assert close(m2["xor_area_um2"], 1.0 * 0.072), m2


# The via cell is flattened under the top: a larger V4 cut counts in both
# places where the cell is placed.
def test_via_cell_changed():
    via_boxes = dict(VIA_BOXES)
    via_boxes[(45, 0)] = (-0.036, -0.036, 0.036, 0.046)
    status, output, summary = compare("via_cell", write_gds("base"), write_gds("via_cell", via_boxes=via_boxes),
                                      "--held", "V4")
    v4 = row(summary, "V4")
    assert status == 1 and (v4["only_old"], v4["only_new"]) == (2, 2), output
    assert close(v4["xor_area_um2"], 2 * 0.072 * 0.01), v4


def test_pin_moved():
    boxes = {key: list(shapes) for key, shapes in BOXES.items()}
    boxes[(50, 251)] = [(5.4, 3.0, 5.9, 3.072)]
    labels = {(50, 2): [("clk", 5.65, 3.036)]}
    new = write_gds("pin_moved", boxes=boxes, labels=labels)
    status, output, summary = compare("pin_moved", write_gds("base"), new, "--held", "M5")
    pin, label = row(summary, "M5.PIN"), row(summary, "M5.LABEL")
    assert status == 1 and (pin["only_old"], pin["only_new"]) == (1, 1) and close(pin["xor_area_um2"], 0.2 * 0.072), \
        output
    assert (label["texts_only_old"], label["texts_only_new"], label["status"]) == (1, 1, "reshaped"), label
    assert summary["changed_masks"] == ["M5"] and len(summary["failures"]) == 2, output

    # The drawing purpose alone is unchanged.
    status, output, summary = compare("pin_moved_drawing", write_gds("base"), new, "--held", "50/0", "M5.PIN")
    assert status == 1 and [f.split()[0] for f in summary["failures"]] == ["M5.PIN"], output


def test_unreadable_inputs():
    broken = OUT / "broken.gds"
    broken.write_bytes(b"not a stream file\n")
    for name, old, new, options, message in (
            ("broken", write_gds("base"), broken, [], "cannot read"),
            ("absent", write_gds("base"), OUT / "absent.gds", [], "no GDS at"),
            ("wrong_top", write_gds("base"), write_gds("other_top", top="core"), ["--top", "feu"], "has no cell feu"),
            ("dbu", write_gds("base"), write_gds("fine_dbu", dbu=0.0005), [], "has dbu")):
        status, output, summary = compare(name, old, new, *options)
        assert status == 2 and summary is None and message in output, f"{name}: exit {status}\n{output}"


# Release layout
# The 1.1 GDS, streamed out again unchanged, must pass with nothing changed.
# With one M5 box added in the top cell it must fail on M5 and nothing else.
def test_release(release):
    layout = db.Layout()
    layout.read(str(release))
    copy = OUT / "release_copy.gds"
    layout.write(str(copy))
    status, output, summary = compare("release_copy", release, copy, "--held", *HELD, timeout=900)
    assert status == 0 and summary["mask_count"] == 0, output

    top = layout.top_cell()
    frame = top.dbbox()
    x, y = frame.center().x, frame.center().y
    top.shapes(layout.layer(50, 0)).insert(db.DBox(x, y, x + 1.0, y + 0.072))
    spoilt = OUT / "release_m5_added.gds"
    layout.write(str(spoilt))
    copy.unlink()
    status, spoilt_output, summary = compare("release_m5_added", release, spoilt, "--held", *HELD, timeout=900)
    spoilt.unlink()
    m5 = row(summary, "M5")
    assert status == 1 and summary["changed_masks"] == ["M5"] and m5["only_new"] == 1 and m5["only_old"] == 0, \
        spoilt_output
    assert [f.split()[0] for f in summary["failures"]] == ["M5"] and 0 < m5["xor_area_um2"] <= 0.072 + 1e-9, \
        spoilt_output
    timing = [line for line in (output + spoilt_output).splitlines() if line.startswith("compared ")]
    return "\n".join([line for line in spoilt_output.splitlines() if line.startswith(("FAIL", "layers changed"))]
                     + timing)


def main():
    global OUT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "tests" / "compare_masks"))
    parser.add_argument("--gds", help="GDS of a release, to be shown failing with one M5 shape added")
    args = parser.parse_args()
    OUT = Path(args.out).resolve()
    OUT.mkdir(parents=True, exist_ok=True)
    if not LYT.is_file() or not LYP.is_file():
        print(f"FAIL: no KLayout technology files in {KLAYOUT_DIR}")
        return 1

    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_") and name != "test_release"]
    if args.gds:
        if not Path(args.gds).is_file():
            print(f"FAIL: no GDS at {args.gds}")
            return 1
        tests.append(lambda: test_release(Path(args.gds)))
    failures = 0
    for test in tests:
        name = "release" if test.__name__ == "<lambda>" else test.__name__
        try:
            output = test()
            print(f"PASS {name}")
            if output:
                print(output)
        except (AssertionError, KeyError, TypeError, json.JSONDecodeError) as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
