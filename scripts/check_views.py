#!/usr/bin/env python3
"""Checks of the hand-off views of feu: the abstract, the standalone SDC and the timing models."""

import argparse
import re
import sys
from pathlib import Path

import liberty
from lef_shapes import ViewError, bounding_box, cut_out, read_die

# Port arcs agree within the larger of these, in ps and as a share of the arc
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.005


def fail(errors, label):
    for error in errors[:30]:
        print(f"{label}: {error}", file=sys.stderr)
    if len(errors) > 30:
        print(f"{label}: and {len(errors) - 30} more", file=sys.stderr)
    print(f"{label}: FAIL ({len(errors)} errors)")
    return 1


# Abstract

def read_settings(path):
    values = {}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, raw in lines:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            # A list may run over several lines until its braces close.
            while line.count("{") > line.count("}"):
                try:
                    line += " " + next(lines)[1].strip()
                except StopIteration:
                    raise ViewError(f"{path}:{number}: unclosed list: {line}")
            match = re.fullmatch(r"set layout\((\w+)\)\s+(.+)", line)
            if not match:
                raise ViewError(f"{path}:{number}: unparsed line: {line}")
            name, value = match.groups()
            values[name] = value[1:-1].split() if value.startswith("{") else value
    return values


def read_abstract(path):
    """Pins with their use and shapes, and the blockages, from a LEF abstract."""
    macro = {"size": None, "pins": {}, "obs": []}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
                       "DIRECTION", "PORT", "END", "MACRO", "SHAPE"):
                if key == "END" and len(words) > 1 and pin and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) == 1 and in_obs:
                    in_obs = False
                continue
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
            elif key == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None or not (pin or in_obs):
                    raise ViewError(f"{where}: RECT outside a pin port or OBS")
                values = [float(word) for word in words[1:5]]
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                target = macro["pins"][pin]["shapes"] if pin else macro["obs"]
                target.append((layer, box))
            elif key == "POLYGON":
                raise ViewError(f"{where}: POLYGON shapes are not read")
            else:
                raise ViewError(f"{where}: unparsed line: {raw.strip()}")
    if macro["size"] is None:
        raise ViewError(f"{path}: no SIZE")
    return macro


def def_pins(def_path):
    names = []
    with open(def_path) as handle:
        inside = False
        for raw in handle:
            if raw.startswith("PINS "):
                inside = True
            elif raw.startswith("END PINS"):
                return names
            elif inside and raw.lstrip().startswith("- "):
                names.append(raw.split()[1])
    raise ViewError(f"{def_path}: no PINS section")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def matches(name, patterns):
    base = name.split("[")[0]
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


