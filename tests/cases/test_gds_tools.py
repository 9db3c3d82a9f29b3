#!/usr/bin/env python3
"""Cases for scripts/gds_merge.py and scripts/check_gds_layers.py ($PYTHON_EXE tests/cases/test_gds_tools.py [OUT])."""

import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
OUT = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "tests" / "gds_tools").resolve()
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LYT = PLATFORM / "KLayout" / "asap7.lyt"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
RAM_LEF = PLATFORM / "lef" / "fakeram7_64x256.lef"
CELL_GDS = [PLATFORM / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]


def run(script, *args):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, args)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


# Layer check

def small_gds(path, extra_layers=()):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("feu")
    for layer in [(19, 0), (70, 0), (88, 0)] + list(extra_layers):
        top.shapes(layout.layer(*layer)).insert(db.Box(0, 0, 400, 100))
    layout.write(str(path))
    return path


def test_layers_pass():
    status, output = run("check_gds_layers.py", "--lyt", LYT, small_gds(OUT / "clean.gds"))
    assert status == 0, output
    assert "70/0" in output and "PASS" in output, output


def test_layers_one_m8_shape():
    layout = db.Layout()
    layout.read(str(small_gds(OUT / "clean.gds")))
    layout.top_cell().shapes(layout.layer(80, 0)).insert(db.Box(0, 200, 400, 300))
    gds = OUT / "m8.gds"
    layout.write(str(gds))
    status, output = run("check_gds_layers.py", "--lyt", LYT, gds)
    assert status == 1, output
    assert "FAIL: 1 shapes on banned layers: M8 80/0 (1)" in output, output


def test_layers_v7_pin():
    gds = small_gds(OUT / "v7.gds", extra_layers=[(75, 251), (95, 0)])
    status, output = run("check_gds_layers.py", "--lyt", LYT, gds)
    assert status == 1, output
    assert "FAIL: 2 shapes" in output and "75/251" in output and "95/0" in output, output


def test_layers_no_file():
    status, output = run("check_gds_layers.py", "--lyt", LYT, OUT / "absent.gds")
    assert status == 2 and "no GDS" in output, output


def test_layers_bad_gds():
    broken = OUT / "broken.gds"
    broken.write_bytes(b"not a stream file\n")
    status, output = run("check_gds_layers.py", "--lyt", LYT, broken)
    assert status == 2 and "cannot read" in output, output


def test_layers_no_map():
    lyt = OUT / "no_map.lyt"
    lyt.write_text(LYT.read_text().replace("<lefdef>", "<lefdef-off>").replace("</lefdef>", "</lefdef-off>"))
    status, output = run("check_gds_layers.py", "--lyt", lyt, small_gds(OUT / "clean.gds"))
    assert status == 2 and "no reader-options/lefdef/layer-map" in output, output


def test_layers_map_without_m8():
    lyt = OUT / "no_m8.lyt"
    lyt.write_text(LYT.read_text().replace("'M8 : 80/0';", ""))
    status, output = run("check_gds_layers.py", "--lyt", lyt, small_gds(OUT / "clean.gds"))
    assert status == 2 and "maps no M8" in output, output


# Merge of a small routed DEF
# Two cells, one memory, a power stripe with a via array and one net whose
# wiring holds a DEF via and two LEF vias.
DEF_TEXT = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
VIAS 1 ;
    - VIA23_TEST + RECT M2 ( -30 -9 ) ( 30 9 ) + RECT M3 ( -9 -30 ) ( 9 30 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_ram fakeram7_64x256 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE STRIPE ( 1000 5000 ) ( 9000 5000 )
      NEW M2 0 + SHAPE STRIPE ( 3000 5000 ) VIA23_TEST DO 2 BY 3 STEP 100 100 ;
END SPECIALNETS
NETS 1 ;
    - n1 ( u_inv Y ) ( u_buf A )
      + ROUTED M2 ( 1200 1300 ) ( 2300 * ) VIA23_TEST
      NEW M1 ( 1200 1200 ) VIA12
      NEW M3 ( 2300 1300 ) MASK 1 VIA34 ;
END NETS
END DESIGN
"""


def merge(def_text, name, *extra, empty=True):
    def_path = OUT / f"{name}.def"
    def_path.write_text(def_text)
    args = ["--def", def_path, "--lyt", LYT, "--tech-lef", TECH_LEF, "--top", "feu",
            "--out", OUT / f"{name}.gds"]
    for lef in CELL_LEFS + [RAM_LEF]:
        args += ["--lef", lef]
    for gds in CELL_GDS:
        args += ["--gds", gds]
    if empty:
        args += ["--empty", "fakeram7_64x256"]
    return run("gds_merge.py", *args, *extra)


def test_merge_small_def():
    status, output = merge(DEF_TEXT, "small")
    assert status == 0, output
    assert "3 cells placed (3 masters)" in output, output
    assert "9 vias placed (3 via cells)" in output, output
    assert "fakeram7_64x256: 1 instances, no GDS in the kit, kept as an empty abstract cell" in output, output

    layout = db.Layout()
    layout.read(str(OUT / "small.gds"))
    assert [cell.name for cell in layout.top_cells()] == ["feu"]
    top = layout.top_cell()
    assert sum(instance.size() for instance in top.each_inst()) == 3 + 9
    inverter = layout.cell("INVx1_ASAP7_75t_R")
    assert inverter is not None and not inverter.is_empty()
    assert layout.cell("fakeram7_64x256").is_empty()

    status, output = run("check_gds_layers.py", "--lyt", LYT, OUT / "small.gds")
    assert status == 0, output


def test_merge_memory_not_allowed_empty():
    status, output = merge(DEF_TEXT, "no_empty", empty=False)
    assert status == 1 and "no layout for 1 placed cells: fakeram7_64x256 (1)" in output, output


def test_merge_cell_without_gds():
    lef = OUT / "extra_cell.lef"
    lef.write_text(RAM_LEF.read_text().replace("fakeram7_64x256", "fakeram7_extra"))
    text = DEF_TEXT.replace("COMPONENTS 3 ;", "COMPONENTS 4 ;\n    - u_extra fakeram7_extra + FIXED ( 40000 10000 ) N ;")
    status, output = merge(text, "extra_cell", "--lef", lef)
    assert status == 1 and "no layout for 1 placed cells: fakeram7_extra (1)" in output, output


def test_merge_undefined_via():
    text = DEF_TEXT.replace("( 2300 * ) VIA23_TEST", "( 2300 * ) VIA23_GONE")
    status, output = merge(text, "undefined_via")
    assert status == 1 and "defined in neither the DEF nor the technology LEF: VIA23_GONE" in output, output


def test_merge_dropped_via():
    # The reader takes no via array in regular wiring and drops it with warnings
    text = DEF_TEXT.replace("MASK 1 VIA34 ;", "MASK 1 VIA34 DO 2 BY 3 STEP 100 100 ;")
    status, output = merge(text, "dropped_via")
    assert status == 1 and "vias placed against the DEF's wiring: VIA34 1 of 6" in output, output


def test_merge_missing_input():
    status, output = merge(DEF_TEXT, "missing_gds", "--gds", OUT / "absent.gds")
    assert status == 1 and "missing cell GDS" in output, output


def test_merge_wrong_top():
    status, output = merge(DEF_TEXT.replace("DESIGN feu ;", "DESIGN other ;"), "wrong_top")
    assert status == 1 and "holds design other" in output, output


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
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
