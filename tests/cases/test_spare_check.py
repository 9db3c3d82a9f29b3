#!/usr/bin/env python3
"""Cases for scripts/check_spares.py and spare_sites.py (python3 tests/cases/test_spare_check.py [--out DIR] [--def FINAL_DEF ...])."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
SETTINGS = ROOT / "flow" / "layout_settings.tcl"
PREFIX = "spare_g"
RULES = ("groups", "connections", "fixed", "places", "reach", "control reach")

# Spare groups as the layout stage builds them, from the settings' mix and
# the kit's own sizes and input pins
sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import read_lef, read_settings  # noqa: E402
from check_spares import read_def  # noqa: E402
from spare_sites import read_boxes  # noqa: E402

SUFFIX = "_ASAP7_75t_R"
KIT_MASTERS = read_lef([KIT_LEF / "asap7sc7p5t_28_R_1x_220121a.lef"])
WIDTHS = {name[:-len(SUFFIX)]: master["size"][0] for name, master in KIT_MASTERS.items() if name.endswith(SUFFIX)}


def spare_mix():
    words = read_settings(SETTINGS, "layout")["spare_mix"]
    rows = []
    for index in range(0, len(words), 4):
        kind, master, count, tie = words[index:index + 4]
        inputs = tuple(pin for pin, (direction, use) in KIT_MASTERS[master]["terminals"].items()
                       if direction == "INPUT" and use not in ("POWER", "GROUND"))
        rows.append((kind, master[:-len(SUFFIX)], int(count), tie, inputs))
    return rows


MIX = spare_mix()
SETTINGS_VALUES = read_settings(SETTINGS, "layout")
REACH = SETTINGS_VALUES["spare_reach"]
CONTROL_REACH = SETTINGS_VALUES["spare_control_reach"]
GROUP_CELLS = sum(count for _, _, count, _, _ in MIX) + 2
# Two rows per group, as the layout stage places them
GROUP_ROW = sum(WIDTHS[master] * count for _, master, count, _, _ in MIX) / 2 + WIDTHS["TIELOx1"] + 0.01

# Synthetic block
# An L of 200 x 120 um with its notch above y = 80 east of x = 140, one SRAM
# with its channel on the west side, and three groups. Each register is
# placed so that exactly one group serves it: the reach of the settings
# holds, and taking any group away leaves a register beyond it.
DIE = (200.0, 120.0, 140.0, 80.0)
CHANNEL = [75.0, 10.0, 100.0, 56.8]
GROUPS = [(25.0, 30.0), (45.0, 92.0), (165.0, 30.0)]
REGISTERS = [
    ("u_csr.ctrl_enable$_DFFE_PP_", "SDFHx1", 20.0, 40.0),
    ("u_axis_in.parse_state[1]$_SDFF_PP0_", "SDFHx1", 38.0, 22.0),
    ("u_front.decode_cycle$_DFF_P_", "DFFHQNx1", 55.0, 100.0),
    ("u_acc.drain_state[0]$_SDFFE_PP0P_", "SDFHx1", 158.0, 38.0),
    ("u_acc.queue_count[1]$_SDFFE_PP0P_", "SDFHx1", 76.0, 30.0),
    ("u_acc.sum[3]$_DFF_P_", "SDFHx1", 185.0, 15.0),
    ("u_hessian.h[5]$_DFF_P_", "DFFHQNx1", 20.0, 110.0),
    ("u_front.u_fma.exponent[2]$_DFF_P_", "SDFHx1", 160.0, 60.0),
]


def position(x, y):
    row = round((y - 2.16) / 0.27)
    return [round(x / 0.054) * 54, 2160 + 270 * row, "FS" if row % 2 else "N"]


def cell(master, x, y, status="PLACED"):
    return [master + "_ASAP7_75t_R", status] + position(x, y)


def layout(groups=GROUPS):
    components = {}
    nets = {}
    for name, master, x, y in REGISTERS:
        components[name] = cell(master, x, y)
    components["u_acc.u_acc_0.u_ram"] = ["fakeram7_64x256", "FIXED", 100000, 10000, "N"]
    components["_100_"] = cell("NAND2x1", 50.0, 50.0)
    components["_101_"] = cell("BUFx2", 52.0, 50.0)
    components["_102_"] = cell("TIELOx1", 54.0, 50.0)
    components["u_acc._200_"] = cell("AO22x1", 150.0, 20.0)
    components["TAP_0"] = cell("TAPCELL", 2.2, 50.0, "FIXED")
    components["TAP_1"] = cell("TAPCELL", 2.2, 50.27, "FIXED")
    components["FILLER_0_1"] = cell("DECAPx4", 56.0, 50.0)
    components["FILLER_0_2"] = cell("FILLERxp5", 57.0, 50.0)
    nets["_0005_"] = [("u_csr.ctrl_enable$_DFFE_PP_", "QN"), ("_100_", "A")]
    nets["_0006_"] = [("_100_", "Y"), ("_101_", "A")]
    nets["_0007_"] = [("_102_", "L"), ("u_acc._200_", "A1")]
    nets["clk"] = [("PIN", "clk")] + [(r[0], "CLK") for r in REGISTERS]
    for number, (x0, y0) in enumerate(groups):
        group = f"{PREFIX}{number:03d}"
        cells = [(f"{group}_{kind}_{i}", master, tie, pins)
                 for kind, master, count, tie, pins in MIX for i in range(count)]
        cells += [(f"{group}_tielo", "TIELOx1", "lo", ()), (f"{group}_tiehi", "TIEHIx1", "hi", ())]
        nets[f"{group}_lo"] = [(f"{group}_tielo", "L")]
        nets[f"{group}_hi"] = [(f"{group}_tiehi", "H")]
        x, y = x0, y0
        for name, master, tie, pins in cells:
            if x + WIDTHS[master] > x0 + GROUP_ROW:
                x, y = x0, y + 0.27
            components[name] = cell(master, x, y, "FIXED")
            x += WIDTHS[master]
            nets[f"{group}_{tie}"] += [(name, pin) for pin in pins]
    return {"components": components, "nets": nets}


# Distances run between cell centres.
def middle(design, name):
    master, _, x, y, _ = design["components"][name]
    return x / 1000 + WIDTHS[master.split("_")[0]] / 2, y / 1000 + 0.135


def farthest_kind(design, register, number):
    rx, ry = middle(design, register)
    nearest = {}
    for name in design["components"]:
        if name.startswith(f"{PREFIX}{number:03d}_"):
            kind = name.split("_")[2]
            sx, sy = middle(design, name)
            nearest[kind] = min(nearest.get(kind, 1e9), abs(rx - sx) + abs(ry - sy))
    return max(nearest.values())


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def render(design):
    width, height, notch_x, notch_y = (round(v * 1000) for v in DIE)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN feu ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( 0 {height} ) ( {notch_x} {height} ) ( {notch_x} {notch_y} ) ( {width} {notch_y} ) "
             f"( {width} 0 ) ;"]
    for row in sorted({(c[3] - 2160) // 270 for c in design["components"].values() if c[0].endswith("_R")}):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 2160 {2160 + 270 * row} {'FS' if row % 2 else 'N'} "
                     f"DO {(width - 4320) // 54} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(design['components'])} ;")
    for name, (master, status, x, y, orient) in design["components"].items():
        place = f" + {status} ( {x} {y} ) {orient}" if status != "UNPLACED" else ""
        lines.append(f"    - {escaped(name)} {master}{place} ;")
    lines.append("END COMPONENTS")
    # The power pin's stripe crosses group 0 and must not count as a port.
    west = "M4 ( -72 -36 ) ( 72 36 )"
    south = "M5 ( -36 -72 ) ( 36 72 )"
    ports = [("clk", "INPUT", west, 72, 60000), ("rst_n", "INPUT", west, 72, 62000),
             ("scan_in[0]", "INPUT", west, 72, 30000), ("m_axis_tdata[0]", "OUTPUT", south, 30000, 72)]
    lines.append(f"PINS {len(ports) + 1} ;")
    lines += ["    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER", "      + PORT",
              "        + LAYER M7 ( -272 -50000 ) ( 272 50000 )", "        + FIXED ( 30000 55000 ) N ;"]
    for name, direction, shape, x, y in ports:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  f"        + LAYER {shape}", f"        + FIXED ( {x} {y} ) N ;"]
    lines.append("END PINS")
    lines += ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER ;", "END SPECIALNETS"]
    lines.append(f"NETS {len(design['nets'])} ;")
    for name, connections in design["nets"].items():
        joined = " ".join(f"( {escaped(a)} {b} )" for a, b in connections)
        lines.append(f"    - {escaped(name)} {joined} + USE SIGNAL")
        lines.append("      + ROUTED M2 ( 3591 171639 ) ( 3825 * )\n      NEW M1 ( 3591 171639 ) VIA12 ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def remove_group(text, number):
    """Drops group NUMBER's cells and tie nets from a DEF, keeping the section counts right."""
    group = re.escape(f"{PREFIX}{number:03d}_")

    def drop(text, section, doomed):
        head = re.search(r"^%s (\d+) ;\n" % section, text, re.M)
        end = text.index(f"END {section}\n", head.end())
        pieces = text[head.end():end].split(";\n")
        kept = [piece for piece in pieces[:-1] if not doomed(piece)]
        return text[:head.start()] + f"{section} {len(kept)} ;\n" + "".join(p + ";\n" for p in kept) \
            + pieces[-1] + text[end:], len(pieces) - 1 - len(kept)

    text, cells = drop(text, "COMPONENTS", lambda piece: re.match(r"\s*-\s+%s" % group, piece))
    text, nets = drop(text, "NETS", lambda piece: re.match(r"\s*-\s+%s(lo|hi)\s" % group, piece))
    assert cells > 0 and nets == 2, f"group {number}: dropped {cells} cells and {nets} nets"
    assert not re.search(r"\(\s*%s" % group, text), f"group {number}: its cells are still on nets"
    return text