def check_lef(args):
    errors = []
    try:
        outline = read_die(args.def_path)
        notch = cut_out(outline)
        macro = read_abstract(args.lef)
        settings = read_settings(args.settings)
        expected = def_pins(args.def_path)
    except (OSError, ViewError) as error:
        return fail([str(error)], "check_views lef")
    layers = args.layers.split()
    x0, y0, x1, y1 = bounding_box(outline)
    if abs(macro["size"][0] - (x1 - x0)) > 1e-6 or abs(macro["size"][1] - (y1 - y0)) > 1e-6:
        errors.append(f"SIZE {macro['size']} differs from the die {x1 - x0} x {y1 - y0}")
    if not notch:
        errors.append("the die outline has no notch")

    # Nothing on the notch
    shapes = [("OBS", layer, box) for layer, box in macro["obs"]]
    shapes += [(name, layer, box) for name, pin in macro["pins"].items() for layer, box in pin["shapes"]]
    for owner, layer, box in shapes:
        if any(overlap(box, part) for part in notch):
            errors.append(f"{owner} shape on {layer} {box} lies over the notch")
        if not (x0 <= box[0] and box[2] <= x1 and y0 <= box[1] and box[3] <= y1):
            errors.append(f"{owner} shape on {layer} {box} leaves the die")

    # Blockages on the routing stack
    blocked = sorted({layer for layer, _ in macro["obs"]}, key=lambda name: (len(name), name))
    if blocked != layers:
        errors.append(f"blockages on {' '.join(blocked)}, expected {' '.join(layers)}")

    # Pins on their edges and layers
    missing = sorted(set(expected) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(expected))
    if missing:
        errors.append(f"{len(missing)} pins of the DEF are not in the abstract, first {missing[0]}")
    if extra:
        errors.append(f"{len(extra)} pins are not in the DEF, first {extra[0]}")
    edges = {"west": (settings["west_pins"], settings["west_layers"]),
             "south": (settings["south_pins"], settings["south_layers"])}
    counts = {"west": 0, "south": 0, "supply": 0}
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            errors.append(f"pin {name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            counts["supply"] += 1
            for layer, box in pin["shapes"]:
                if layer != layers[-1]:
                    errors.append(f"supply pin {name} has a shape on {layer}")
            continue
        edge = next((edge for edge, (patterns, _) in edges.items() if matches(name, patterns)), None)
        if edge is None:
            errors.append(f"pin {name} belongs to no edge of the settings")
            continue
        counts[edge] += 1
        for layer, box in pin["shapes"]:
            if layer not in edges[edge][1]:
                errors.append(f"pin {name} on {layer}, outside {' '.join(edges[edge][1])}")
            on_edge = box[0] <= x0 + 1e-6 if edge == "west" else box[1] <= y0 + 1e-6
            if not on_edge:
                errors.append(f"pin {name} shape {box} is not on the {edge} edge")

    if errors:
        return fail(errors, "check_views lef")
    notch_text = ", ".join(f"({a:g}, {b:g}) to ({c:g}, {d:g})" for a, b, c, d in notch)
    print(f"check_views lef: {args.lef}: {counts['west']} pins west, {counts['south']} south, "
          f"{counts['supply']} supply pins, blockages on {layers[0]}-{layers[-1]}, nothing over the notch {notch_text}")
    print("check_views lef: PASS")
    return 0


# Standalone constraints

SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load",
                "set_driving_cell", "set_input_delay", "set_output_delay", "set_case_analysis", "set_timing_derate",
                "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups",
                "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout",
                "set_clock_latency", "set_clock_transition", "create_generated_clock", "set_units",
                "set_disable_timing", "set_drive", "set_fanout_load"}
SDC_OBJECTS = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins"}
FILE_NAME = re.compile(r"(^|[\s{\[])(/|\.{1,2}/)|\.(tcl|sdc|lib|v|sv|lef|def|spef|gz|json|toml)\b")
LIBRARY_OPTION = re.compile(r"\s-library\s+(\S+)")
LIBRARY_QUERY = re.compile(r"\[\s*get_lib_(?:cells|pins)\s+(\{[^{}]*\}|[^\s\]]+)")
DESIGN_QUERY = re.compile(r"\[\s*get_(?:ports|pins|cells|nets|clocks)\s+(\{[^{}]*\}|[^\s\]]+)")
CORNER_LIBRARY = re.compile(r"\b\w+_(?:SS|TT|FF)_\w+")


def named_libraries(line):
    """Libraries that a constraint line names, outside the design's own object names."""
    names = LIBRARY_OPTION.findall(line)
    for argument in LIBRARY_QUERY.findall(line):
        for item in argument.strip("{}").split():
            if "/" in item and item.split("/")[0] != "*":
                names.append(item.split("/")[0])
    names += CORNER_LIBRARY.findall(DESIGN_QUERY.sub("[]", line))
    return sorted(set(names))


