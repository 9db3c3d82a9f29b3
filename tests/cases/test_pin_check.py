#!/usr/bin/env python3
"""Cases for scripts/pin_table.py and scripts/check_pins.py (python3 tests/cases/test_pin_check.py [--out DIR] [--def
FINAL_DEF --table CSV --mode order|place [--settings TCL]])."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from check_pins import read_table  # noqa: E402
from pin_table import ORIENTATIONS, place_pins, read_def, sides_of, unescape  # noqa: E402

# Synthetic block
# An L of 200 x 120 um with its notch above y = 80 east of x = 140. Inputs
# sit on the west edge on M4 and M6, outputs on the south edge on M5 and M7,
# one output on the north edge and one input on the east edge. The compact
# block is the same L cut to 180 x 110 um with a 50 x 40 um notch, its north
# and east pins moved in with the edges.
OUTLINE = [(0, 0), (0, 120000), (140000, 120000), (140000, 80000), (200000, 80000), (200000, 0)]
COMPACT_OUTLINE = [(0, 0), (0, 110000), (130000, 110000), (130000, 70000), (180000, 70000), (180000, 0)]
SETTINGS = {"die_width": "200.000", "die_height": "120.000", "notch_width_um": "60.000", "notch_height_um": "40.000"}
COMPACT_SETTINGS = {"die_width": "180.000", "die_height": "110.000", "notch_width_um": "50.000",
                    "notch_height_um": "40.000"}
WEST = "( -150 -12 ) ( 150 12 )"
SOUTH = "( -12 -150 ) ( 12 150 )"
PINS = [
    ("clk", "INPUT", "M4", WEST, 150, 60048),
    ("rst_n", "INPUT", "M6", WEST, 150, 61040),
    ("s_axis_tdata[0]", "INPUT", "M4", WEST, 150, 20016),
    ("s_axis_tdata[1]", "INPUT", "M4", WEST, 150, 20112),
    ("s_axis_tvalid", "INPUT", "M6", WEST, 150, 21040),
    ("m_axis_tdata[0]", "OUTPUT", "M5", SOUTH, 30036, 150),
    ("m_axis_tdata[1]", "OUTPUT", "M7", SOUTH, 30256, 150),
    ("m_axis_tvalid", "OUTPUT", "M5", SOUTH, 30468, 150),
    ("irq", "OUTPUT", "M5", SOUTH, 70036, 119850),
    ("scan_en", "INPUT", "M4", WEST, 199850, 40080),
]
TRACK_STEP = {"M4": 48, "M5": 48, "M6": 64, "M7": 64}


def render(pins=PINS, outline=OUTLINE, extra_option=None):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN feu ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in outline) + " ;",
             "TRACKS Y 12 DO 2500 STEP 48 LAYER M4 ;", "TRACKS X 12 DO 4166 STEP 48 LAYER M5 ;",
             "COMPONENTS 1 ;", "    - _100_ BUFx2_ASAP7_75t_R + PLACED ( 5000 5400 ) N ;", "END COMPONENTS",
             f"PINS {len(pins) + 1} ;",
             "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER",
             "      + PORT",
             "        + LAYER M7 ( -272 -60000 ) ( 272 60000 )",
             "        + LAYER M7 ( -10272 -60000 ) ( -9728 60000 )",
             "        + FIXED ( 100000 60000 ) N ;"]
    for name, direction, layer, shape, x, y in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT",
                  f"        + LAYER {layer} {shape}",
                  f"        + FIXED ( {x} {y} ) N ;"]
        if extra_option and name == extra_option[0]:
            lines[-1:] = [extra_option[1], lines[-1]]
    lines += ["END PINS", "NETS 1 ;", "    - clk ( PIN clk ) ( _100_ A ) + USE SIGNAL ;", "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def replaced(name, pins=PINS, **changes):
    rows = []
    for pin in pins:
        row = dict(zip(("name", "direction", "layer", "shape", "x", "y"), pin))
        if row["name"] == name:
            row.update(changes)
        rows.append(tuple(row.values()))
    return rows


def swapped(first, second, pins=PINS):
    places = {pin[0]: pin[4:] for pin in pins if pin[0] in (first, second)}
    other = {first: second, second: first}
    return [pin[:4] + places[other[pin[0]]] if pin[0] in other else pin for pin in pins]


COMPACT_PINS = replaced("scan_en", x=179850, pins=replaced("irq", y=109850))


def write_settings(path, values):
    path.write_text("# Outline of a synthetic block\n"
                    + "".join(f"set layout({name}) {value}\n" for name, value in values.items()))
    return path


def run(command):
    result = subprocess.run([sys.executable] + [str(part) for part in command], capture_output=True, text=True,
                            timeout=900)
    return result.returncode, result.stdout + result.stderr


def check(def_path, table, ports=(), mode="place", settings=None):
    command = [ROOT / "scripts" / "check_pins.py", "--def", def_path, "--table", table, "--mode", mode]
    if settings:
        command += ["--settings", settings]
    if ports:
        command += ["--ports", *ports]
    return run(command)


def port_entry(name, direction, slack, wire_delay=0.3, logic_delay=180.0):
    entry = {"name": name, "direction": direction.lower(), "net_cell_pins": 1, "wire_length_um": 4.2, "slack_ps": slack,
             "clock": None, "startpoint": None, "endpoint": None, "cell_pin": None, "wire_delay_ps": None,
             "distance_um": None, "path_delay_ps": None, "logic_delay_ps": None}
    if slack is not None:
        inside = "u_axis_in.head_valid$_DFF_P_/D" if direction == "INPUT" else "u_axis_out.count[0]$_DFF_P_/QN"
        entry.update({"clock": "core_clk", "startpoint": name if direction == "INPUT" else inside,
                      "endpoint": inside if direction == "INPUT" else name,
                      "cell_pin": "input12/A" if direction == "INPUT" else "output40/Y",
                      "wire_delay_ps": wire_delay, "distance_um": 3.9,
                      "path_delay_ps": logic_delay + wire_delay, "logic_delay_ps": logic_delay})
    return entry


class Synthetic:
    def __init__(self, out):
        self.out = out
        self.good = out / "good.def"
        self.good.write_text(render())
        self.table = out / "pin_places_test.csv"
        status, output = run([ROOT / "scripts" / "pin_table.py", "--def", self.good, "--release", "test",
                              "--commit", "0000000", "--out", self.table])
        assert status == 0, f"the table of the synthetic DEF: exit {status}\n{output}"
        self.settings = write_settings(out / "settings.tcl", SETTINGS)
        self.compact_settings = write_settings(out / "settings_compact.tcl", COMPACT_SETTINGS)

    def write(self, name, text):
        path = self.out / f"{name}.def"
        path.write_text(text)
        return path

    def report(self, name, mode, slacks):
        path = self.out / f"ports_{name}.json"
        entries = []
        for pin_name, direction, *_ in PINS:
            entries.append(port_entry(pin_name, direction, *slacks.get(pin_name, (25.0,))))
        path.write_text(json.dumps({"mode": mode, "check": "setup", "corner": "slow", "sdc": "feu.sdc",
                                    "ports": entries}))
        return path

    def failing(self, name, text, expected, status=1, mode="place", settings=None):
        got, output = check(self.write(name, text), self.table, mode=mode, settings=settings)
        assert got == status, f"{name}: exit {got}, expected {status}\n{output}"
        for line in expected:
            assert line in output, f"{name}: no {line!r} in\n{output}"
        return output

    def order_failing(self, name, text, expected, status=1, settings=None):
        return self.failing(f"order_{name}", text, expected, status, "order", settings or self.settings)

    def order_passing(self, name, text, settings=None):
        status, output = check(self.write(f"order_{name}", text), self.table, mode="order",
                               settings=settings or self.settings)
        assert status == 0 and "PASS" in output and f"{len(PINS)} pins keep the edge, layer and order" in output, \
            f"{name}: exit {status}\n{output}"
        return output

    def cases(self):
        def table_contents():
            table = read_table(self.table)
            text = self.table.read_text()
            assert text.startswith("# Pin places of feu release test, generated by scripts/pin_table.py"), text[:200]
            assert "release commit 0000000), sha256 " in text and "make pin-table PIN_TABLE_DEF=" in text, text[:600]
            assert table["outline"] == OUTLINE and table["units"] == 1000, table["outline"]
            assert len(table["pins"]) == len(PINS) and "VDD" not in table["pins"], sorted(table["pins"])
            clk, irq, east = table["pins"]["clk"], table["pins"]["irq"], table["pins"]["scan_en"]
            assert clk["rectangle"] == (0, 60036, 300, 60060) and clk["edge"] == "west" and clk["side"] == 0, clk
            assert irq["edge"] == "north" and irq["side"] == 1 and irq["order"] == 0, irq
            assert east["edge"] == "east" and east["side"] == 4, east
            west = sorted((pin for pin in table["pins"].values() if pin["side"] == 0), key=lambda p: p["order"])
            assert [pin["name"] for pin in west] == ["s_axis_tdata[0]", "s_axis_tdata[1]", "s_axis_tvalid", "clk",
                                                     "rst_n"], west
            south = table["pins"]["m_axis_tvalid"]
            assert south["edge"] == "south" and south["side"] == 5 and south["order"] == 2, south
            assert "m_axis_tdata[1],OUTPUT,M7,south,5,1,30244,0,30268,300,30.244,0.000,30.268,0.300" in text
            return f"{len(table['pins'])} pins"

        def orientations():
            expected = {"N": (1000, 2000, 1010, 2030), "S": (990, 1970, 1000, 2000), "W": (970, 2000, 1000, 2010),
                        "E": (1000, 1990, 1030, 2000), "FN": (990, 2000, 1000, 2030), "FS": (1000, 1970, 1010, 2000),
                        "FW": (970, 1990, 1000, 2000), "FE": (1000, 2000, 1030, 2010)}
            assert set(expected) == set(ORIENTATIONS)
            for orientation, rectangle in expected.items():
                port = {"shapes": [("LAYER", "M4", [(0, 0), (10, 30)])], "place": ((1000, 2000), orientation)}
                design = {"units": 1000, "outline": OUTLINE, "pins": {"p": {
                    "name": "p", "direction": "INPUT", "use": "SIGNAL", "line": "test", "ports": [port]}}}
                placed, _ = place_pins(design)
                assert placed["p"]["rectangle"] == rectangle, (orientation, placed["p"]["rectangle"], rectangle)
            design = read_def(self.write("turned", render(replaced("clk", shape="( -12 -150 ) ( 12 150 )"))
                                         .replace("FIXED ( 150 60048 ) N", "FIXED ( 150 60048 ) E")))
            placed, _ = place_pins(design)
            assert placed["clk"]["rectangle"] == (0, 60036, 300, 60060), placed["clk"]
            return "eight orientations"

        def equal():
            status, output = check(self.good, self.table)
            assert status == 0 and "PASS" in output and f"{len(PINS)} pins equal" in output \
                and "supply pins VDD not compared" in output, f"exit {status}\n{output}"
            return output

        def turned_pin_equal():
            text = render(replaced("clk", shape="( -12 -150 ) ( 12 150 )")).replace(
                "FIXED ( 150 60048 ) N", "FIXED ( 150 60048 ) W")
            status, output = check(self.write("turned_equal", text), self.table)
            assert status == 0, f"a pin written turned with the same rectangle: exit {status}\n{output}"
            return output

        def moved_one_track():
            text = render(replaced("s_axis_tdata[1]", y=20112 + TRACK_STEP["M4"]))
            return self.failing("moved", text, ["changed s_axis_tdata[1]: rectangle (0 20148 300 20172), "
                                                "table (0 20100 300 20124)", "FAIL, 1 differences"])

        def moved_past_neighbour():
            text = render(replaced("s_axis_tdata[0]", y=20112 + 2 * TRACK_STEP["M4"]))
            return self.failing("reordered", text, ["changed s_axis_tdata[0]: order 1, table 0",
                                                    "changed s_axis_tdata[1]: order 0, table 1"])

        def moved_off_edge():
            text = render(replaced("m_axis_tvalid", y=5150))
            return self.failing("off_edge", text, ["changed m_axis_tvalid: edge none, table south"])

        def other_layer():
            text = render(replaced("clk", layer="M6"))
            return self.failing("layer", text, ["changed clk: layer M6, table M4", "FAIL, 1 differences"])

        def missing_pin():
            text = render([pin for pin in PINS if pin[0] != "m_axis_tdata[0]"])
            return self.failing("missing", text, ["missing m_axis_tdata[0]: OUTPUT M5 (30024 0 30048 300) south"])

        def extra_pin():
            text = render(PINS + [("m_axis_tdata[2]", "OUTPUT", "M5", SOUTH, 30660, 150)])
            return self.failing("extra", text, ["extra m_axis_tdata[2]: OUTPUT M5 (30648 0 30672 300) south order 3"])

        def changed_outline():
            outline = [(0, 0), (0, 120000), (140000, 120000), (140000, 80064), (200000, 80064), (200000, 0)]
            return self.failing("outline", render(outline=outline),
                                ["outline (0 0) (0 120000) (140000 120000) (140000 80064)", "FAIL, 1 differences"])

        def rectangle_outline():
            return self.failing("rectangle", render(outline=[(0, 0), (200000, 120000)]),
                                ["outline (0 0) (0 120000) (200000 120000) (200000 0), table"])

        def truncated():
            text = render()
            cut = text.index("m_axis_tdata[1]")
            outputs = [self.failing("truncated_pins", text[:cut], ["cannot check"], status=2)]
            cut = text.index("NETS 1 ;")
            outputs.append(self.failing("truncated_nets", text[:cut], ["does not end in END DESIGN"], status=2))
            return "\n".join(outputs)

        def unparsed_pin_option():
            text = render(extra_option=("rst_n", "        + SHAPE ABUTMENT"))
            return self.failing("unparsed", text, ["unparsed option + SHAPE ABUTMENT"], status=2)

        def no_pins_section():
            text = render()
            text = text[:text.index("PINS ")] + text[text.index("END PINS") + len("END PINS\n"):]
            return self.failing("no_pins", text, ["no PINS section"], status=2)

        def wrong_pin_count():
            text = render().replace(f"PINS {len(PINS) + 1} ;", f"PINS {len(PINS)} ;")
            return self.failing("count", text, [f"PINS gives {len(PINS)} pins and holds {len(PINS) + 1}"], status=2)

        def spoilt_table():
            lines = self.table.read_text().splitlines()
            row = next(index for index, line in enumerate(lines) if line.startswith("pin,clk,"))
            outputs = []
            for name, line in (("um", lines[row].replace(",60.036,", ",60.048,")),
                               ("fields", lines[row] + ",extra"), ("kind", "pins" + lines[row][3:])):
                table = self.out / f"spoilt_{name}.csv"
                table.write_text("\n".join(lines[:row] + [line] + lines[row + 1:]) + "\n")
                status, output = check(self.good, table)
                assert status == 2 and "cannot check" in output, f"table with bad {name}: exit {status}\n{output}"
                outputs.append(output.strip())
            status, output = check(self.good, self.out / "no_such_table.csv")
            assert status == 2 and "cannot check" in output, f"absent table: exit {status}\n{output}"
            return "\n".join(outputs + [output.strip()])

        def ports_met():
            reports = [self.report("met_func", "func", {"clk": (None,), "irq": (None,), "m_axis_tvalid": (3.5,)}),
                       self.report("met_shift", "shift", {"clk": (None,), "irq": (None,), "scan_en": (0.0,)})]
            for report in reports:
                content = json.loads(report.read_text())
                content["ports"][[entry["name"] for entry in content["ports"]].index("irq")]["net_cell_pins"] = 0
                report.write_text(json.dumps(content))
            status, output = check(self.good, self.table, reports)
            assert status == 0 and "no pin must move: 10 ports in 2 reports (func setup, shift setup), worst port " \
                "slack 0.0 ps at scan_en (shift setup)" in output and "2 ports without a timed path in any " \
                "report: clk irq; 1 of them reach no cell" in output, f"exit {status}\n{output}"
            return output

        def ports_negative():
            reports = [self.report("late_func", "func", {"s_axis_tdata[1]": (-12.5, 14.0, 150.0),
                                                         "m_axis_tdata[1]": (-30.0, 2.0, 420.0)}),
                       self.report("late_shift", "shift", {})]
            status, output = check(self.good, self.table, reports)
            expected = ["must move s_axis_tdata[1] (west, order 1): func setup -12.5 ps, s_axis_tdata[1] to "
                        "u_axis_in.head_valid$_DFF_P_/D; pin wire to input12/A 4.200 um routed, 3.900 um apart, "
                        "14.0 ps; cause: the pin wire, whose 14.0 ps cover the 12.5 ps missing",
                        "must move m_axis_tdata[1] (south, order 1): func setup -30.0 ps",
                        "pin wire from output40/Y",
                        "cause: the logic, 420.0 ps; the pin wire's 2.0 ps cannot cover the 30.0 ps missing",
                        "FAIL, 0 differences from", "2 pins to move"]
            assert status == 1 and all(line in output for line in expected) and "no pin must move" not in output, \
                f"exit {status}\n{output}"
            return output

        def ports_unreadable():
            good = self.report("plain", "func", {})
            lacking = self.out / "ports_lacking.json"
            report = json.loads(good.read_text())
            report["ports"] = report["ports"][1:]
            lacking.write_text(json.dumps(report))
            untimed = self.report("untimed", "func", {name: (None,) for name, *_ in PINS})
            broken = self.out / "ports_broken.json"
            broken.write_text(good.read_text()[:300])
            outputs = []
            for name, reports, message in (("absent", [self.out / "no_such_report.json"], "No such file"),
                                           ("lacking", [lacking], "ports differ from the DEF's pins, absent clk"),
                                           ("untimed", [untimed], "no port has a timed path"),
                                           ("broken", [broken], "cannot check"),
                                           ("twice", [good, good], "a second report of func setup")):
                status, output = check(self.good, self.table, reports)
                assert status == 2 and message in output, f"report {name}: exit {status}\n{output}"
                outputs.append(output.strip().splitlines()[-1])
            return "\n".join(outputs)

        def table_of_later_release():
            table = self.out / "pin_places_later.csv"
            command = "make pin-table-9-9 PIN_TABLE_DEF=<release 9.9 final.def> PIN_TABLE_COMMIT=<its commit>"
            status, output = run([ROOT / "scripts" / "pin_table.py", "--def", self.good, "--release", "9.9",
                                  "--commit", "1234567", "--out", table, "--regenerate", command])
            assert status == 0, f"exit {status}\n{output}"
            assert f"# Regenerate: {command}\n" in table.read_text(), table.read_text()[:600]
            notch = self.write("table_notch", render(replaced("m_axis_tvalid", layer="M4", shape=WEST, x=139850,
                                                              y=100080)))
            status, output = run([ROOT / "scripts" / "pin_table.py", "--def", notch, "--release", "9.9",
                                  "--commit", "1234567", "--out", self.out / "pin_places_notch.csv"])
            assert status == 2 and "1 pins on a notch edge: m_axis_tvalid" in output, f"exit {status}\n{output}"
            return output

        # Order mode
        def order_equal():
            return self.order_passing("equal", render())

        def order_compact():
            output = self.order_passing("compact", render(COMPACT_PINS, COMPACT_OUTLINE), self.compact_settings)
            assert "die 180.000 x 110.000 um, notch 50.000 x 40.000 um" in output, output
            return output

        def order_moved_along_edge():
            text = render(replaced("clk", y=40032, pins=replaced("m_axis_tdata[1]", x=30100)))
            return self.order_passing("moved_along", text)

        def order_swapped():
            outputs = [self.order_failing("swapped_west", render(swapped("s_axis_tdata[0]", "s_axis_tdata[1]")),
                                          ["order s_axis_tdata[1]: west side 0 place 0 after none, table place 1 "
                                           "after s_axis_tdata[0]", "FAIL, 1 differences"])]
            outputs.append(self.order_failing("swapped_south", render(swapped("m_axis_tdata[0]", "m_axis_tvalid")),
                                              ["order m_axis_tvalid: south side 5 place 0 after none, table "
                                               "place 2 after m_axis_tdata[1]",
                                               "order m_axis_tdata[1]: south side 5 place 1", "FAIL, 2 differences"]))
            return "\n".join(outputs)

        def order_other_edge():
            text = render(replaced("s_axis_tvalid", shape=SOUTH, x=60032, y=150))
            return self.order_failing("other_edge", text, ["changed s_axis_tvalid: edge south, table west; side 5, "
                                                           "table 0", "FAIL, 1 differences"])

        def order_notch_edge():
            east_facing = replaced("m_axis_tvalid", layer="M4", shape=WEST, x=139850, y=100080)
            north_facing = replaced("s_axis_tdata[1]", layer="M5", shape=SOUTH, x=170036, y=79850)
            outputs = [self.order_failing("notch_east", render(east_facing),
                                          ["notch m_axis_tvalid: (139700 100068 140000 100092) on notch side 2 "
                                           "(east-facing), table south side 5", "FAIL, 1 differences"]),
                       self.order_failing("notch_north", render(north_facing),
                                          ["notch s_axis_tdata[1]: (170024 79700 170048 80000) on notch side 3 "
                                           "(north-facing), table west side 0", "FAIL, 1 differences"])]
            return "\n".join(outputs)

        def order_other_layer():
            return self.order_failing("layer", render(replaced("clk", layer="M6")),
                                      ["changed clk: layer M6, table M4", "FAIL, 1 differences"])

        def order_missing_pin():
            text = render([pin for pin in PINS if pin[0] != "m_axis_tdata[0]"])
            return self.order_failing("missing", text, ["missing m_axis_tdata[0]: OUTPUT M5 south side 5 order 0",
                                                        "FAIL, 1 differences"])

        def order_extra_pin():
            text = render(PINS + [("m_axis_tdata[2]", "OUTPUT", "M5", SOUTH, 30660, 150)])
            return self.order_failing("extra", text, ["extra m_axis_tdata[2]: OUTPUT M5 (30648 0 30672 300) south"])

        def order_off_boundary():
            outputs = [self.order_failing("inside", render(replaced("m_axis_tvalid", y=5150)),
                                          ["off edge m_axis_tvalid: (30456 5000 30480 5300) touches no die "
                                           "edge, table south side 5"]),
                       self.order_failing("crossing", render(replaced("rst_n", x=0)),
                                          ["changed rst_n: (-150 61028 150 61052) crosses the die boundary at 0"])]
            return "\n".join(outputs)

        def order_wrong_outline():
            outputs = [
                # The table's own L where the settings give the compact one
                self.order_failing("table_outline", render(), [
                    "outline (0 0) (0 120000) (140000 120000) (140000 80000) (200000 80000) (200000 0), settings "
                    "give (0 0) (0 110000) (130000 110000) (130000 70000) (180000 70000) (180000 0) (die 180.000 x "
                    "110.000 um, notch 50.000 x 40.000 um)", "FAIL, 1 differences"], settings=self.compact_settings),
                self.order_failing("compact_outline", render(COMPACT_PINS, COMPACT_OUTLINE),
                                   ["outline (0 0) (0 110000) (130000 110000)", "settings give (0 0) (0 120000)"]),
                self.order_failing("rectangle", render(outline=[(0, 0), (200000, 120000)]),
                                   ["so its sides do not correspond to the table's"]),
                # The same corners from another start, so side N is another side
                self.order_failing("turned", render(outline=OUTLINE[1:] + OUTLINE[:1]),
                                   ["outline (0 120000) (140000 120000) (140000 80000) (200000 80000) (200000 0) "
                                    "(0 0) does not list its corners as the table's", "changed clk: side 5, table 0"]),
                self.order_failing("notch_northwest", render(outline=[(0, 0), (0, 80000), (60000, 80000),
                                                                      (60000, 120000), (200000, 120000), (200000, 0)]),
                                   ["so its sides do not correspond to the table's"])]
            return "\n".join(outputs)

        def order_unreadable():
            outputs = []
            lacking = write_settings(self.out / "settings_lacking.tcl",
                                     {key: value for key, value in SETTINGS.items() if key != "notch_width_um"})
            spoilt = self.out / "settings_spoilt.tcl"
            spoilt.write_text(self.settings.read_text() + "layout(die_grid_x) 0.432\n")
            rectangle_table = self.out / "pin_places_rectangle.csv"
            status, output = run([ROOT / "scripts" / "pin_table.py", "--def",
                                  self.write("table_rectangle", render(outline=[(0, 0), (200000, 120000)])),
                                  "--release", "test", "--commit", "0000000", "--out", rectangle_table])
            assert status == 0, f"table of a rectangle: exit {status}\n{output}"
            for name, table, settings, message in (
                    ("absent settings", self.table, self.out / "no_such_settings.tcl", "No such file"),
                    ("settings lacking the notch width", self.table, lacking, "settings lack notch_width_um"),
                    ("unparsed settings", self.table, spoilt, "unparsed line"),
                    ("rectangular table", rectangle_table, self.settings, "not an L with a northeast notch")):
                status, output = check(self.good, table, mode="order", settings=settings)
                assert status == 2 and "cannot check" in output and message in output, f"{name}: exit {status}\n{output}"
                outputs.append(output.strip())
            status, output = check(self.good, self.table, mode="order")
            assert status == 2 and "--mode order needs --settings" in output, f"no settings: exit {status}\n{output}"
            return "\n".join(outputs)

        def place_compact():
            return self.failing("place_compact", render(COMPACT_PINS, COMPACT_OUTLINE),
                                ["outline (0 0) (0 110000) (130000 110000)", "changed irq: rectangle",
                                 "changed scan_en: rectangle", "FAIL, 3 differences"])

        return [table_contents, orientations, equal, turned_pin_equal, moved_one_track, moved_past_neighbour,
                moved_off_edge, other_layer, missing_pin, extra_pin, changed_outline, rectangle_outline, truncated,
                unparsed_pin_option, no_pins_section, wrong_pin_count, spoilt_table, ports_met, ports_negative,
                ports_unreadable, table_of_later_release, order_equal, order_compact, order_moved_along_edge,
                order_swapped, order_other_edge, order_notch_edge, order_other_layer, order_missing_pin,
                order_extra_pin, order_off_boundary, order_wrong_outline, order_unreadable, place_compact]


# Copies of the routed DEF
# Each copy changes one or two pin statements of the routed DEF. The first
# signal pin of the PINS section moves by one track of its layer along its
# edge and, in another copy, keeps its place on another layer of its edge.
# In order mode the first west pin of the table also trades places with the
# next west pin on its layer, moves onto a notch side or moves to the south
# edge.
def pin_statements(text, start):
    statements = {}
    for match in re.finditer(r"^    - (\S+) \+ NET .*? ;\n", text[start:], re.M | re.S):
        if "+ USE SIGNAL" in match.group(0):
            statements[unescape(match.group(1))] = match.group(0)
    return statements


def point_of(statement):
    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
    return tuple(int(value) for value in match.groups())


def moved(statement, dx, dy):
    x, y = point_of(statement)
    return statement.replace(f"( {x} {y} )", f"( {x + dx} {y + dy} )", 1)


def routed_copies(text, table, placed, sides):
    start = text.index("\nPINS ")
    statements = pin_statements(text, start)
    first = next(iter(statements))
    old = statements[first]
    layer = re.search(r"\+ LAYER (\S+) ", old).group(1)
    pin = table["pins"][first]
    axis = "Y" if pin["edge"] in ("west", "east") else "X"
    step = int(re.search(r"^TRACKS %s -?\d+ DO \d+ STEP (\d+) LAYER %s ;" % (axis, layer), text, re.M).group(1))
    others = sorted({row["layer"] for row in table["pins"].values() if row["side"] == pin["side"]} - {layer})
    assert others, f"no other pin layer on the {pin['edge']} edge"
    copies = {
        "track": ({first: moved(old, 0, step) if axis == "Y" else moved(old, step, 0)},
                  f"changed {first}: rectangle", f"{first} moved by one {layer} track of {step}"),
        "layer": ({first: old.replace(f"+ LAYER {layer} ", f"+ LAYER {others[0]} ")},
                  f"changed {first}: layer {others[0]}, table {layer}", f"{first} on {others[0]} in place of {layer}")}

    west = sorted((row for row in table["pins"].values() if row["edge"] == "west"), key=lambda row: row["order"])
    south = next(side for side in sides if side["facing"] == "south" and not side["notch"])
    notch = next(side for side in sides if side["facing"] == "east" and side["notch"])
    assert west, "no west pin in the table"
    one = west[0]["name"]
    two = next(row["name"] for row in west[1:] if row["layer"] == west[0]["layer"])
    x0, y0, x1, y1 = placed[one]["rectangle"]
    (x, y), (other_x, other_y) = point_of(statements[one]), point_of(statements[two])
    swap = {one: statements[one].replace(f"( {x} {y} )", f"( {other_x} {other_y} )", 1),
            two: statements[two].replace(f"( {other_x} {other_y} )", f"( {x} {y} )", 1)}
    middle = (notch["span"][0] + notch["span"][1]) // 2
    copies.update({
        "swap": (swap, f": west side {west[0]['side']} place ", f"{one} and {two} trade places"),
        "notch": ({one: moved(statements[one], notch["at"] - x1, middle - y0)}, f"notch {one}: ",
                  f"{one} on the notch side at x = {notch['at']}"),
        "south": ({one: moved(statements[one], (south["span"][0] + south["span"][1]) // 4 - x0, south["at"] - y0)},
                  f"changed {one}: edge south, table west", f"{one} on the south edge")})
    return start, statements, copies


def routed(out, def_path, table_path, mode, settings):
    status, output = check(def_path, table_path, mode=mode, settings=settings)
    assert status == 0, f"the routed DEF itself: exit {status}\n{output}"
    outputs = [f"routed DEF in {mode} mode: check_pins exit {status}"]
    text = Path(def_path).read_text()
    table = read_table(table_path)
    design = read_def(def_path)
    placed, _ = place_pins(design)
    start, statements, copies = routed_copies(text, table, placed, sides_of(design["outline"]))

    # Order mode takes a move along the edge that keeps the order.
    failing = ("track", "layer") if mode == "place" else ("layer", "swap", "notch", "south")
    passing = () if mode == "place" else ("track",)
    for kind in passing + failing:
        changes, expected, title = copies[kind]
        pins = text[start:]
        for name, new in changes.items():
            assert new != statements[name], kind
            pins = pins.replace(statements[name], new, 1)
        copy_path = out / f"routed_{kind}.def"
        copy_path.write_text(text[:start] + pins)
        status, output = check(copy_path, table_path, mode=mode, settings=settings)
        copy_path.unlink()
        if kind in passing:
            assert status == 0, f"{title}: exit {status}\n{output}"
        else:
            assert status == 1 and expected in output, f"{title}: exit {status}\n{output}"
        outputs.append(f"{title}: check_pins exit {status}")
        outputs += [line for line in output.splitlines() if line.startswith("pin_check: ")][:4]
    return "\n".join(outputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "tests" / "pin_check"))
    parser.add_argument("--def", dest="def_file", help="routed DEF that keeps the table, shown failing when spoilt")
    parser.add_argument("--table", help="pin table the routed DEF keeps")
    parser.add_argument("--mode", choices=("order", "place"), help="check_pins mode for the routed DEF")
    parser.add_argument("--settings", help="layout settings, for --mode order")
    args = parser.parse_args()
    if not (args.def_file is None) == (args.table is None) == (args.mode is None):
        parser.error("--def, --table and --mode go together")
    if args.mode == "order" and not args.settings:
        parser.error("--mode order needs --settings")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    tests = Synthetic(out).cases()
    if args.def_file:
        def routed_copies():
            return routed(out, args.def_file, args.table, args.mode, args.settings)

        tests.append(routed_copies)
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
