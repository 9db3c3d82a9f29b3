#!/usr/bin/env python3
"""Cases for scripts/gate_duty.py and scripts/power_table.py (python3 tests/cases/test_power_table2.py [OUT])."""

import csv
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUT = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "tests" / "power_table2").resolve()
LOG = ROOT / "tests" / "fixtures" / "gate_duty" / "workload.log"
FIXTURE = ROOT / "tests" / "fixtures" / "power_units"
CONFIG = ROOT / "signoff" / "feu_900.toml"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            capture_output=True, text=True, timeout=60, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def gate_duty(log, name):
    out = OUT / f"{name}.csv"
    out.unlink(missing_ok=True)
    status, output = run("gate_duty.py", log, "--scope", "feu_tb.dut", "--out", out)
    return status, output, out


def spoilt_log(name, change):
    text = LOG.read_text()
    changed = change(text)
    assert changed != text, f"{name}: the change did not apply"
    path = OUT / f"{name}.log"
    path.write_text(changed)
    return path


def duty_csv():
    status, output, out = gate_duty(LOG, "duty")
    assert status == 0, output
    return out


def power_table(folder, duty, name="table"):
    out = OUT / name
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    status, output = run("power_table.py", "--signoff", folder, "--config", CONFIG, "--duty", duty,
                         "--csv", out / "power.csv", "--rst", out / "power.rst")
    return status, output, out


def spoilt_folder(name, path, change):
    target = OUT / name
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(FIXTURE, target)
    if change is None:
        (target / path).unlink()
        return target
    text = (target / path).read_text()
    changed = change(text)
    assert changed != text, f"{name}: the change did not apply"
    (target / path).write_text(changed)
    return target


def report_with(name, change):
    def edit(text):
        report = json.loads(text)
        change(report)
        return json.dumps(report, indent=1)
    return spoilt_folder(name, "report.json", edit)


def rows(path):
    with open(path, newline="") as handle:
        return {row[0]: row[1:] for row in csv.reader(handle)}


# Gate duty from the bench log

def test_duty_fixture():
    out = duty_csv()
    table = rows(out)
    assert table["gate"] == ["enabled", "cycles", "share"], table
    assert table["u_front.g_register[5].u_gate"] == ["322", "20334", "0.015836"], table
    assert len(table) == 6, table


def test_duty_no_lines():
    log = spoilt_log("duty_none", lambda text: "".join(line for line in text.splitlines(True)
                                                        if not line.startswith("feu_tb_gate_duty")))
    status, output, out = gate_duty(log, "duty_none")
    assert status == 1 and "no gate duty lines" in output and not out.exists(), output


def test_duty_unparsed_line():
    log = spoilt_log("duty_unparsed", lambda text: text.replace("enabled 322 of", "enabled 322 in", 1))
    status, output, _ = gate_duty(log, "duty_unparsed")
    assert status == 1 and "unparsed gate duty line" in output, output


def test_duty_share_outside():
    log = spoilt_log("duty_share", lambda text: text.replace(
        "enabled 322 of 20334 cycles (0.015836)", "enabled 322 of 20334 cycles (1.015836)", 1))
    status, output, _ = gate_duty(log, "duty_share")
    assert status == 1 and "outside 0 to 1" in output, output


def test_duty_share_wrong():
    log = spoilt_log("duty_ratio", lambda text: text.replace("(0.015836)", "(0.025836)", 1))
    status, output, _ = gate_duty(log, "duty_ratio")
    assert status == 1 and "is not 322/20334" in output, output


def test_duty_duplicate():
    def twice(text):
        line = next(line for line in text.splitlines(True) if "g_register[5]" in line)
        return text + line
    status, output, _ = gate_duty(spoilt_log("duty_twice", twice), "duty_twice")
    assert status == 1 and "appears twice" in output, output


def test_duty_failed_run():
    log = spoilt_log("duty_fail", lambda text: text.replace("BENCH PASS", "BENCH FAIL"))
    status, output, _ = gate_duty(log, "duty_fail")
    assert status == 1 and "did not pass" in output, output


def test_duty_missing_log():
    status, output, _ = gate_duty(OUT / "no_such.log", "duty_missing")
    assert status == 1 and "cannot read" in output, output


# Power table from the fixture