def check_sdc(args):
    errors = []
    for path in args.sdc:
        try:
            text = Path(path).read_text()
        except OSError as error:
            errors.append(str(error))
            continue
        commands = 0
        for number, raw in enumerate(text.splitlines(), 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if not line:
                continue
            if line.startswith("#"):
                if re.search(r"(^|\s)/\S", line):
                    errors.append(f"{where}: comment names a path outside the view set: {line}")
                continue
            words = line.split()
            if words[0] not in SDC_COMMANDS:
                errors.append(f"{where}: {words[0]} is no plain constraint")
                continue
            commands += 1
            # Braces quote names such as reg$_DFF_P_/CLK
            bare = re.sub(r"\{[^{}]*\}", "{}", line)
            if "$" in bare or "\\" in bare:
                errors.append(f"{where}: substitution left in: {line[:80]}")
            for called in re.findall(r"\[\s*(\S+)", bare):
                if called not in SDC_OBJECTS:
                    errors.append(f"{where}: [{called} ...] is not an object query")
            if FILE_NAME.search(line):
                errors.append(f"{where}: names a file: {line[:80]}")
            # Each file serves every corner, so it may name no library
            for library in named_libraries(line):
                errors.append(f"{where}: names the library {library}: {line[:80]}")
        if not commands:
            errors.append(f"{path}: no constraint")
        elif not re.search(r"^create_clock ", text, re.M):
            errors.append(f"{path}: no clock")
    if errors:
        return fail(errors, "check_views sdc")
    print(f"check_views sdc: {len(args.sdc)} files hold plain constraints only, with no file, variable or "
          f"library named")
    print("check_views sdc: PASS")
    return 0


# Timing model against the netlist's own port timing

LINE_NUMBERS = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])?\s*(.*?)\s*$")
LINE_TIME = re.compile(r"^\s*(-?\d+\.\d+)\s+(?:([v^])\s+(.*?)|(data arrival time|data required time))\s*$")
LINE_SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
PORT = re.compile(r"get_ports (?:\{([^}]+)\}|([^\s\]]+))")
EDGE_WORDS = {"rise": "rising", "fall": "falling"}
HEADS = ("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")


def read_paths(path):
    """The marked reports: {label: [path, ...]}, each path a dict of what the arcs need."""
    reports = {}
    label = None
    current = None
    section = None
    continuation = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, 1):
        where = f"{path}:{number}"
        line = raw.rstrip()
        if line.startswith("views: "):
            label = line[len("views: "):]
            if label in reports:
                raise ViewError(f"{where}: {label} reported twice")
            reports[label] = []
            current = None
            continue
        if label is None:
            raise ViewError(f"{where}: text before the first report: {line}")
        stripped = line.strip()
        if not stripped or set(stripped) == {"-"} or stripped.split() == ["Delay", "Time", "Description"]:
            continue
        if stripped == "No paths found.":
            continue
        if stripped.startswith("Startpoint:"):
            current = {"start": stripped.split()[1], "clocks": [], "values": {}, "ports": {}, "end_edge": None,
                       "start_kind": stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""}
            reports[label].append(current)
            section = "launch"
            continuation = True
            continue
        if current is None:
            raise ViewError(f"{where}: unparsed line: {line}")
        if stripped.startswith(HEADS):
            if stripped.startswith("Endpoint:"):
                current["end"] = stripped.split()[1]
            continuation = stripped.startswith(("Startpoint:", "Endpoint:"))
            continue
        if continuation and stripped.startswith("(") and stripped.endswith(")"):
            current["start_kind" if "end" not in current else "end_kind"] = stripped
            continue
        match = LINE_SLACK.match(line)
        if match:
            current["slack"] = float(match.group(1))
            continue
        match = LINE_NUMBERS.match(line)
        if match:
            delay, time, edge, text = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
            clock = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", text)
            if clock:
                current["clocks"].append((section, clock.group(1), clock.group(2), time))
            elif text in ("clock network delay (propagated)", "clock network delay (ideal)", "clock source latency",
                          "input external delay", "output external delay"):
                pass
            elif text in ("clock uncertainty", "inter-clock uncertainty"):
                current["values"]["clock uncertainty"] = delay
            elif text in ("clock reconvergence pessimism", "library setup time", "library hold time"):
                current["values"][text] = delay
            elif text.endswith(" (in)") or text.endswith(" (out)"):
                current["ports"][text.rsplit(" ", 1)[0]] = (time, "rise" if edge == "^" else "fall")
            elif re.fullmatch(r"\S+ \(\S+\)", text) and edge:
                pass
            else:
                raise ViewError(f"{where}: unparsed line: {line}")
            continue
        match = LINE_TIME.match(line)
        if match:
            # The slack summary repeats both times, the arrival negated
            if match.group(4) == "data arrival time" and "arrival" not in current:
                current["arrival"] = float(match.group(1))
                section = "capture"
            elif match.group(4) == "data required time" and "required" not in current:
                current["required"] = float(match.group(1))
            continue
        raise ViewError(f"{where}: unparsed line: {line}")
    return reports


