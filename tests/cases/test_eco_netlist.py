#!/usr/bin/env python3
"""Cases for scripts/eco_netlist.py (python3 tests/cases/test_eco_netlist.py [--out DIR])."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBS = [KIT_LIB / name for name in ("asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                                    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
                                    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]

sys.path.insert(0, str(ROOT / "scripts"))
import eco_netlist  # noqa: E402

# Hand-written pair
# In the old netlist r1 takes !a & !r0, and its cone dies once r1 moves. The
# register r0 and the unused inverter (a spare) then drive nothing and must
# stay. The cell eco_g1 takes the name the copy of g1 would get.
OLD = r"""module top(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire gated_clk;
  wire n1;
  wire n2;
  wire n3;
  wire q0;
  wire q1;
  wire q2;
  wire spare_y;
  ICGx1_ASAP7_75t_R \u_blk.u_gate  (
    .GCLK(gated_clk),
    .CLK(clk),
    .ENA(c),
    .SE(1'b0)
  );
  INVx1_ASAP7_75t_R u_inv (
    .Y(n1),
    .A(a)
  );
  AND2x2_ASAP7_75t_R u_and (
    .Y(n2),
    .A(n1),
    .B(q0)
  );
  DFFHQNx1_ASAP7_75t_R \u_blk.r0$_DFF_P_  (
    .QN(q0),
    .CLK(gated_clk),
    .D(b)
  );
  DFFHQNx1_ASAP7_75t_R \u_blk.r1$_DFF_P_  (
    .QN(q1),
    .CLK(gated_clk),
    .D(n2)
  );
  DFFHQNx1_ASAP7_75t_R \u_blk.r2$_DFF_P_  (
    .QN(q2),
    .CLK(gated_clk),
    .D(n3)
  );
  OR2x2_ASAP7_75t_R u_or (
    .Y(n3),
    .A(q1),
    .B(c)
  );
  INVx1_ASAP7_75t_R u_out (
    .Y(y),
    .A(q2)
  );
  INVx1_ASAP7_75t_R u_spare (
    .Y(spare_y),
    .A(1'b0)
  );
  INVx1_ASAP7_75t_R eco_g1 (
    .Y(),
    .A(1'b0)
  );
endmodule
"""

# In the new netlist r1 takes a | !r2 and the new register r3 takes b with a
# tie cell, on the same gated clock under other net names.
NEW = r"""module top(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  wire _15_;
  wire _16_;
  wire _17_;
  wire _18_;
  wire _19_;
  ICGx1_ASAP7_75t_R \u_blk.u_gate  (
    .GCLK(_10_),
    .CLK(clk),
    .ENA(c),
    .SE(1'b0)
  );
  DFFHQNx1_ASAP7_75t_R \u_blk.r0$_DFF_P_  (
    .QN(_19_),
    .CLK(_10_),
    .D(b)
  );
  DFFHQNx1_ASAP7_75t_R \u_blk.r1$_DFF_P_  (
    .QN(_11_),
    .CLK(_10_),
    .D(_13_)
  );
  DFFHQNx1_ASAP7_75t_R \u_blk.r2$_DFF_P_  (
    .QN(_12_),
    .CLK(_10_),
    .D(_14_)
  );
  DFFHQNx1_ASAP7_75t_R \u_blk.r3$_DFF_P_  (
    .QN(_15_),
    .CLK(_10_),
    .D(_16_)
  );
  OR2x2_ASAP7_75t_R g1 (
    .Y(_13_),
    .A(a),
    .B(_12_)
  );
  OR2x2_ASAP7_75t_R g2 (
    .Y(_14_),
    .A(_11_),
    .B(c)
  );
  TIEHIx1_ASAP7_75t_R g3 (
    .H(_17_)
  );
  AND2x2_ASAP7_75t_R g4 (
    .Y(_16_),
    .A(b),
    .B(_17_)
  );
  INVx1_ASAP7_75t_R g5 (
    .Y(y),
    .A(_12_)
  );
  INVx1_ASAP7_75t_R g6 (
    .Y(_18_),
    .A(_15_)
  );
endmodule
"""


class Cases:
    def __init__(self, out):
        self.out = out
        self.old = out / "old.v"
        self.new = out / "new.v"
        self.old.write_text(OLD)
        self.new.write_text(NEW)
        self.types = eco_netlist.read_liberty([str(path) for path in LIBS])

    def run(self, name, registers):
        result = self.out / f"{name}.v"
        result.unlink(missing_ok=True)
        command = [sys.executable, str(ROOT / "scripts" / "eco_netlist.py"), "--old", str(self.old),
                   "--new", str(self.new), "--out", str(result), "--registers", *registers]
        for path in LIBS:
            command += ["--lib", str(path)]
        process = subprocess.run(command, capture_output=True, text=True)
        return process.returncode, process.stdout + process.stderr, result

    def cones(self, old, new, expect):
        command = [sys.executable, str(ROOT / "scripts" / "eco_cones.py"), "--old", str(old), "--new", str(new),
                   "--width", "256", "--expect", *expect]
        for path in LIBS:
            command += ["--lib", str(path)]
        process = subprocess.run(command, capture_output=True, text=True)
        return process.returncode, process.stdout + process.stderr

    def cases(self):
        def cone_copied_and_register_created():
            status, output, result = self.run("moved", ["u_blk.r1", r"\u_blk.r3$_DFF_P_"])
            assert status == 0, output
            assert "1 registers changed, 1 created" in output, output
            assert "2 cells of" in output and "swept" in output, output
            netlist = eco_netlist.Netlist(str(result), self.types)
            reference = eco_netlist.Netlist(str(self.old), self.types)
            assert netlist.ports == reference.ports and netlist.port_bits == reference.port_bits

            cells = netlist.cells
            assert "u_inv" not in cells and "u_and" not in cells, sorted(cells)
            assert {"u_spare", "u_or", "u_out", "eco_g1", r"\u_blk.r0$_DFF_P_"} <= set(cells), sorted(cells)
            r1 = cells[r"\u_blk.r1$_DFF_P_"]
            r3 = cells[r"\u_blk.r3$_DFF_P_"]
            assert r1.pins["CLK"] == "gated_clk" and r3.pins["CLK"] == "gated_clk", (r1.pins, r3.pins)
            copy = cells[netlist.driver[r1.pins["D"]][0]]
            assert copy.kind == "OR2x2_ASAP7_75t_R" and copy.name.startswith("eco_g1_"), copy.name
            assert copy.pins == {"Y": r1.pins["D"], "A": "a", "B": "q2"}, copy.pins
            tie = [cell for cell in cells.values() if cell.kind == "TIEHIx1_ASAP7_75t_R"]
            assert len(tie) == 1 and tie[0].name.startswith("eco_"), tie
            assert not any(name.startswith("eco_g6") for name in cells), sorted(cells)

            text = result.read_text()
            assert not re.search(r"wire (n1|n2);", text), text
            declared = set(re.findall(r"^\s*wire\s+(\S+)\s*;", text, re.M))
            used = {net for cell in cells.values() for pin in cell.pins for net in cell.nets(pin)
                    if not eco_netlist.is_constant(net)}
            assert used - set(netlist.port_bits) <= declared, used - declared
            names = list(cells) + list(declared)
            assert len(names) == len(set(names)), "a name is used twice"

            status, report = self.cones(self.old, result, ["u_blk.r1", "u_blk.r3"])
            assert status == 0, report
            status, report = self.cones(self.new, result, [])
            assert status == 0, report

        def left_out_register_differs():
            status, output, result = self.run("short", ["u_blk.r1"])
            assert status == 0, output
            status, report = self.cones(self.old, result, ["u_blk.r1", "u_blk.r3"])
            assert status == 1 and "expected a difference at u_blk.r3, found none" in report, report
            status, report = self.cones(self.new, result, [])
            assert status == 1 and "removed  register u_blk.r3" in report, report

        def unknown_register_refused():
            status, output, result = self.run("unknown", ["u_blk.r1", "u_blk.r9"])
            assert status == 1 and "register u_blk.r9 is in neither netlist" in output, output
            assert not result.exists()

        def unchanged_text_kept():
            old = eco_netlist.Netlist(str(self.old), self.types)
            new = eco_netlist.Netlist(str(self.new), self.types)
            eco = eco_netlist.Eco(old, new, self.types, [])
            eco.move_cones()
            removed = eco.apply()
            result = self.out / "unchanged.v"
            eco.write(str(result), removed)
            first, rest = result.read_text().split("\n", 1)
            assert removed == [] and rest == OLD, rest
            assert first.startswith("/* generated-by: scripts/eco_netlist.py from "), first

        return [cone_copied_and_register_created, left_out_register_differs, unknown_register_refused,
                unchanged_text_kept]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "tests" / "eco_netlist"))
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    missing = [str(path) for path in LIBS if not path.is_file()]
    if missing:
        print(f"FAIL: no kit Liberty {', '.join(missing)}")
        return 1

    tests = Cases(out).cases()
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
