#!/usr/bin/env python3
"""Cases for scripts/compare_abstracts.py (python3 tests/cases/test_compare_abstracts.py [--out DIR]
[--reference LEF --abstract LEF])."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Synthetic abstract: an L outline, two signal pins and one supply pin
ABSTRACT = """VERSION 5.8 ;
MACRO feu
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.12 0.3 20.144 ;
    END
  END clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.184 0.3 40.208 ;
    END
  END irq
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  10.976 2.151 11.52 36.208 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 100 36 ;
     RECT  0 36 65 60 ;
  END
END feu
END LIBRARY
"""

# Each spoilt copy must fail: (name, text to replace, replacement)
SPOILS = [
    ("moved_pin", "RECT  0 40.184 0.3 40.208", "RECT  0 40.4 0.3 40.424"),
    ("other_layer", "LAYER M4 ;\n        RECT  0 20.12", "LAYER M6 ;\n        RECT  0 20.12"),
    ("missing_pin", "  PIN irq\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n"
     "        RECT  0 40.184 0.3 40.208 ;\n    END\n  END irq\n", ""),
    ("direction", "DIRECTION OUTPUT", "DIRECTION INPUT"),
    ("outline", "SIZE 100 BY 60", "SIZE 100 BY 58"),
    ("notch", "RECT  0 36 65 60", "RECT  0 36 70 60"),
    ("strap", "RECT  10.976 2.151 11.52 36.208", "RECT  20.976 2.151 21.52 36.208"),
]


def run(reference, abstract):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_abstracts.py"), "--reference",
                             str(reference), "--abstract", str(abstract)], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def spoil(text, old, new):
    if old not in text:
        raise SystemExit(f"test_compare_abstracts: nothing to spoil: {old!r}")
    return text.replace(old, new, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/tests/compare_abstracts")
    parser.add_argument("--reference", help="a real reference abstract; its spoilt copies must fail")
    parser.add_argument("--abstract", help="a real abstract, which must pass against the reference")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.reference:
        reference = Path(args.reference)
        text = reference.read_text()
        spoils = [("moved_pin", "RECT  0 ", "RECT  0.2 "), ("outline", "SIZE ", "SIZE 1")]
    else:
        reference = out / "reference.lef"
        text = ABSTRACT
        reference.write_text(text)
        spoils = SPOILS
    failures = 0

    # The reference against itself, or the real abstract against it
    candidate = Path(args.abstract) if args.abstract else reference
    status, output = run(reference, candidate)
    if status != 0:
        print(f"FAIL: {candidate} does not pass against {reference}:\n{output}")
        failures += 1
    else:
        print(f"pass: {candidate.name} against {reference.name}")

    for name, old, new in spoils:
        copy = out / f"{name}.lef"
        copy.write_text(spoil(text, old, new))
        status, output = run(reference, copy)
        if status == 0:
            print(f"FAIL: the spoilt copy {name} passes")
            failures += 1
        else:
            print(f"pass: {name} fails ({output.splitlines()[0]})")

    # An abstract that cannot be read fails too
    broken = out / "broken.lef"
    broken.write_text("VERSION 5.8 ;\n")
    status, _ = run(reference, broken)
    if status == 0:
        print("FAIL: an abstract without a MACRO passes")
        failures += 1
    print(f"test_compare_abstracts: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