def netlist_arcs(reports):
    """{(kind, pin, related, data edge, side): value} from the reports, in the model's terms."""
    arcs = {}
    for label, paths in reports.items():
        words = label.split()
        for path in paths:
            for key in ("arrival", "required", "slack"):
                if key not in path:
                    raise ViewError(f"{label}: a path has no {key}")
            launch = [clock for clock in path["clocks"] if clock[0] == "launch"]
            capture = [clock for clock in path["clocks"] if clock[0] == "capture"]
            if len(launch) != 1 or len(capture) != 1:
                raise ViewError(f"{label}: expected one launch and one capture clock line")
            if words[0] == "input":
                port, edge, check = words[1], words[2], words[3]
                if port not in path["ports"]:
                    raise ViewError(f"{label}: the path does not start at {port}")
                start_time = path["ports"][port][0]
                data = path["arrival"] - start_time
                uncertainty = path["values"].get("clock uncertainty", 0.0)
                pessimism = path["values"].get("clock reconvergence pessimism", 0.0)
                library = "library setup time" if check == "setup" else "library hold time"
                if library not in path["values"]:
                    raise ViewError(f"{label}: no {library}; the path ends at {path.get('end')}")
                _, clock, clock_edge, edge_time = capture[0]
                window = path["required"] - edge_time
                if check == "setup":
                    value = data - window + uncertainty + pessimism
                else:
                    value = window - uncertainty - pessimism - data
                key = (f"{check}_{EDGE_WORDS[clock_edge]}", port, clock, edge, "late" if check == "setup" else "early")
            elif words[0] == "output":
                port, clock, edge, side = words[1], words[2], words[3], words[4]
                _, launch_clock, launch_edge, edge_time = launch[0]
                if launch_clock != clock or "input port" in path["start_kind"]:
                    raise ViewError(f"{label}: the path starts at {path['start']}, not at a {clock} register")
                value = path["arrival"] - edge_time
                key = (f"{EDGE_WORDS[launch_edge]}_edge", port, clock, edge, side)
            elif words[0] == "through":
                source, port, edge, side = words[1], words[2], words[3], words[4]
                if source not in path["ports"] or port not in path["ports"]:
                    raise ViewError(f"{label}: the path does not run from {source} to {port}")
                value = path["arrival"] - path["ports"][source][0]
                key = ("combinational", port, source, edge, side)
            else:
                raise ViewError(f"unknown report {label}")
            if key in arcs:
                raise ViewError(f"{label}: two paths for one arc")
            arcs[key] = value
    return arcs