def check(def_path, floorplan, lefs, table=None, eco=(), settings=SETTINGS):
    command = [sys.executable, str(ROOT / "scripts" / "check_spares.py"), "--def", str(def_path),
               "--floorplan", str(floorplan), "--settings", str(settings), "--lef", *map(str, lefs), *map(str, eco)]
    if table:
        command += ["--table", str(table)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    output = result.stdout + result.stderr
    verdicts = dict((rule, status) for status, rule in re.findall(r"^(ok|FAIL)\s+([a-z ]+):", output, re.M))
    return result.returncode, output, verdicts


# Synthetic cases

class Synthetic:
    def __init__(self, out):
        self.out = out
        self.lefs = [KIT_LEF / "asap7_tech_1x_201209.lef", KIT_LEF / "asap7sc7p5t_28_R_1x_220121a.lef",
                     KIT_LEF / "fakeram7_64x256.lef"]
        self.floorplan = out / "floorplan.json"
        self.floorplan.write_text(json.dumps({"channels": [CHANNEL]}))

    def run(self, name, design=None, text=None, floorplan=None, table=None, settings=SETTINGS):
        path = self.out / f"{name}.def"
        path.write_text(text if text is not None else render(design or layout()))
        return check(path, floorplan or self.floorplan, self.lefs, table, settings=settings)

    def failing(self, name, expected, design=None, text=None):
        status, output, verdicts = self.run(name, design, text)
        failed = {rule for rule, verdict in verdicts.items() if verdict == "FAIL"}
        assert status == 1 and set(verdicts) == set(RULES) and failed == expected, \
            f"{name}: exit {status}, failed {sorted(failed)}, expected {sorted(expected)}\n{output}"
        return output

    def cases(self):
        def moved(name, x, y):
            design = layout()
            design["components"][name][2:] = position(x, y)
            return design

        def good():
            table = self.out / "spares.csv"
            status, output, verdicts = self.run("good", table=table)
            assert status == 0 and verdicts == {rule: "ok" for rule in RULES}, output
            assert f"3 groups, {3 * GROUP_CELLS} spare cells" in output and "8 registers, 5 control registers, 1 of them" in output, \
                output
            assert f"3 groups hold the only spare of a kind within {REACH:.1f} um of some register: " \
                "spare_g000 for 3, spare_g002 for 3, spare_g001 for 2" in output, output
            with open(table) as handle:
                rows = list(csv.DictReader(handle))
            assert [r["group"] for r in rows] == ["spare_g000", "spare_g001", "spare_g002"], rows
            assert all(r["cells"] == str(GROUP_CELLS) and float(r["area_um2"]) > 2.5 for r in rows), rows
            (rx, ry), (sx, sy) = (middle(layout(), name) for name in ("u_acc.queue_count[1]$_SDFFE_PP0P_",
                                                                     "spare_g000_aoi22_0"))
            distance = round(abs(rx - sx) + abs(ry - sy), 6)
            assert re.search(r"^\s+aoi22\s+%.3f\s+0\s+u_acc.queue_count" % distance, output, re.M), (distance, output)
            return output

        # A register one placement step inside each reach passes, and one
        # step beyond fails.
        def at_the_limit():
            outputs = []
            for register, number, limit, rule in (("u_csr.ctrl_enable$_DFFE_PP_", 0, CONTROL_REACH, "control reach"),
                                                  ("u_hessian.h[5]$_DFF_P_", 1, REACH, "reach")):
                design = layout()
                while farthest_kind(design, register, number) <= limit:
                    design["components"][register][2] -= 54
                beyond = farthest_kind(design, register, number)
                output = self.failing(f"beyond_{number}", {rule}, design)
                assert f"FAIL  {rule}: 1 of " in output and f"worst {beyond:.3f} um" in output, (beyond, output)
                design["components"][register][2] += 54
                status, output, _ = self.run(f"within_{number}", design)
                assert status == 0 and beyond - 0.06 < farthest_kind(design, register, number) <= limit, output
                outputs.append(output)
            return "\n".join(outputs)

        # A fourth group beside group 0 with its flops far away: group 0
        # still holds the only flops within reach of its three registers.
        def shared_group():
            design = layout(GROUPS + [(25.0, 33.0)])
            flops = next(count for kind, _, count, _, _ in MIX if kind == "flop")
            for index in range(flops):
                design["components"][f"spare_g003_flop_{index}"][2:] = position(110.0 + 2.0 * index, 95.0)
            status, output, verdicts = self.run("shared_group", design)
            assert status == 0 and verdicts == {rule: "ok" for rule in RULES}, output
            assert f"3 groups hold the only spare of a kind within {REACH:.1f} um of some register: " \
                "spare_g000 for 3, spare_g002 for 3, spare_g001 for 2" in output, output
            return output

        def group_removed():
            output = self.failing("group_removed", {"reach", "control reach"}, text=remove_group(render(layout()), 2))
            assert f"3 of 8 registers beyond {REACH:.1f} um" in output and "u_acc.sum[3]$_DFF_P_" in output, output
            return output

        def input_moved():
            design = layout()
            design["nets"]["spare_g001_hi"].remove(("spare_g001_nand2_0", "B"))
            design["nets"]["_0005_"].append(("spare_g001_nand2_0", "B"))
            output = self.failing("input_moved", {"connections"}, design)
            assert "spare_g001_nand2_0/B is on _0005_, not spare_g001_hi" in output, output
            return output

        def resized():
            design = layout()
            design["components"]["spare_g000_inv_0"][0] = "INVx1_ASAP7_75t_R"
            output = self.failing("resized", {"groups"}, design)
            assert "spare_g000_inv_0 is INVx1_ASAP7_75t_R, not INVx2_ASAP7_75t_R" in output, output
            return output

        def output_used():
            design = layout()
            design["nets"]["_0006_"].append(("spare_g001_inv_0", "Y"))
            output = self.failing("output_used", {"connections"}, design)
            assert "spare_g001_inv_0/Y drives _0006_" in output, output
            return output

        def tie_feeds_logic():
            design = layout()
            design["nets"]["_0006_"].remove(("_101_", "A"))
            design["nets"]["spare_g001_hi"].append(("_101_", "A"))
            output = self.failing("tie_feeds_logic", {"connections"}, design)
            assert "spare_g001_hi reaches _101_/A" in output, output
            return output

        def kind_missing():
            design = layout()
            del design["components"]["spare_g001_xor2_0"]
            design["nets"]["spare_g001_lo"] = [c for c in design["nets"]["spare_g001_lo"] if c[0] != "spare_g001_xor2_0"]
            output = self.failing("kind_missing", {"groups", "reach", "control reach"}, design)
            assert "group 001 lacks xor2_0" in output, output
            return output

        def in_channel():
            output = self.failing("in_channel", {"places"}, moved("spare_g000_nor2_1", 85.0, 40.0))
            assert "spare_g000_nor2_1 is in the channel" in output, output
            return output

        # A channel that the settings open takes groups, and only that one.
        def in_open_channel():
            outputs = []
            for pattern, opened in (("u_acc.u_acc_0.*", True), ("u_pose_store.*", False)):
                settings = self.out / f"open_{opened}.tcl"
                settings.write_text(SETTINGS.read_text() + f"set layout(spare_open_channels) {{{pattern}}}\n")
                status, output, verdicts = self.run(f"in_open_channel_{opened}",
                                                    moved("spare_g000_nor2_1", 85.0, 40.0), settings=settings)
                places = "ok" if opened else "FAIL"
                assert status == (0 if opened else 1) and verdicts["places"] == places, output
                assert f"in a closed channel ({0 if opened else 1} of 1)" in output, output
                outputs.append(output)
            return "\n".join(outputs)

        def not_fixed():
            design = layout()
            design["components"]["spare_g001_aoi21_0"][1] = "PLACED"
            output = self.failing("not_fixed", {"fixed"}, design)
            assert "spare_g001_aoi21_0 is PLACED" in output, output
            return output

        def in_notch():
            output = self.failing("in_notch", {"places"}, moved("spare_g002_nand2_1", 170.0, 90.0))
            assert "spare_g002_nand2_1 is outside the L core" in output, output
            return output

        def over_macro():
            output = self.failing("over_macro", {"places"}, moved("spare_g002_flop_1", 110.0, 30.0))
            assert "spare_g002_flop_1 is over u_acc.u_acc_0.u_ram" in output, output
            return output

        def near_port():
            output = self.failing("near_port", {"places"}, moved("spare_g000_inv_0", 5.0, 60.3))
            assert re.search(r"spare_g000_inv_0 is [\d.]+ um from port clk", output), output
            return output

        def control_far():
            design = layout()
            design["components"]["u_csr.ctrl_enable$_DFFE_PP_"][2:] = position(20.0, 52.0)
            output = self.failing("control_far", {"control reach"}, design)
            assert f"1 of 4 control registers outside the channels beyond {CONTROL_REACH:.1f} um" in output, output
            return output

        def stray_name():
            design = layout()
            design["components"]["spare_g009_extra"] = cell("NAND2x1", 40.0, 70.0, "FIXED")
            output = self.failing("stray_name", {"groups"}, design)
            assert "spare_g009_extra is no member of a group" in output, output
            return output

        def no_spares():
            design = layout()
            design["components"] = {n: c for n, c in design["components"].items() if not n.startswith(PREFIX)}
            design["nets"] = {n: c for n, c in design["nets"].items() if not n.startswith(PREFIX)}
            status, output, verdicts = self.run("no_spares", design)
            assert status == 1 and verdicts.get("groups") == "FAIL" and "no instance is named spare_g*" in output, \
                output
            return output

        def unparsed_net():
            text = render(layout()).replace("( spare_g000_inv_0 A )", "( spare_g000_inv_0 A ) SHORTED", 1)
            status, output, verdicts = self.run("unparsed_net", text=text)
            assert status == 2 and not verdicts and "unparsed connections of net spare_g000_hi" in output, output
            return output

        def turned_pin():
            text = render(layout()).replace("+ FIXED ( 72 60000 ) N ;", "+ FIXED ( 72 60000 ) S ;", 1)
            status, output, verdicts = self.run("turned_pin", text=text)
            assert status == 2 and not verdicts and "pin clk is placed S" in output, output
            return output

        def unparsed_component():
            text = render(layout()).replace(" FIXED ( ", " SOURCE DIST + FIXED ( ", 1).replace(" SOURCE DIST ", " SOURCE FOUND ")
            status, output, verdicts = self.run("unparsed_component", text=text)
            assert status == 2 and not verdicts and "unparsed component" in output, output
            return output

        def wrong_count():
            text = render(layout())
            text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;", text, flags=re.M)
            status, output, verdicts = self.run("wrong_count", text=text)
            assert status == 2 and not verdicts and "COMPONENTS gives" in output, output
            return output

        def no_channels():
            floorplan = self.out / "no_channels.json"
            floorplan.write_text(json.dumps({"macros": []}))
            status, output, verdicts = self.run("no_channels", floorplan=floorplan)
            assert status == 2 and not verdicts and "lists no channels" in output, output
            return output

        return [good, group_removed, input_moved, kind_missing, in_channel, in_open_channel, not_fixed, at_the_limit, shared_group,
                resized, output_used, tie_feeds_logic, in_notch, over_macro, near_port, control_far, stray_name,
                no_spares, unparsed_net, unparsed_component, turned_pin, wrong_count, no_channels]


# Reserved sites
# spare_sites.py on the synthetic L: the boxes reserved before global
# placement take the base lattice's groups after the stitch, and a box that
# the site search would not give again stops the stage.
SITE = 0.054
ROW = 0.27


def floor_inputs(fixed=()):
    width, height, notch_x, notch_y = DIE
    rows = []
    y, number = 2.16, 0
    while y + ROW <= height - 2.16 + 1e-6:
        east = width - 2.16 if y + ROW <= notch_y + 1e-6 else notch_x - 2.16
        rows.append({"x0": 2.16, "x1": east, "y": round(y, 3), "orient": "FS" if number % 2 else "N"})
        y += ROW
        number += 1
    macro_width, macro_height = read_lef([KIT_LEF / "fakeram7_64x256.lef"])["fakeram7_64x256"]["size"]
    return {
        "site_width": SITE, "row_height": ROW,
        "widths": {f"{name}{SUFFIX}": size for name, size in WIDTHS.items()},
        "rows": rows,
        "fixed": [list(box) for box in fixed],
        "macros": [{"box": [100.0, 10.0, 100.0 + macro_width, 10.0 + macro_height], "pins": "west"}],
        "pins": [[0.072, 60.0], [0.072, 62.0], [0.072, 30.0], [30.0, 0.072]],
        "registers": [[name, x, y] for name, _, x, y in REGISTERS],
    }


def spare_sites(out, name, inputs, *options):
    path = out / f"{name}_inputs.json"
    path.write_text(json.dumps(inputs))
    command = [sys.executable, str(ROOT / "scripts" / "spare_sites.py"), "--inputs", str(path),
               "--floorplan", str(out / "floorplan.json"), "--settings", str(SETTINGS), *map(str, options)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def group_boxes(places, widths):
    """Footprint of each group in a spare_places.txt, from its cells."""
    boxes = {}
    for line in Path(places).read_text().splitlines():
        name, master, x, y, _ = line.split()
        group = re.match(r"(%s\d{3})_" % PREFIX, name).group(1)
        x, y = float(x), float(y)
        x0, y0, x1, y1 = boxes.get(group, (x, y, x, y))
        boxes[group] = (min(x0, x), min(y0, y), max(x1, x + widths[master]), max(y1, y + ROW))
    return {tuple(round(v, 3) for v in box): group for group, box in boxes.items()}


class Reserve:
    def __init__(self, out):
        self.out = out
        (out / "floorplan.json").write_text(json.dumps({"channels": [CHANNEL]}))
        self.reserved = out / "reserved.json"

    def reserve(self):
        status, output = spare_sites(self.out, "reserve", floor_inputs(), "--reserve", self.reserved)
        assert status == 0, output
        return read_boxes(self.reserved)

    def place(self, name, inputs, reserved):
        places, groups = self.out / f"{name}_places.txt", self.out / f"{name}_groups.json"
        status, output = spare_sites(self.out, name, inputs, "--reserved", reserved, "--out", places,
                                     "--groups", groups)
        return status, output, places, groups

    def cases(self):
        def reserved_filled():
            boxes = self.reserve()
            assert boxes and all(abs(y1 - y0 - 2 * ROW) < 1e-6 and abs(x0 / SITE - round(x0 / SITE)) < 1e-6
                                 for x0, y0, x1, y1 in boxes), boxes
            status, output, places, groups = self.place("reserved_filled", floor_inputs(), self.reserved)
            assert status == 0, output
            summary = json.loads(groups.read_text())
            filled = group_boxes(places, floor_inputs()["widths"])
            assert summary["reserved"] == summary["lattice"] == len(boxes), (summary, boxes)
            assert all(box in filled for box in boxes), (boxes, sorted(filled))
            flagged = sorted(g["group"] for g in summary["groups"] if g["reserved"])
            assert flagged == sorted(filled[box] for box in boxes), (flagged, boxes)
            return f"{len(boxes)} reserved boxes filled by {', '.join(flagged)} of {len(filled)} groups"

        def reserved_box_moved():
            boxes = self.reserve()
            x0, y0, x1, y1 = boxes[0]
            spoilt = self.out / "reserved_moved.json"
            spoilt.write_text(json.dumps({"boxes": [[x0 + SITE, y0, x1 + SITE, y1]] + [list(b) for b in boxes[1:]]}))
            status, output, _, _ = self.place("reserved_box_moved", floor_inputs(), spoilt)
            assert status == 1 and f"1 of its boxes not among them, such as [{x0:.3f}, {y0:.3f}" in output, output
            return output

        # A fixed cell on a reserved site after the reservation changes the
        # floor, so the base lattice's sites no longer agree.
        def floor_changed():
            boxes = self.reserve()
            x0, y0, x1, y1 = boxes[-1]
            tap = (x0 + 1.0, y0, x0 + 1.0 + WIDTHS["TAPCELL"], y0 + ROW)
            status, output, _, _ = self.place("floor_changed", floor_inputs([tap]), self.reserved)
            assert status == 1 and "boxes not among them" in output, output
            return output

        return [reserved_filled, reserved_box_moved, floor_changed]


# Synthetic ECO
# Two spares carry new logic in the base layout. spare_g000_nand2_0 gates
# _0005_ (B stays tied high) onto a new net that _101_/A moves to, and
# spare_g002_inv_1 inverts _0007_ for u_acc._200_/A1.
ECO_RULES = ("groups", "connections", "base cells", "used spares", "moved pins", "fixed", "places")
MAP_HEADER = "spare,cell,function,pins,group,distance_um"
MOVED_HEADER = "instance,pin,old_net,new_net,reason"
INV_TIE = next(tie for kind, _, _, tie, _ in MIX if kind == "inv")


def eco_layout():
    design = layout()
    nets = design["nets"]
    nets["spare_g000_hi"].remove(("spare_g000_nand2_0", "A"))
    nets["_0005_"].append(("spare_g000_nand2_0", "A"))
    nets["_0006_"].remove(("_101_", "A"))
    nets["u_front.eco_hold[0]"] = [("spare_g000_nand2_0", "Y"), ("_101_", "A")]
    nets[f"spare_g002_{INV_TIE}"].remove(("spare_g002_inv_1", "A"))
    nets["_0007_"].remove(("u_acc._200_", "A1"))
    nets["_0007_"].append(("spare_g002_inv_1", "A"))
    nets["eco_a1_n"] = [("spare_g002_inv_1", "Y"), ("u_acc._200_", "A1")]
    return design


# The test map gives the distance to the farthest cell origin on the nets.
def origin_distance(design, spare, nets):
    _, _, sx, sy, _ = design["components"][spare]
    return max(abs(x - sx) + abs(y - sy) for net in nets for name, _ in design["nets"][net]
               if not name.startswith(PREFIX) and name != "PIN"
               for _, _, x, y, _ in [design["components"][name]]) / 1000


def eco_tables(out, name, design, cell_inv="INVx2_ASAP7_75t_R", pins_nand="A=_0005_ Y=u_front.eco_hold\\[0\\]",
               old_a1="_0007_"):
    spare_map = out / f"{name}_map.csv"
    spare_map.write_text("\n".join([
        "# spare cells of a synthetic ECO", MAP_HEADER,
        f"spare_g000_nand2_0,NAND2x1_ASAP7_75t_R,gate _0005_ for _101_,{pins_nand},spare_g000,"
        f"{origin_distance(design, 'spare_g000_nand2_0', ['_0005_', 'u_front.eco_hold[0]']):.3f}",
        f"spare_g002_inv_1,{cell_inv},\"invert A1 of u_acc._200_, the tie\",A=_0007_ Y=eco_a1_n,spare_g002,"
        f"{origin_distance(design, 'spare_g002_inv_1', ['_0007_', 'eco_a1_n']):.3f}", ""]))
    moved = out / f"{name}_moved.csv"
    moved.write_text("\n".join([MOVED_HEADER, "_101_,A,_0006_,u_front.eco_hold\\[0\\],buffer takes the gated value",
                                f"u_acc._200_,A1,{old_a1},eco_a1_n,AO22 takes the inverted tie", ""]))
    return spare_map, moved


class SyntheticEco(Synthetic):
    def __init__(self, out):
        super().__init__(out)
        self.base = out / "eco_base.def"
        self.base.write_text(render(layout()))

    def run_eco(self, name, design, **table_options):
        path = self.out / f"{name}.def"
        path.write_text(render(design))
        spare_map, moved = eco_tables(self.out, name, eco_layout(), **table_options)
        remaining = self.out / f"{name}_remaining.csv"
        return check(path, self.floorplan, self.lefs, table=self.out / f"{name}_groups.csv",
                     eco=["--base", self.base, "--map", spare_map, "--moved", moved, "--remaining", remaining])

    def failing_eco(self, name, expected, design, message, **table_options):
        status, output, verdicts = self.run_eco(name, design, **table_options)
        failed = {rule for rule, verdict in verdicts.items() if verdict == "FAIL"}
        assert status == 1 and set(verdicts) == set(ECO_RULES) and failed == expected and message in output, \
            f"{name}: exit {status}, failed {sorted(failed)}, expected {sorted(expected)} and {message!r}\n{output}"
        return output

    def cases(self):
        def eco_good():
            status, output, verdicts = self.run_eco("eco_good", eco_layout())
            assert status == 0 and verdicts == {rule: "ok" for rule in ECO_RULES}, output
            assert "used spares: 2 in 2 groups: spare_g000 nand2_0; spare_g002 inv_1" in output, output
            assert re.search(r"^\s+nand2\s+6\s+1\s+5$", output, re.M) and re.search(r"^\s+inv\s+6\s+1\s+5$", output, re.M), \
                output
            assert re.search(r"^info  reach of the unused spares: \d+ of 8 registers", output, re.M), output
            assert f"{3 * GROUP_CELLS - 2} of {3 * GROUP_CELLS} spare cells remain" in output, output
            lines = (self.out / "eco_good_remaining.csv").read_text().splitlines()
            assert lines[0].startswith("# written by scripts/check_spares.py") and len(lines) == 3 * GROUP_CELLS, lines[:3]
            assert not any(line.startswith(("spare_g000_nand2_0,", "spare_g002_inv_1,")) for line in lines), lines

            # The group table counts the remaining spares only
            with open(self.out / "eco_good_groups.csv") as handle:
                cells = {row["group"]: int(row["cells"]) for row in csv.DictReader(handle)}
            assert cells == {"spare_g000": GROUP_CELLS - 1, "spare_g001": GROUP_CELLS,
                             "spare_g002": GROUP_CELLS - 1}, cells
            return output

        def eco_listed_pin_on_wrong_net():
            design = eco_layout()
            design["nets"]["_0005_"].remove(("spare_g000_nand2_0", "A"))
            design["nets"]["_0006_"].append(("spare_g000_nand2_0", "A"))
            return self.failing_eco("eco_wrong_net", {"used spares"}, design,
                                    "spare_g000_nand2_0/A is on _0006_, not _0005_")

        def eco_unlisted_input_cut():
            design = eco_layout()
            design["nets"]["spare_g000_hi"].remove(("spare_g000_nand2_0", "B"))
            return self.failing_eco("eco_input_cut", {"used spares"}, design,
                                    "spare_g000_nand2_0/B is not in the map and on no net, not spare_g000_hi")

        def eco_moved_pin_on_old_net():
            design = eco_layout()
            design["nets"]["u_front.eco_hold[0]"].remove(("_101_", "A"))
            design["nets"]["_0006_"].append(("_101_", "A"))
            return self.failing_eco("eco_pin_not_moved", {"moved pins"}, design,
                                    "_101_/A is on _0006_, not u_front.eco_hold[0]")

        def eco_used_spare_moved():
            design = eco_layout()
            design["components"]["spare_g000_nand2_0"][2] += 54
            return self.failing_eco("eco_spare_moved", {"used spares", "base cells"}, design,
                                    "spare_g000_nand2_0 is NAND2x1_ASAP7_75t_R FIXED")

        def eco_other_spare_used():
            design = eco_layout()
            design["nets"]["spare_g001_lo"].remove(("spare_g001_nor2_0", "A"))
            design["nets"]["_0005_"].append(("spare_g001_nor2_0", "A"))
            return self.failing_eco("eco_other_spare", {"connections"}, design,
                                    "spare_g001_nor2_0/A is on _0005_, not spare_g001_lo")

        def eco_map_wrong_cell():
            return self.failing_eco("eco_wrong_cell", {"used spares"}, eco_layout(),
                                    "spare_g002_inv_1 is INVx2_ASAP7_75t_R, not INVx1_ASAP7_75t_R",
                                    cell_inv="INVx1_ASAP7_75t_R")

        def eco_moved_from_wrong_net():
            return self.failing_eco("eco_wrong_old_net", {"moved pins"}, eco_layout(),
                                    "u_acc._200_/A1 was on _0007_ in the base, not _0006_", old_a1="_0006_")

        def eco_cell_added():
            design = eco_layout()
            design["components"]["eco_buffer"] = cell("BUFx2", 60.0, 50.0)
            return self.failing_eco("eco_cell_added", {"base cells"}, design, "eco_buffer is new")

        def eco_unparsed_map():
            status, output, verdicts = self.run_eco("eco_unparsed_map", eco_layout(), pins_nand="A:_0005_")
            assert status == 2 and not verdicts and "pins are not distinct PIN=NET pairs" in output, output
            return output

        return [eco_good, eco_listed_pin_on_wrong_net, eco_unlisted_input_cut, eco_moved_pin_on_old_net,
                eco_used_spare_moved, eco_other_spare_used, eco_map_wrong_cell, eco_moved_from_wrong_net,
                eco_cell_added, eco_unparsed_map]


# Routed layout

# The routed cases read the settings of the part whose DEF they spoil.
routed_settings = SETTINGS


def routed(out, def_path, floorplan, lefs):
    status, output, verdicts = check(def_path, floorplan, lefs, settings=routed_settings)
    assert status == 0, f"the routed layout fails the check, so a spoilt copy shows nothing\n{output}"

    # The check names the groups that alone reach some register with a
    # kind. Without the first of them, exactly those registers fall beyond.
    found = re.search(r"groups hold the only spare of a kind within [\d.]+ um of some register: %s(\d{3}) for (\d+)"
                      % PREFIX, output)
    assert found, f"every register has two groups within reach, so no single group can be missed\n{output}"
    number, alone = int(found.group(1)), int(found.group(2))
    copy_path = out / "routed_group_removed.def"
    copy_path.write_text(remove_group(Path(def_path).read_text(), number))
    status, spoilt, verdicts = check(copy_path, floorplan, lefs, settings=routed_settings)
    failed = {rule for rule, verdict in verdicts.items() if verdict == "FAIL"}
    line = re.search(r"^\S+\s+reach:.*$", spoilt, re.M)
    assert status == 1 and failed and failed <= {"reach", "control reach"} and line \
        and line.group(0).startswith(f"FAIL  reach: {alone} of "), \
        f"without {PREFIX}{number:03d}, alone for {alone} registers: exit {status}\n{spoilt}"
    copy_path.unlink()
    return f"the routed layout passes; without {PREFIX}{number:03d}, alone for {alone} registers, it fails:\n{line.group(0)}"


# Reserved sites of the routed layout
# Every box reserved before global placement holds one whole group in the
# routed DEF. The same search on a list with one box a site off must miss it.
def unfilled(design, masters, boxes):
    extents = {}
    for name, (master, _, x, y, _) in design["components"].items():
        found = re.match(r"(%s\d{3})_" % PREFIX, name)
        if found:
            width, height = masters[master]["size"]
            x0, y0, x1, y1 = extents.get(found.group(1), (x, y, x + width, y + height))
            extents[found.group(1)] = (min(x0, x), min(y0, y), max(x1, x + width), max(y1, y + height))
    filled = {tuple(round(v, 3) for v in box) for box in extents.values()}
    return [box for box in boxes if box not in filled]


def routed_reserved(out, def_path, reserved, lefs):
    boxes = read_boxes(reserved)
    assert boxes, f"{reserved} holds no box, so there is nothing to find in the routed layout"
    design = read_def(def_path)
    masters = read_lef(lefs)
    missing = unfilled(design, masters, boxes)
    assert not missing, f"{len(missing)} of {len(boxes)} reserved boxes hold no group, such as " \
        "[%.3f, %.3f, %.3f, %.3f]" % missing[0]
    x0, y0, x1, y1 = boxes[0]
    shifted = [(round(x0 + SITE, 3), y0, round(x1 + SITE, 3), y1)] + boxes[1:]
    missing = unfilled(design, masters, shifted)
    assert missing == shifted[:1], f"a box one site off is not reported: {missing}"
    return f"{len(boxes)} reserved boxes hold a group each, and one moved by a site holds none: " \
        "[%.3f, %.3f, %.3f, %.3f]" % missing[0]


# ECO on a copy of the routed DEF
# The first group's inv_0 takes over the first net whose first pin is an A
# input, and that pin moves to a new net driven by the spare's output.
def routed_eco(out, def_path, floorplan, lefs):
    text = Path(def_path).read_text()
    spare = f"{PREFIX}000_inv_0"
    found = re.search(r"^    - ([^\s]+) \( ([^\s()]+) A \)", text[text.index("\nNETS "):], re.M)
    assert found and not found.group(2).startswith(PREFIX), "no net with an A input first"
    net, instance = found.groups()
    assert text.count(f"( {spare} A )") == 1 and text.count(f"( {instance} A )") == 1, (spare, instance)
    positions = {name: (int(x), int(y)) for name, x, y in
                 re.findall(r"^    - (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}
    joined = re.search(r"^    - %s ((?:\(\s*\S+\s+\S+\s*\)\s*)+)" % re.escape(net), text, re.M).group(1)
    members = [name for name, _ in re.findall(r"\( (\S+) (\S+) \)", joined) if name != "PIN"]
    sx, sy = positions[spare]
    distance = max(abs(positions[m][0] - sx) + abs(positions[m][1] - sy) for m in members) / 1000

    def edited(move):
        eco = text.replace(f"( {spare} A )", "")
        if move:
            eco = eco.replace(f"( {instance} A )", f"( {spare} A )")
            joined = f"( {spare} Y ) ( {instance} A )"
        else:
            eco = eco.replace(f"( {instance} A )", f"( {instance} A ) ( {spare} A )")
            joined = f"( {spare} Y )"
        count = int(re.search(r"^NETS (\d+) ;", eco, re.M).group(1))
        eco = re.sub(r"^NETS \d+ ;", f"NETS {count + 1} ;", eco, count=1, flags=re.M)
        return eco.replace("\nEND NETS", f"\n    - eco_test_inv {joined} + USE SIGNAL ;\nEND NETS", 1)

    spare_map = out / "routed_eco_map.csv"
    spare_map.write_text(f"# distance to the farthest cell origin\n{MAP_HEADER}\n{spare},INVx2_ASAP7_75t_R,"
                         f"invert {net} for {instance},A={net} Y=eco_test_inv,{PREFIX}000,{distance:.3f}\n")
    moved = out / "routed_eco_moved.csv"
    moved.write_text(f"{MOVED_HEADER}\n{instance},A,{net},eco_test_inv,takes the inverted value\n")
    options = ["--base", def_path, "--map", spare_map, "--moved", moved]
    outputs = []
    for name, move, expected in (("routed_eco", True, set()), ("routed_eco_pin_not_moved", False, {"moved pins"})):
        copy_path = out / f"{name}.def"
        copy_path.write_text(edited(move))
        status, output, verdicts = check(copy_path, floorplan, lefs, eco=options, settings=routed_settings)
        copy_path.unlink()
        failed = {rule for rule, verdict in verdicts.items() if verdict == "FAIL"}
        assert status == (1 if expected else 0) and set(verdicts) == set(ECO_RULES) and failed == expected, \
            f"{name}: exit {status}, failed {sorted(failed)}, expected {sorted(expected)}\n{output}"
        outputs += [line for line in output.splitlines() if line.startswith(("FAIL", "info  reach", "      used"))]
    return "\n".join(outputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "tests" / "spare_check"))
    parser.add_argument("--def", dest="def_file", help="routed DEF with spares, to be shown failing without a group")
    parser.add_argument("--floorplan", help="floorplan.json beside the routed DEF")
    parser.add_argument("--lef", nargs="+", help="LEF files for the routed DEF (default: the kit's)")
    parser.add_argument("--reserved", help="spare_reserved.json beside the routed DEF")
    parser.add_argument("--settings", help="layout settings of the routed DEF's part (default: the compact part's)")
    args = parser.parse_args()
    global routed_settings
    if args.settings:
        routed_settings = Path(args.settings).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not (KIT_LEF / "asap7sc7p5t_28_R_1x_220121a.lef").is_file():
        print(f"FAIL: no kit cell LEF in {KIT_LEF}")
        return 1

    reserve = out / "reserve"
    reserve.mkdir(exist_ok=True)
    tests = Synthetic(out).cases() + SyntheticEco(out).cases() + Reserve(reserve).cases()
    if args.def_file:
        lefs = args.lef or [KIT_LEF / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                                       "asap7sc7p5t_28_L_1x_220121a.lef",
                                                       "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef")]
        floorplan = args.floorplan or Path(args.def_file).parent / "floorplan.json"

        def routed_group_removed():
            return routed(out, args.def_file, floorplan, lefs)

        def routed_eco_copy():
            return routed_eco(out, args.def_file, floorplan, lefs)

        def routed_reserved_sites():
            return routed_reserved(out, args.def_file, args.reserved or Path(args.def_file).parent / "spare_reserved.json",
                                   lefs)

        tests += [routed_group_removed, routed_eco_copy, routed_reserved_sites]
    failures = 0
    for test in tests:
        name = test.__name__
        try:
            output = test()
            print(f"PASS {name}")
            if name.startswith("routed"):
                print(output)
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
