#!/usr/bin/env python3
"""Cut tests/fixtures/power_units from a sign-off report folder (python3 tests/cases/gen_power_fixture.py FOLDER)."""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import power_table  # noqa: E402

OUT = ROOT / "tests" / "fixtures" / "power_units"
MACRO = "fakeram7_64x256"
MACRO_MW = 2.5

# Sinks whose clock paths are kept, a tree buffer without a load, and other cells
SINKS = [
    "u_acc.u_acc_0.u_ram",
    "u_pose_store.u_pose_a.u_ram",
    "u_front.g_register[5].word[0]$_DFF_P_",
    "u_front.g_register[5].word[1]$_DFF_P_",
    "u_csr.scratch[0]$_SDFFE_PP0P_",
]
DANGLING = "clkbuf_leaf_18_lite_clk"
OTHERS = ["_4515_", "_4516_", "hold10000", "input6584", "u_hessian.u_orf._14954_", "u_acc._10555_"]


def read_netlist(path):
    instances = {}
    text = path.read_text()
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: power_table.net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[power_table.net_name(name)] = (cell, pins)
    return instances


def clock_path(instances, drivers, net):
    path = []
    while net in drivers:
        name = drivers[net]
        path.append(name)
        cell, pins = instances[name]
        net = pins["CLK"] if cell.startswith("ICG") else pins["A"]
    return path


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def main():
    folder = Path(sys.argv[1])
    instances = read_netlist(folder / "layout" / "final.v")
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("ICG"):
            drivers[pins.get("GCLK")] = name
        elif re.match(r"BUF|INV", cell):
            drivers[pins.get("Y")] = name

    kept = []
    clock = set()
    for name in SINKS:
        cell, pins = instances[name]
        path = clock_path(instances, drivers, pins["clk" if cell == MACRO else "CLK"])
        kept += [name] + path
        clock.update(path)
    path = [DANGLING] + clock_path(instances, drivers, instances[DANGLING][1]["A"])
    kept += path
    clock.update(path)
    kept += OTHERS
    kept = list(dict.fromkeys(kept))

    OUT.joinpath("power").mkdir(parents=True, exist_ok=True)
    OUT.joinpath("layout").mkdir(exist_ok=True)
    power = {}
    with open(folder / "power" / "instances.tsv") as handle:
        header = handle.readline()
        for line in handle:
            name = line.split("\t", 1)[0]
            if name in kept:
                power[name] = line
    with open(OUT / "power" / "instances.tsv", "w") as handle:
        handle.write(header)
        handle.writelines(power[name] for name in kept)

    lines = ["// Cut from a routed netlist by tests/cases/gen_power_fixture.py", "module feu (clk, lite_clk);",
             " input clk;", " input lite_clk;"]
    for name in kept:
        cell, pins = instances[name]
        connections = ", ".join(f".{pin}({escaped(net)})" for pin, net in pins.items() if not net.startswith("{"))
        lines.append(f" {cell} {escaped(name)} ({connections});")
    lines.append("endmodule")
    (OUT / "layout" / "final.v").write_text("\n".join(lines) + "\n")

    # Figures of the excerpt, as the sign-off report would give them
    rows = power_table.read_instances(OUT / "power" / "instances.tsv")
    macros = [row for row in rows if row[1] == MACRO]
    liberty = sum(sum(row[2:]) for row in rows) * 1e3
    report = json.loads((folder / "report.json").read_text())
    figures = {
        "power_mw": liberty + MACRO_MW * len(macros),
        "macro_power_mw": sum(sum(row[2:]) for row in macros) * 1e3 + MACRO_MW * len(macros),
        "sequential_power_mw": sum(sum(row[2:]) for row in rows if row[1].startswith("SDFH")) * 1e3,
        "clock_power_mw": sum(sum(row[2:]) for row in rows if row[0] in clock) * 1e3,
    }
    trimmed = {"version": report["version"], "name": report["name"], "generated": "tests/cases/gen_power_fixture.py",
               "figures": figures, "checks": {"power": report["checks"]["power"]}}
    trimmed["checks"]["power"].pop("figures", None)
    (OUT / "report.json").write_text(json.dumps(trimmed, indent=1) + "\n")
    print(f"gen_power_fixture: {len(kept)} instances in {OUT}")


if __name__ == "__main__":
    main()
