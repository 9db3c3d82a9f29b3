#!/usr/bin/env python3
"""Cases for the power by part of scripts/integration_tables.py (python3 tests/cases/test_power_table.py [OUT])."""

import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUT = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "tests" / "power_table").resolve()
FIXTURE = ROOT / "tests" / "fixtures" / "signoff_power"


def run(signoff, *more):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "integration_tables.py"),
                             "--signoff", str(signoff), *map(str, more)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def copy(name):
    target = OUT / name
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(FIXTURE, target)
    return target


def spoilt(name, path, change):
    """Copy of the fixture with one file changed."""
    target = copy(name)
    text = (target / path).read_text()
    changed = change(text)
    assert changed != text, f"{name}: the change did not apply"
    (target / path).write_text(changed)
    return target


def report_without(name, figure):
    def drop(text):
        report = json.loads(text)
        del report["figures"][figure]
        return json.dumps(report, indent=1)
    return spoilt(name, "report.json", drop)


def cell(text, label):
    """Second column of the list-table row that starts with label."""
    match = re.search(rf"^   \* - {re.escape(label)}\n     - (\S+)$", text, re.M)
    assert match, f"no row {label}"
    return match.group(1)


# Fixture as trimmed from the run

def test_fixture_splits_srams():
    out = OUT / "power.rst"
    status, output = run(FIXTURE, "--out", out)
    assert status == 0, output
    text = out.read_text()
    liberty = 0.0
    with open(FIXTURE / "power" / "instances.tsv") as handle:
        for line in handle:
            fields = line.split("\t")
            if fields[1] == "fakeram7_64x256":
                liberty += float(fields[5]) * 1e3
    assert cell(text, "SRAMs, Liberty (10)") == f"{liberty:.3f}", text
    assert cell(text, "SRAMs, power.macro_mw (10)") == "25.000", text
    assert cell(text, "Block") == "67.693", text
    assert cell(text, "``u_acc.u_acc_3.u_ram``") == "2152.6", text
    assert "``u_acc.u_acc_3.u_ram`` (292.241, 25.248)" in text, text
    words = " ".join(text.split())
    assert "drops 1.80% (12.6 mV)" in words and "corner TT, with clk at 1.25 ns" in words, words


def test_check_matches():
    out = OUT / "power.rst"
    run(FIXTURE, "--out", out)
    status, output = run(FIXTURE, "--check", out)
    assert status == 0 and "matches" in output, output


def test_check_differs():
    out = OUT / "power.rst"
    run(FIXTURE, "--out", out)
    changed = OUT / "power_changed.rst"
    changed.write_text(out.read_text().replace("25.000", "24.000", 1))
    status, output = run(FIXTURE, "--check", changed)
    assert status == 1 and "differs" in output, output


# Reports that must not give a table

def test_macro_figure_missing():
    out = OUT / "no_macro.rst"
    out.unlink(missing_ok=True)
    status, output = run(report_without("no_macro", "macro_power_mw"), "--out", out)
    assert status == 1 and "no figure macro_power_mw" in output, output
    assert not out.exists()


def test_total_missing():
    status, output = run(report_without("no_total", "power_mw"))
    assert status == 1 and "no figure power_mw" in output, output


def test_macro_figure_without_addition():
    def liberty_only(text):
        report = json.loads(text)
        report["figures"]["macro_power_mw"] -= 25.0
        return json.dumps(report, indent=1)
    status, output = run(spoilt("liberty_only", "report.json", liberty_only))
    assert status == 1 and "is not Liberty's" in output, output


def test_sram_rows_missing():
    target = spoilt("no_srams", "power/instances.tsv",
                  lambda text: "".join(line for line in text.splitlines(True) if "fakeram7_64x256" not in line))
    status, output = run(target)
    assert status == 1 and "no instance of fakeram7_64x256" in output, output


def test_instance_line_unparsed():
    target = spoilt("short_line", "power/instances.tsv", lambda text: text.replace("\t0.0021525563206523657", "", 1))
    status, output = run(target)
    assert status == 1 and "unparsed line" in output, output


def test_drop_item_unparsed():
    target = spoilt("drop_item", "report.json", lambda text: text.replace("12.6 mV at", "12.6 mV near", 1))
    status, output = run(target)
    assert status == 1 and "unparsed ir item" in output, output


def test_drop_script_missing():
    target = copy("drop_script")
    (target / "ir" / "VSS.tcl").unlink()
    status, output = run(target)
    assert status == 1 and "VSS.tcl" in output, output


def test_sram_missing_from_drop():
    target = spoilt("drop_sram", "ir/VDD.tcl",
                  lambda text: re.sub(r'"u_pose_store\.u_pose_b\.u_ram" "[^"]*"', "", text))
    status, output = run(target)
    assert status == 1 and "has no power for u_pose_store.u_pose_b.u_ram" in output, output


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
            print(f"FAIL {test.__name__}: {str(error)[-1500:]}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
