#!/usr/bin/env python3
"""Spoilt copies of the hand-off views, each of which a view check must fail (python3 tests/cases/test_view_checks.py VIEWS [OUT])."""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
VIEWS = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "views").resolve()
OUT = Path(sys.argv[2] if len(sys.argv) > 2 else ROOT / "build" / "tests" / "view_checks").resolve()
DEF = ROOT / "build" / "pnr" / "final.def"
FEED_POINTS = ROOT / "build" / "pnr" / "feed_points.json"
SIGNOFF = ROOT / "build" / "signoff" / "feu"
LAYERS = "M1 M2 M3 M4 M5 M6 M7"
MODEL_SDC = VIEWS / "check" / "feu_func_model.sdc"


def run(*args):
    result = subprocess.run([sys.executable, *map(str, args)], capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def check(kind, *args):
    return run(ROOT / "scripts" / "check_views.py", kind, *args)


def lef(path):
    return check("lef", path, "--def", DEF, "--settings", ROOT / "flow" / "layout_settings.tcl", "--layers", LAYERS)


def arcs(model, ports):
    return check("arcs", model, "--ports", ports, "--sdc", MODEL_SDC)


def spoilt(source, name, change):
    target = OUT / name
    text = Path(source).read_text()
    changed = change(text)
    assert changed != text, f"{name}: the change did not apply"
    target.write_text(changed)
    return target


# Abstract

def test_lef_passes():
    status, output = lef(VIEWS / "lef" / "feu.lef")
    assert status == 0 and "PASS" in output, output


def test_lef_blockage_over_notch():
    copy = spoilt(VIEWS / "lef" / "feu.lef", "notch.lef",
                  lambda text: text.replace("    LAYER M3 ;\n", "    LAYER M3 ;\n     RECT  250 150 260 160 ;\n", 1))
    status, output = lef(copy)
    assert status == 1 and "over the notch" in output, output


def test_lef_pin_off_its_layers():
    def move(text):
        start = text.index("  PIN clk\n")
        at = text.index("LAYER M4 ;", start)
        return text[:at] + "LAYER M2 ;" + text[at + len("LAYER M4 ;"):]
    copy = spoilt(VIEWS / "lef" / "feu.lef", "layer.lef", move)
    status, output = lef(copy)
    assert status == 1 and "pin clk on M2" in output, output


def test_lef_missing_file():
    status, output = lef(OUT / "absent.lef")
    assert status == 1 and "FAIL" in output, output


# Constraints

def test_sdc_passes():
    status, output = check("sdc", VIEWS / "sdc" / "feu_func.sdc", VIEWS / "sdc" / "feu_shift.sdc")
    assert status == 0 and "PASS" in output, output


def test_sdc_source_left():
    copy = spoilt(VIEWS / "sdc" / "feu_func.sdc", "source.sdc", lambda text: text + "source /opt/signoff/sdc.tcl\n")
    status, output = check("sdc", copy)
    assert status == 1 and "source is no plain constraint" in output, output


def test_sdc_variable_left():
    copy = spoilt(VIEWS / "sdc" / "feu_func.sdc", "variable.sdc",
                  lambda text: text + "set_input_delay 100 {*}$core_clock [get_ports {rst_n}]\n")
    status, output = check("sdc", copy)
    assert status == 1 and "substitution left in" in output, output


# Timing models

def test_arcs_pass():
    status, output = arcs(VIEWS / "lib" / "feu_ss.lib", VIEWS / "check" / "ports_ss.rpt")
    assert status == 0 and "PASS" in output, output


def test_arcs_model_of_another_corner():
    status, output = arcs(VIEWS / "lib" / "feu_ff.lib", VIEWS / "check" / "ports_ss.rpt")
    assert status == 1 and "model" in output and "netlist" in output, output


def test_arcs_missing_arc():
    copy = spoilt(VIEWS / "lib" / "feu_ss.lib", "missing_arc.lib",
                  lambda text: text.replace("timing_type : setup_rising;", "timing_type : setup_falling;", 1))
    status, output = arcs(copy, VIEWS / "check" / "ports_ss.rpt")
    assert status == 1 and "the model lacks setup_rising" in output, output


def test_arcs_unparsed_line():
    copy = spoilt(VIEWS / "check" / "ports_ss.rpt", "unparsed.rpt",
                  lambda text: text.replace("data arrival time\n", "data arrival time\nWarning: a stray note\n", 1))
    status, output = arcs(VIEWS / "lib" / "feu_ss.lib", copy)
    assert status == 1 and "unparsed line" in output, output


def test_arcs_missing_report():
    status, output = arcs(VIEWS / "lib" / "feu_ss.lib", OUT / "absent.rpt")
    assert status == 1 and "FAIL" in output, output


# Generated tables

def test_tables_changed():
    copy = spoilt(ROOT / "doc" / "integration_tables.rst", "tables.rst",
                  lambda text: text.replace("5.520", "5.530", 1))
    status, output = run(ROOT / "scripts" / "integration_tables.py", "--def", DEF, "--feed-points", FEED_POINTS,
                         "--signoff", SIGNOFF, "--check", copy)
    assert status == 1 and "differs" in output, output


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for name, test in [(name, value) for name, value in globals().items() if name.startswith("test_")]:
        try:
            test()
            print(f"{name}: PASS")
            passed += 1
        except AssertionError as error:
            print(f"{name}: FAIL\n{str(error)[-1500:]}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