def test_table_fixture():
    status, output, out = power_table(FIXTURE, duty_csv())
    assert status == 0, output
    table = rows(out / "power.csv")
    report = json.loads((FIXTURE / "report.json").read_text())["figures"]
    assert abs(float(table["Total"][-1]) - report["power_mw"]) < 0.001, table
    assert abs(float(table["Total"][4]) - report["clock_power_mw"]) < 0.001, table
    assert table["Total"][2] == "5.000", table
    assert table["u_acc"][2] == "2.500" and table["u_pose_store"][2] == "2.500", table
    without = float(table["Total"][-1]) - float(table["Total"][0])
    assert table["Total without SRAM internal"][-1] == f"{without:.3f}", table
    assert float(table["added by the layout"][4]) > 0 and float(table["feu top level"][5]) > 0, table
    gates = rows(out / "power_gates.csv")
    assert gates["u_front.g_register[5].u_gate"][-1] == "2 registers", gates
    assert gates["u_pose_store.u_pose_a.u_clock_gate"][-1] == "not in the layout", gates
    text = (out / "power.rst").read_text()
    assert ".. list-table:: Power by unit and kind (mW)" in text and "``u_front.g_register[5].u_gate``" in text, text


def test_table_missing_instances():
    status, output, _ = power_table(spoilt_folder("no_instances", "power/instances.tsv", None), duty_csv())
    assert status == 1 and "cannot read" in output and "instances.tsv" in output, output


def test_table_missing_column():
    folder = spoilt_folder("no_column", "power/instances.tsv", lambda text: text.replace("leakage_w", "leak_w", 1))
    status, output, _ = power_table(folder, duty_csv())
    assert status == 1 and "no column leakage_w" in output, output


def test_table_unparsed_line():
    def cut(text):
        lines = text.splitlines(True)
        lines[3] = lines[3].rsplit("\t", 1)[0] + "\n"
        return "".join(lines)
    status, output, _ = power_table(spoilt_folder("short_line", "power/instances.tsv", cut), duty_csv())
    assert status == 1 and "unparsed line" in output, output


def test_table_not_a_number():
    def word(text):
        lines = text.splitlines(True)
        fields = lines[3].split("\t")
        fields[2] = "n/a"
        lines[3] = "\t".join(fields)
        return "".join(lines)
    folder = spoilt_folder("not_number", "power/instances.tsv", word)
    status, output, _ = power_table(folder, duty_csv())
    assert status == 1 and "unparsed line" in output, output


def test_table_total_disagrees():
    def more(report):
        report["figures"]["power_mw"] += 0.01
    status, output, _ = power_table(report_with("total_off", more), duty_csv())
    assert status == 1 and "report.json's power_mw" in output, output


def test_table_clock_disagrees():
    def less(report):
        report["figures"]["clock_power_mw"] -= 0.01
    status, output, _ = power_table(report_with("clock_off", less), duty_csv())
    assert status == 1 and "report.json's clock_power_mw" in output, output


def test_table_macro_addition_missing():
    # The report without power.macro_mw: Liberty's power alone
    def liberty(report):
        report["figures"]["power_mw"] -= 5.0
        report["figures"]["macro_power_mw"] -= 5.0
    status, output, _ = power_table(report_with("no_addition", liberty), duty_csv())
    assert status == 1 and "report.json's power_mw" in output, output


def test_table_figure_missing():
    def drop(report):
        del report["figures"]["sequential_power_mw"]
    status, output, _ = power_table(report_with("no_figure", drop), duty_csv())
    assert status == 1 and "no figure sequential_power_mw" in output, output


def test_table_report_missing():
    status, output, _ = power_table(spoilt_folder("no_report", "report.json", None), duty_csv())
    assert status == 1 and "cannot read" in output and "report.json" in output, output


def test_table_netlist_missing():
    status, output, _ = power_table(spoilt_folder("no_netlist", "layout/final.v", None), duty_csv())
    assert status == 1 and "final.v" in output, output


def test_table_duty_missing():
    status, output, out = power_table(FIXTURE, OUT / "no_such_duty.csv", "no_duty")
    assert status == 1 and "cannot read" in output and not (out / "power.csv").exists(), output


def test_table_duty_spoilt():
    duty = OUT / "duty_spoilt.csv"
    duty.write_text(duty_csv().read_text().replace("322,20334,0.015836", "322,20334,1.5", 1))
    status, output, _ = power_table(FIXTURE, duty, "duty_spoilt")
    assert status == 1 and "out of range" in output, output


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