def read_sdc_facts(path):
    clocks = {}
    derates = {}
    loads = {}
    delays = {"set_input_delay": set(), "set_output_delay": set()}
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == "create_clock":
                name = words[words.index("-name") + 1]
                port = PORT.search(raw)
                if port:
                    clocks[port.group(1) or port.group(2)] = name
            elif words[0] == "set_timing_derate" and "[" not in raw:
                kinds = [word for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
                side = "early" if "-early" in words else "late"
                for kind in kinds or ["-cell_delay", "-net_delay"]:
                    derates[(kind, side)] = float(words[-1])
            elif words[0] in delays:
                port = PORT.search(raw)
                if not port:
                    raise ViewError(f"{path}: a port delay without a port: {raw.strip()[:80]}")
                delays[words[0]].update((port.group(1) or port.group(2)).split())
            elif words[0] == "set_load" and "get_ports" in raw:
                port = PORT.search(raw)
                loads[port.group(1) or port.group(2)] = float(words[words.index("-pin_load") + 1]) if "-pin_load" in words else float(words[1])
    scale = {}
    for side in ("early", "late"):
        cell = derates.get(("-cell_delay", side), 1.0)
        net = derates.get(("-net_delay", side), 1.0)
        if cell != net:
            raise ViewError(f"{path}: {side} derates of cells ({cell}) and nets ({net}) differ")
        scale[side] = cell
    return clocks, scale, loads, delays["set_input_delay"], delays["set_output_delay"]


def model_arcs(model_path, clocks, scale, loads):
    library = liberty.parse(Path(model_path).read_text())
    tables = liberty.Tables(library)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError(f"{model_path}: expected one cell, found {len(cells)}")
    pins = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    arcs = {}
    insertion = {}
    for pin in pins:
        name = pin.name()
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            side = "early" if "sdf_cond" in timing.attributes else "late"
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in timing.groups:
                    if table.kind == "cell_rise":
                        insertion[(name, kind)] = tables.value(table, {"input_net_transition": 0.0})
                continue
            if kind in ("min_pulse_width", "minimum_period"):
                continue
            if kind.startswith(("setup_", "hold_")):
                if related not in clocks:
                    raise ViewError(f"{model_path}: {name} checks against {related}, which is no clock port")
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                for table in timing.groups:
                    edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                    if edge:
                        side = "late" if kind.startswith("setup_") else "early"
                        arcs[(kind, name, clocks[related], edge, side)] = tables.value(table, point)
                continue
            if kind in ("rising_edge", "falling_edge", "combinational"):
                if name not in loads:
                    raise ViewError(f"the constraints give no load on {name}")
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": loads[name]}
                source = clocks.get(related) if kind != "combinational" else related
                if source is None:
                    raise ViewError(f"{model_path}: {name} is timed from {related}, which is no clock port")
                for table in timing.groups:
                    edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if edge:
                        # The model's delays carry no on-chip variation; the
                        # top derates them like its own cells.
                        arcs[(kind, name, source, edge, side)] = tables.value(table, point) * scale[side]
                continue
            raise ViewError(f"{model_path}: {name} has an arc of type {kind}, which this check does not read")
    return arcs, insertion


# Arcs that a port must have: (name, timing types, side)
CHECK_KINDS = (("setup", ("setup_rising", "setup_falling"), "late"), ("hold", ("hold_rising", "hold_falling"), "early"))
DELAY_KINDS = (("clock to output", ("rising_edge", "falling_edge"), "late"),
               ("clock to output", ("rising_edge", "falling_edge"), "early"))


def pattern_ports(pattern, ports):
    expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
    return sorted(port for port in ports if expression.fullmatch(port))


def required_arcs(args, inputs, outputs, model, netlist):
    """Arcs that the mode must time on the ports of each pattern, on both data edges."""
    errors = []
    found = []
    wanted = [(pattern, inputs, "setup and hold", CHECK_KINDS) for pattern in args.setup_hold]
    wanted += [(pattern, outputs, "clock to output", DELAY_KINDS) for pattern in args.clock_to_output]
    for pattern, ports, what, kinds in wanted:
        matched = pattern_ports(pattern, ports)
        if not matched:
            errors.append(f"no constrained port matches {pattern}")
            continue
        for side, arcs in (("model", model), ("netlist", netlist)):
            present = {(pin, kind, edge, time) for kind, pin, _, edge, time in arcs}
            for port in matched:
                for name, types, time in kinds:
                    for edge in ("rise", "fall"):
                        if not any((port, kind, edge, time) in present for kind in types):
                            errors.append(f"the {side} has no {name} arc ({edge}, {time}) on {port}")
        found.append(f"{what} on {len(matched)} ports {pattern}")
    return errors, found


def check_arcs(args):
    label = f"check_views arcs {Path(args.model).name}"
    try:
        clocks, scale, loads, inputs, outputs = read_sdc_facts(args.sdc)
        netlist = netlist_arcs(read_paths(args.ports))
        model, insertion = model_arcs(args.model, clocks, scale, loads)
    except (OSError, ViewError, liberty.LibertyError, ValueError, KeyError) as error:
        return fail([str(error)], label)
    errors = []
    if not netlist:
        errors.append(f"{args.ports} gives no port path")
    for port, clock in clocks.items():
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if (port, kind) not in insertion:
                errors.append(f"the model has no {kind} for {clock}")
    missing, required = required_arcs(args, inputs, outputs, model, netlist)
    errors += missing
    rows = []
    worst = {}
    for key in sorted(set(netlist) | set(model)):
        kind, pin, related, edge, side = key
        name = f"{kind} {pin} {related} {edge} {side}"
        if key not in model:
            errors.append(f"the model lacks {name} ({netlist[key]:.2f} ps in the netlist)")
            continue
        if key not in netlist:
            errors.append(f"the netlist has no path for the model's {name} ({model[key]:.2f} ps)")
            continue
        difference = model[key] - netlist[key]
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(netlist[key]))
        group = kind.split("_")[0] if kind.startswith(("setup", "hold")) else "combinational" \
            if kind == "combinational" else f"output {side}"
        if abs(difference) > abs(worst.get(group, (0.0, ""))[0]):
            worst[group] = (difference, name)
        worst.setdefault(group, (0.0, name))
        rows.append(f"{name:<60} {netlist[key]:9.2f} {model[key]:9.2f} {difference:7.2f}")
        if abs(difference) > limit:
            errors.append(f"{name}: model {model[key]:.2f} ps, netlist {netlist[key]:.2f} ps")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"# {args.model} against {args.ports}, in ps; output arcs scaled by the derates "
                         f"{scale['early']} (early) and {scale['late']} (late)\n")
            handle.write(f"{'arc':<60} {'netlist':>9} {'model':>9} {'diff':>7}\n")
            handle.write("\n".join(rows) + "\n")
    for group, (difference, name) in sorted(worst.items()):
        print(f"{label}: {group:<14} largest difference {difference:+.2f} ps ({name})")
    for (port, kind), value in sorted(insertion.items()):
        print(f"{label}: {clocks.get(port, port)} {kind.split('_')[0]} insertion {value:.1f} ps")
    for line in required:
        print(f"{label}: {line}")
    if errors:
        return fail(errors, label)
    print(f"{label}: {len(rows)} port arcs agree with the netlist within {TOLERANCE_PS:g} ps or "
          f"{100 * TOLERANCE_SHARE:g}%")
    print(f"{label}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="abstract: pins on their edges and layers, nothing over the notch")
    lef.add_argument("lef")
    lef.add_argument("--def", dest="def_path", required=True)
    lef.add_argument("--settings", required=True)
    lef.add_argument("--layers", required=True)
    sdc = commands.add_parser("sdc", help="constraints: plain commands, no file, variable or library")
    sdc.add_argument("sdc", nargs="+")
    arcs = commands.add_parser("arcs", help="model: port arcs against the netlist's own timing")
    arcs.add_argument("model")
    arcs.add_argument("--ports", required=True)
    arcs.add_argument("--sdc", required=True)
    arcs.add_argument("--setup-hold", action="append", default=[], metavar="PORTS",
                      help="inputs (a pattern with *) that must have setup and hold arcs")
    arcs.add_argument("--clock-to-output", action="append", default=[], metavar="PORTS",
                      help="outputs (a pattern with *) that must have clock-to-output arcs")
    arcs.add_argument("--out")
    args = parser.parse_args()
    return {"lef": check_lef, "sdc": check_sdc, "arcs": check_arcs}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
