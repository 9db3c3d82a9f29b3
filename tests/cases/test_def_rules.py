#!/usr/bin/env python3
"""Cases for scripts/complete_def_rules.py (python3 tests/cases/test_def_rules.py [OUT])."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUT = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "tests" / "def_rules").resolve()
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"

RULE = """NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
"""

DEF_TEXT = f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
{RULE}NETS 1 ;
    - clk ( PIN clk ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0 ;
END NETS
END DESIGN
"""

ADDED = """      + LAYER M8 WIDTH 40 SPACING 40
      + LAYER M9 WIDTH 40 SPACING 40
      + LAYER Pad WIDTH 40 SPACING 2000
"""

SMALL_LEF = """VERSION 5.8 ;
LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M1
END LIBRARY
"""


def run(def_text, name, lef=KIT_LEF):
    path = OUT / f"{name}.def"
    path.write_text(def_text)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "complete_def_rules.py"),
                             "--def", str(path), "--lef", str(lef)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, path


def test_clock_rule_gains_upper_layers():
    status, output, path = run(DEF_TEXT, "clock_rule")
    assert status == 0, output
    assert "CTS_NDR_0 gains M8 M9 Pad" in output, output
    expected = DEF_TEXT.replace("      + LAYER M7 WIDTH 32 SPACING 64\n",
                                "      + LAYER M7 WIDTH 32 SPACING 64\n" + ADDED)
    assert path.read_text() == expected, path.read_text()


def test_second_pass_changes_nothing():
    status, output, path = run(DEF_TEXT, "twice")
    assert status == 0, output
    first = path.read_text()
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "complete_def_rules.py"),
                             "--def", str(path), "--lef", str(KIT_LEF)], capture_output=True, text=True)
    assert result.returncode == 0 and "gains no layer" in result.stdout, result.stdout + result.stderr
    assert path.read_text() == first


def test_no_rules_leaves_def_alone():
    text = DEF_TEXT.replace(RULE, "").replace(" + NONDEFAULTRULE CTS_NDR_0", "")
    status, output, path = run(text, "no_rules")
    assert status == 0 and "0 rules" in output, output
    assert path.read_text() == text


def test_rule_with_vias_fails():
    text = DEF_TEXT.replace("      + LAYER M7 WIDTH 32 SPACING 64\n",
                            "      + LAYER M7 WIDTH 32 SPACING 64\n      + VIA VIA67\n")
    status, output, path = run(text, "vias")
    assert status == 1 and "names vias" in output, output
    assert path.read_text() == text
    assert not Path(str(path) + ".rules").exists()


def test_layer_unknown_to_lef_fails():
    lef = OUT / "m1_only.lef"
    lef.write_text(SMALL_LEF)
    status, output, _ = run(DEF_TEXT, "unknown_layer", lef)
    assert status == 1 and "does not route on" in output, output


def test_wrong_rule_count_fails():
    status, output, _ = run(DEF_TEXT.replace("NONDEFAULTRULES 1 ;", "NONDEFAULTRULES 2 ;"), "count")
    assert status == 1 and "gives 2 rules and holds 1" in output, output


def test_unended_section_fails():
    text = DEF_TEXT.replace("END NONDEFAULTRULES\n", "")
    status, output, _ = run(text, "unended")
    assert status == 1 and "has no END" in output, output


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    if not KIT_LEF.is_file():
        print(f"FAIL: no kit technology LEF at {KIT_LEF}")
        return 1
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
