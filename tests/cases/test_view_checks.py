#!/usr/bin/env python3
"""Spoilt copies of the hand-off views, each of which a view check must fail (python3 tests/cases/test_view_checks.py VIEWS [OUT] [--def FINAL_DEF ...])."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Release 1.1's set by default
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("views", nargs="?", default=ROOT / "build" / "views")
parser.add_argument("out", nargs="?", default=ROOT / "build" / "tests" / "view_checks")
parser.add_argument("--def", dest="def_path", default=ROOT / "build" / "pnr" / "final.def",
                    help="routed DEF the views were written from")
parser.add_argument("--feed-points", default=ROOT / "build" / "pnr" / "feed_points.json")
parser.add_argument("--signoff", default=ROOT / "build" / "signoff" / "feu", help="sign-off report folder")
parser.add_argument("--config", default=ROOT / "signoff" / "feu_900.toml", help="sign-off configuration of that run")
parser.add_argument("--tables", default=ROOT / "doc" / "integration_tables.rst", help="committed integration tables")
parser.add_argument("--settings", default=ROOT / "flow" / "layout_settings.tcl", help="layout settings of the part")
ARGS = parser.parse_args()

VIEWS = Path(ARGS.views).resolve()
OUT = Path(ARGS.out).resolve()
DEF = Path(ARGS.def_path)
FEED_POINTS = Path(ARGS.feed_points)
SIGNOFF = Path(ARGS.signoff)
CONFIG = Path(ARGS.config)
TABLES = Path(ARGS.tables)
SETTINGS = Path(ARGS.settings)
LAYERS = "M1 M2 M3 M4 M5 M6 M7"
MODEL_SDC = {mode: VIEWS / "check" / f"feu_{mode}_model.sdc" for mode in ("func", "shift")}
SCAN_ARCS = ["--setup-hold", "scan_in*", "--clock-to-output", "scan_out*"]


def run(*args):
    result = subprocess.run([sys.executable, *map(str, args)], capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def check(kind, *args):
    return run(ROOT / "scripts" / "check_views.py", kind, *args)


def lef(path):
    return check("lef", path, "--def", DEF, "--settings", SETTINGS, "--layers", LAYERS)


def arcs(model, ports, mode="func"):
    extra = SCAN_ARCS if mode == "shift" else []
    return check("arcs", model, "--ports", ports, "--sdc", MODEL_SDC[mode], *extra)


def model(mode, corner):
    return VIEWS / "lib" / (f"feu_{corner}.lib" if mode == "func" else f"feu_{mode}_{corner}.lib")


def ports(mode, corner):
    return VIEWS / "check" / f"ports_{mode}_{corner}.rpt"


def failed(status, output, message):
    """A negative case passes when the check fails for the stated reason."""
    assert status == 1 and message in output, output
    return next(line for line in output.splitlines() if message in line)


def spoilt(source, name, change):
    target = OUT / name
    text = Path(source).read_text()
    changed = change(text)
    assert changed != text, f"{name}: the change did not apply"
    target.write_text(changed)
    return target


def without_reports(prefix):
    """A port report change that drops every path whose label starts with prefix."""
    def change(text):
        kept = []
        dropping = False
        for line in text.splitlines(keepends=True):
            if line.startswith("views: "):
                dropping = line.startswith(f"views: {prefix}")
            if not dropping:
                kept.append(line)
        return "".join(kept)
    return change


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise AssertionError("unbalanced braces")


def without_timing(prefix):
    """A Liberty change that drops the timing groups of every pin whose name starts with prefix."""
    def change(text):
        parts = []
        position = 0
        for match in re.finditer(r'pin\("' + re.escape(prefix), text):
            end = group_end(text, match.start())
            body = text[match.start():end]
            while "timing() {" in body:
                at = body.index("timing() {")
                body = body[:at] + body[group_end(body, at):]
            parts += [text[position:match.start()], body]
            position = end
        return "".join(parts) + text[position:]
    return change


# Abstract

def test_lef_passes():
    status, output = lef(VIEWS / "lef" / "feu.lef")
    assert status == 0 and "PASS" in output, output


def test_lef_blockage_over_notch():
    copy = spoilt(VIEWS / "lef" / "feu.lef", "notch.lef",
                  lambda text: text.replace("    LAYER M3 ;\n", "    LAYER M3 ;\n     RECT  250 150 260 160 ;\n", 1))
    return failed(*lef(copy), "over the notch")


def test_lef_pin_off_its_layers():
    def move(text):
        start = text.index("  PIN clk\n")
        at = text.index("LAYER M4 ;", start)
        return text[:at] + "LAYER M2 ;" + text[at + len("LAYER M4 ;"):]
    copy = spoilt(VIEWS / "lef" / "feu.lef", "layer.lef", move)
    return failed(*lef(copy), "pin clk on M2")


def test_lef_missing_file():
    return failed(*lef(OUT / "absent.lef"), "FAIL")


# Constraints

def test_sdc_passes():
    status, output = check("sdc", VIEWS / "sdc" / "feu_func.sdc", VIEWS / "sdc" / "feu_shift.sdc",
                           *MODEL_SDC.values())
    assert status == 0 and "PASS" in output, output


def test_sdc_source_left():
    copy = spoilt(VIEWS / "sdc" / "feu_func.sdc", "source.sdc", lambda text: text + "source /opt/signoff/sdc.tcl\n")
    return failed(*check("sdc", copy), "source is no plain constraint")


def test_sdc_variable_left():
    copy = spoilt(VIEWS / "sdc" / "feu_func.sdc", "variable.sdc",
                  lambda text: text + "set_input_delay 100 {*}$core_clock [get_ports {rst_n}]\n")
    return failed(*check("sdc", copy), "substitution left in")


def test_sdc_slow_library():
    copy = spoilt(VIEWS / "sdc" / "feu_shift.sdc", "slow_library.sdc",
                  lambda text: text.replace("set_driving_cell -lib_cell",
                                            "set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_220122 -lib_cell",
                                            1))
    return failed(*check("sdc", copy), "names the library asap7sc7p5t_INVBUF_RVT_SS_nldm_220122")


def test_sdc_library_option():
    copy = spoilt(VIEWS / "sdc" / "feu_func.sdc", "library_option.sdc",
                  lambda text: text.replace("set_driving_cell -lib_cell",
                                            "set_driving_cell -library fakeram7_64x256 -lib_cell", 1))
    return failed(*check("sdc", copy), "names the library fakeram7_64x256")


def test_sdc_fast_library_in_cell_name():
    copy = spoilt(VIEWS / "sdc" / "feu_func.sdc", "fast_library.sdc",
                  lambda text: text.replace("-lib_cell BUFx4_ASAP7_75t_R",
                                            "-lib_cell asap7sc7p5t_INVBUF_RVT_FF_nldm_220122/BUFx4_ASAP7_75t_R", 1))
    return failed(*check("sdc", copy), "names the library asap7sc7p5t_INVBUF_RVT_FF_nldm_220122")


def test_sdc_library_in_query():
    copy = spoilt(VIEWS / "sdc" / "feu_func.sdc", "library_query.sdc",
                  lambda text: text.replace("{*/fakeram7_64x256}", "{fakeram7_64x256/fakeram7_64x256}", 1))
    return failed(*check("sdc", copy), "names the library fakeram7_64x256")


# Timing models

def test_arcs_pass():
    for mode in ("func", "shift"):
        status, output = arcs(model(mode, "ss"), ports(mode, "ss"), mode)
        assert status == 0 and "PASS" in output, output


def test_arcs_model_of_another_corner():
    return failed(*arcs(model("func", "ff"), ports("func", "ss")), "model")


def test_arcs_shift_model_of_another_corner():
    return failed(*arcs(model("shift", "ff"), ports("shift", "ss"), "shift"), "model")


def test_arcs_func_model_as_shift():
    return failed(*arcs(model("func", "ss"), ports("shift", "ss"), "shift"), "the model lacks")


def test_arcs_missing_arc():
    copy = spoilt(model("func", "ss"), "missing_arc.lib",
                  lambda text: text.replace("timing_type : setup_rising;", "timing_type : setup_falling;", 1))
    return failed(*arcs(copy, ports("func", "ss")), "the model lacks setup_rising")


def test_arcs_no_scan_in_arcs():
    # Both sides lose the arcs, so only the required scan arcs can catch it
    lib = spoilt(model("shift", "ss"), "no_scan_in.lib", without_timing("scan_in["))
    report = spoilt(ports("shift", "ss"), "no_scan_in.rpt", without_reports("input scan_in["))
    return failed(*arcs(lib, report, "shift"), "the model has no setup arc (rise, late) on scan_in[0]")


def test_arcs_no_scan_in_paths():
    report = spoilt(ports("shift", "ss"), "no_scan_in_paths.rpt", without_reports("input scan_in["))
    return failed(*arcs(model("shift", "ss"), report, "shift"), "the netlist has no setup arc (rise, late) on scan_in[0]")


def test_arcs_no_scan_out_arcs():
    lib = spoilt(model("shift", "ss"), "no_scan_out.lib", without_timing("scan_out["))
    report = spoilt(ports("shift", "ss"), "no_scan_out.rpt", without_reports("output scan_out["))
    return failed(*arcs(lib, report, "shift"), "the model has no clock to output arc (rise, late) on scan_out[0]")


def test_arcs_scan_ports_unconstrained():
    sdc = spoilt(MODEL_SDC["shift"], "no_scan_in_delay.sdc",
                 lambda text: "".join(line for line in text.splitlines(keepends=True)
                                      if not (line.startswith("set_input_delay") and "{scan_in[" in line)))
    status, output = check("arcs", model("shift", "ss"), "--ports", ports("shift", "ss"), "--sdc", sdc, *SCAN_ARCS)
    return failed(status, output, "no constrained port matches scan_in*")


def test_arcs_unparsed_line():
    copy = spoilt(ports("func", "ss"), "unparsed.rpt",
                  lambda text: text.replace("data arrival time\n", "data arrival time\nWarning: a stray note\n", 1))
    return failed(*arcs(model("func", "ss"), copy), "unparsed line")


def test_arcs_missing_report():
    return failed(*arcs(model("func", "ss"), OUT / "absent.rpt"), "FAIL")


# Generated tables

def tables(path):
    return run(ROOT / "scripts" / "integration_tables.py", "--def", DEF, "--feed-points", FEED_POINTS,
               "--signoff", SIGNOFF, "--config", CONFIG, "--check", path)


def test_tables_pass():
    status, output = tables(TABLES)
    assert status == 0 and "matches the inputs" in output, output


def move_first_feed_point(text):
    """The first coordinate of the feed point table, 0.01 um further on."""
    start = text.index("Feed points")
    match = re.compile(r"\b(\d+)\.(\d{3})\b").search(text, start)
    value = f"{float(match.group(0)) + 0.01:.3f}"
    return text[:match.start()] + value + text[match.end():]


def test_tables_changed():
    copy = spoilt(TABLES, "tables.rst", move_first_feed_point)
    return failed(*tables(copy), "differs")


def test_tables_other_report():
    # The header names the sign-off folder, so one release's tables never pass for another's
    folder = os.path.relpath(os.path.abspath(SIGNOFF), ROOT)
    copy = spoilt(TABLES, "report.rst", lambda text: text.replace(f"{folder})", f"{folder}_old)", 1))
    return failed(*tables(copy), "differs")


def test_tables_missing_report():
    status, output = run(ROOT / "scripts" / "integration_tables.py", "--def", DEF, "--feed-points", FEED_POINTS,
                         "--signoff", OUT / "absent", "--config", CONFIG, "--check", TABLES)
    return failed(status, output, "No such file")


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for name, test in [(name, value) for name, value in globals().items() if name.startswith("test_")]:
        try:
            reason = test()
            print(f"{name}: PASS" + (f" ({reason.strip()})" if reason else ""))
            passed += 1
        except AssertionError as error:
            print(f"{name}: FAIL\n{str(error)[-1500:]}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
