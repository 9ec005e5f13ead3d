#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off views against the netlist and port budgets
# ============================================================================
# A file, section or line that cannot be read is a failure, as is every
# mismatch, and either gives exit status 1.

import argparse
import math
import os
import re
import sys
import tomllib

EDGE_TOLERANCE_UM = 0.001

# ============================================================================
# Pin plan
# ============================================================================

# Edge and layer of each port, first match wins
PIN_PLAN = [
    ("fill_*", "south", "M5"),
    ("cmd_*", "west", "M4"),
    ("scan_*", "west", "M4"),
    ("res_*", "west", "M4"),
    ("clk", "north", "M5"),
    ("rst_n", "north", "M5"),
    ("aclk", "north", "M5"),
    ("aresetn", "north", "M5"),
    ("s_axi_*", "north", "M5"),
    ("irq", "north", "M5"),
]

# Bands along each edge, in the order met walking west to east (south and
# north) or north to south (west)
PIN_BANDS = {
    "south": [
        ("return data 0 to 255", lambda name, bit: name == "fill_rsp_data" and bit < 256),
        ("request and return control", lambda name, bit: name != "fill_rsp_data"),
        ("return data 256 to 511", lambda name, bit: name == "fill_rsp_data" and bit >= 256),
    ],
    "west": [
        ("command", lambda name, bit: name.startswith("cmd_")),
        ("scan", lambda name, bit: name.startswith("scan_")),
        ("result", lambda name, bit: name.startswith("res_")),
    ],
    "north": [
        ("AXI write", lambda name, bit: re.match(r"s_axi_(aw|w|b)", name) is not None),
        ("clocks and resets", lambda name, bit: name in ("aresetn", "aclk", "clk", "rst_n")),
        ("AXI read and interrupt", lambda name, bit: re.match(r"s_axi_(ar|r)", name) is not None or name == "irq"),
    ],
}

SUPPLY_LAYER = "M9"

# ============================================================================
# Port groups for timing
# ============================================================================

# Group, direction and port patterns; every timed port must fall in one
PORT_GROUPS = [
    ("fill request", "output", ["fill_req_valid", "fill_req_surface*", "fill_req_x*", "fill_req_y*"]),
    ("fill request", "input", ["fill_req_ready"]),
    ("fill return", "input", ["fill_rsp_valid", "fill_rsp_error", "fill_rsp_data*"]),
    ("fill return", "output", ["fill_rsp_ready"]),
    ("command", "input", ["cmd_valid", "cmd_data*"]),
    ("command", "output", ["cmd_ready"]),
    ("result", "output", ["res_valid", "res_error", "res_tag*", "res_sum*"]),
    ("result", "input", ["res_ready"]),
    ("AXI", "input", ["s_axi_*"]),
    ("AXI", "output", ["s_axi_*", "irq"]),
    ("scan", "input", ["scan_en", "scan_mode", "scan_in*"]),
    ("scan", "output", ["scan_out*"]),
    ("resets", "input", ["rst_n", "aresetn"]),
]

CLOCK_PORTS = ("clk", "aclk")

# Ports that carry no arc, with the reason. The sign-off configuration's
# lists of constant outputs and unread inputs are added to these.
WITHOUT_ARC = {
    "scan_en": "held at 0 in functional mode",
    "scan_mode": "held at 0 in functional mode",
}

# Ports that carry a setup arc and, by the constraints, no hold arc
WITHOUT_HOLD = {
    "rst_n": "asynchronous, no hold relation to clk",
    "aresetn": "asynchronous, no hold relation to aclk",
}


def fail(failures, text):
    failures.append(text)


def wildcard(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# ============================================================================
# Netlist
# ============================================================================

def netlist_ports(path, module):
    """Ports of the module, bit by bit, as {name: direction}."""
    ports = {}
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise SystemExit(f"{path}: unparsed port declaration: {match.group(0).strip()}")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise SystemExit(f"{path}: module {module} declares no ports")
    return ports


def netlist_buses(path, module):
    """Port declarations in order, as (direction, range, name)."""
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {module}")
    body = text[start.end():text.find("endmodule", start.end())]
    declarations = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        for name in match.group(3).split(","):
            declarations.append((match.group(1), match.group(2) or "", name.strip()))
    if not declarations:
        raise SystemExit(f"{path}: module {module} declares no ports")
    return declarations


def command_wrapper(args):
    declarations = netlist_buses(args.netlist, args.module)
    lines = [f"module {args.top} ("]
    lines.append(",\n".join(f"  {name}" for _, _, name in declarations))
    lines.append(");")
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width} {name};".replace("  ;", ";"))
    lines.append("")
    lines.append(f"  {args.module} {args.instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in declarations))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as stream:
        stream.write("// Generated by scripts/check_views.py from the hand-off netlist\n")
        stream.write("\n".join(lines) + "\n")
    print(f"check_views: wrapper {args.top} with {len(declarations)} port declarations in {args.out}")
    return 0


# ============================================================================
# LEF pins
# ============================================================================

def read_pins(path):
    macro = None
    pins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# macro"):
                if len(fields) != 5:
                    raise SystemExit(f"{path}:{number}: unparsed macro line")
                macro = {"name": fields[1], "width": float(fields[2]), "height": float(fields[3]), "class": fields[4]}
                continue
            if line.startswith("#") or not line.strip():
                continue
            if len(fields) != 8:
                raise SystemExit(f"{path}:{number}: expected 8 fields, found {len(fields)}")
            name, direction, use, layer = fields[:4]
            pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            if layer == "-":
                continue
            try:
                box = tuple(float(value) for value in fields[4:])
            except ValueError:
                raise SystemExit(f"{path}:{number}: unparsed shape: {line.strip()}")
            pin["shapes"].append((layer, box))
    if macro is None:
        raise SystemExit(f"{path}: no macro line")
    if not pins:
        raise SystemExit(f"{path}: no pins")
    return macro, pins


def shape_edges(box, width, height):
    xmin, ymin, xmax, ymax = box
    edges = []
    if abs(xmin) <= EDGE_TOLERANCE_UM:
        edges.append("west")
    if abs(xmax - width) <= EDGE_TOLERANCE_UM:
        edges.append("east")
    if abs(ymin) <= EDGE_TOLERANCE_UM:
        edges.append("south")
    if abs(ymax - height) <= EDGE_TOLERANCE_UM:
        edges.append("north")
    return edges


def planned(name):
    base = split_bit(name)[0]
    for pattern, edge, layer in PIN_PLAN:
        if wildcard(pattern, base):
            return edge, layer
    return None


def command_pins(args):
    failures = []
    lines = []
    macro, pins = read_pins(args.pins)
    ports = netlist_ports(args.netlist, args.module)

    if macro["name"] != args.module:
        fail(failures, f"LEF macro is {macro['name']}, netlist module is {args.module}")
    if macro["class"] != "BLOCK":
        fail(failures, f"LEF macro class is {macro['class']}, not BLOCK")

    # Signal pins against ports
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        fail(failures, f"port {name} has no LEF pin")
    for name in sorted(set(signal) - set(ports)):
        fail(failures, f"LEF pin {name} is no netlist port")
    lef_direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    for name in sorted(set(ports) & set(signal)):
        if signal[name]["direction"] != lef_direction[ports[name]]:
            fail(failures, f"pin {name} is {signal[name]['direction']} in the LEF and {ports[name]} in the netlist")

    # Edge and layer of each signal pin
    placed = {}
    for name, pin in sorted(signal.items()):
        if not pin["shapes"]:
            fail(failures, f"pin {name} has no shape")
            continue
        edges = set()
        layers = set()
        for layer, box in pin["shapes"]:
            edges.update(shape_edges(box, macro["width"], macro["height"]))
            layers.add(layer)
        if len(edges) != 1:
            fail(failures, f"pin {name} lies on edges {sorted(edges) or 'none'}, not on exactly one")
            continue
        edge = edges.pop()
        plan = planned(name)
        if plan is None:
            fail(failures, f"pin {name} has no edge in the pin plan")
            continue
        if edge != plan[0]:
            fail(failures, f"pin {name} is on the {edge} edge, the plan gives {plan[0]}")
        if layers != {plan[1]}:
            fail(failures, f"pin {name} is on {', '.join(sorted(layers))}, the plan gives {plan[1]}")
        layer, box = pin["shapes"][0]
        along = (box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2
        placed[name] = (edge, along)

    # Bands and bus order along each edge. West runs north to south.
    summary = []
    for edge, bands in PIN_BANDS.items():
        names = [name for name in placed if placed[name][0] == edge]
        direction = -1 if edge == "west" else 1
        last_end = None
        for label, member in bands:
            band = [name for name in names if member(*split_bit(name))]
            if not band:
                fail(failures, f"{edge} edge: no pin of the {label} band")
                continue
            positions = [direction * placed[name][1] for name in band]
            first, last = min(positions), max(positions)
            if last_end is not None and first <= last_end:
                fail(failures, f"{edge} edge: the {label} band overlaps or precedes the band before it")
            last_end = last
            summary.append((edge, label, len(band), direction * first, direction * last))
        buses = {}
        for name in names:
            base, bit = split_bit(name)
            if bit is not None:
                buses.setdefault(base, []).append((bit, direction * placed[name][1]))
        for base, bits in sorted(buses.items()):
            bits.sort()
            for (bit_a, at_a), (bit_b, at_b) in zip(bits, bits[1:]):
                if at_b <= at_a:
                    fail(failures, f"{edge} edge: {base}[{bit_b}] does not follow {base}[{bit_a}] in bus order")
                    break

    # Supply pins
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    supply_lines = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supplies.get(name)
        if pin is None or pin["use"] != use:
            fail(failures, f"no {use} pin {name}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            fail(failures, f"supply pin {name} is on {', '.join(sorted(layers)) or 'no layer'}, not {SUPPLY_LAYER} alone")
            continue
        boxes = sorted(box for _, box in pin["shapes"])
        widths = sorted({round(box[2] - box[0], 3) for box in boxes})
        lefts = [box[0] for box in boxes]
        pitches = sorted({round(b - a, 3) for a, b in zip(lefts, lefts[1:])})
        supply_lines.append(f"{name:4s} {use:7s} {SUPPLY_LAYER}  {len(boxes):3d} straps  width {'/'.join(map(str, widths))} um"
                            f"  pitch {'/'.join(map(str, pitches)) or '-'} um  x {lefts[0]:.3f} to {boxes[-1][2]:.3f}"
                            f"  y {boxes[0][1]:.3f} to {boxes[0][3]:.3f}")
    for name in sorted(set(supplies) - {"VDD", "VSS"}):
        fail(failures, f"unexpected supply pin {name}")

    lines.append(f"macro {macro['name']}  {macro['width']:.3f} x {macro['height']:.3f} um  class {macro['class']}")
    lines.append(f"netlist ports {len(ports)}  LEF signal pins {len(signal)}  LEF supply pins {len(supplies)}")
    lines.append("")
    lines.append("edge   band                          pins   from (um)    to (um)")
    for edge, label, count, first, last in summary:
        lines.append(f"{edge:6s} {label:28s} {count:5d} {first:10.3f} {last:10.3f}")
    lines.append("")
    lines.extend(supply_lines)
    return report(args.report, "pins", lines, failures)


# ============================================================================
# Liberty timing
# ============================================================================

def liberty_pins(path, cell):
    """Pin names of the cell, and the clock tree path of each clock pin."""
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
    if not start:
        raise SystemExit(f"{path}: no cell {cell}")
    body = text[start.end():]
    names = set()
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)", body):
        names.add(match.group(1).replace("\\", ""))
    insertion = {}
    for clock in CLOCK_PORTS:
        at = re.search(r"\bpin\s*\(\s*\"?" + re.escape(clock) + r"\"?\s*\)\s*\{", body)
        if not at:
            raise SystemExit(f"{path}: no clock pin {clock}")
        # The pin group ends where the next pin or bus starts
        following = re.search(r"\n\s*(pin|bus)\s*\(", body[at.end():])
        group = body[at.end(): at.end() + following.start() if following else len(body)]
        for kind in ("max_clock_tree_path", "min_clock_tree_path"):
            arc = re.search(r"timing_type\s*:\s*" + kind + r"\s*;(.*?)(?=timing\s*\(\s*\)|\Z)", group, re.S)
            if not arc:
                raise SystemExit(f"{path}: clock pin {clock} has no {kind}")
            values = {}
            for edge in ("cell_rise", "cell_fall"):
                table = re.search(edge + r"\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", arc.group(1))
                if not table:
                    raise SystemExit(f"{path}: unparsed {edge} of {kind} on {clock}")
                values[edge] = float(table.group(1).split(",")[0])
            insertion[(clock, kind)] = values
    return names, insertion


def read_sdc_budgets(path):
    """Clock periods and uncertainties, and each port's delays and bounds."""
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    periods = {}
    uncertainty = {}
    delays = {}
    bounds = {}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line)
        if match:
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
            continue
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]$", line)
        if match:
            kind, value, clock, options, port = match.groups()
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            for side in sides:
                delays[(port, side)] = (clock, float(value))
            continue
        match = re.match(r"set_max_delay .*-from \[get_ports \{(\S+)\}\] (\S+)$", line)
        if match:
            bounds[match.group(1)] = float(match.group(2))
    if not periods:
        raise SystemExit(f"{path}: no clock")
    return periods, uncertainty, delays, bounds


def read_timing(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                raise SystemExit(f"{path}:{number}: expected 10 fields, found {len(fields)}")
            row = dict(zip(("port", "direction", "path", "role", "clock", "slack", "arrival", "required", "library", "clock_pin"), fields))
            for key in ("slack", "arrival", "required", "library", "clock_pin"):
                if row[key] != "-":
                    try:
                        row[key] = float(row[key])
                    except ValueError:
                        raise SystemExit(f"{path}:{number}: unparsed {key}: {row[key]}")
            rows.append(row)
    if not rows:
        raise SystemExit(f"{path}: no ports")
    return rows


def log_failures(path, failures, allowed):
    """Errors, and warnings other than the allowed patterns, in a session log."""
    if not os.path.isfile(path):
        fail(failures, f"no log {path}")
        return
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if re.match(r"(Error|\[ERROR)", text) or re.match(r"(Warning|\[WARNING)", text):
                if any(re.search(pattern, text) for pattern in allowed):
                    continue
                fail(failures, f"{os.path.basename(path)}: {text}")


def allowed_without_arc(config):
    with open(config, "rb") as stream:
        data = tomllib.load(stream)
    names = dict(WITHOUT_ARC)
    for entry in data.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            for name in entry.get("names", []):
                names[name] = entry.get("reason", entry["what"])
    return names


def port_group(name, direction):
    for group, group_direction, patterns in PORT_GROUPS:
        if direction == group_direction and any(wildcard(pattern, name) for pattern in patterns):
            return group
    return None


def corner_timing(args, corner, ports, failures, notes):
    """Per-port margins of one corner, as {(group, direction, check): worst}."""
    work = os.path.join(args.work, corner)
    liberty = os.path.join(args.views, f"{args.module}_{corner}.lib")
    names, insertion = liberty_pins(liberty, args.module)
    for name in sorted(set(ports) - names):
        fail(failures, f"{corner}: port {name} has no pin in {os.path.basename(liberty)}")
    for name in sorted(names - set(ports) - {split_bit(port)[0] for port in ports}):
        fail(failures, f"{corner}: Liberty pin {name} is no netlist port")

    for session, marker in (("timing.log", "view_timing:"), ("netlist.log", "view_netlist:")):
        path = os.path.join(work, session)
        if os.path.isfile(path) and marker not in open(path).read():
            fail(failures, f"{corner}: the session of {session} did not finish")
    # The SDC derates the SRAM by name or by the kit's SRAM pattern, which
    # the block's own view does not hold
    sram_cells = "(" + re.escape(args.sram) + r"|fakeram7_\*)"
    log_failures(os.path.join(work, "timing.log"), failures, [r"Warning 354: .*cell '" + sram_cells + "' not found"])
    log_failures(os.path.join(work, "netlist.log"), failures, [r"Warning 1212: " + re.escape(args.kit_libraries)])

    periods, uncertainty, delays, bounds = read_sdc_budgets(os.path.join(work, "ports.sdc"))
    rows = read_timing(os.path.join(work, "timing.tsv"))

    # Insertion delay that the tree builder balances: the mean of the rise
    # and fall maximum clock tree path at zero slew
    balance = {}
    for clock in CLOCK_PORTS:
        values = insertion[(clock, "max_clock_tree_path")]
        balance[clock] = (values["cell_rise"] + values["cell_fall"]) / 2

    # Clock arrival at the block pin in the wrapper, early and late
    early = {}
    late = {}
    for row in rows:
        if row["direction"] == "input" and row["clock_pin"] != "-" and row["clock"] != "-":
            table = early if row["path"] == "max" else late
            table.setdefault(row["clock"], row["clock_pin"])

    latency_path = os.path.join(work, "latency.tsv")
    mean = {}
    if not os.path.isfile(latency_path):
        fail(failures, f"{corner}: no netlist latency {latency_path}")
    else:
        with open(latency_path) as stream:
            for line in stream:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split("\t")
                mean[fields[0]] = float(fields[1])
    unannotated = None
    netlist_log = os.path.join(work, "netlist.log")
    if os.path.isfile(netlist_log):
        with open(netlist_log) as stream:
            text = stream.read()
        match = re.search(r"Found (\d+) unannotated drivers", text)
        partial = re.search(r"Found (\d+) partially unannotated drivers", text)
        if not match or not partial:
            fail(failures, f"{corner}: no parasitic annotation report in {netlist_log}")
        else:
            unannotated = int(match.group(1))
            if int(partial.group(1)):
                fail(failures, f"{corner}: {partial.group(1)} drivers partially annotated by the SPEF")

    without_arc = allowed_without_arc(args.config)
    worst = {}
    seen = {}
    for row in rows:
        name = row["port"]
        if name in CLOCK_PORTS:
            continue
        direction = row["direction"]
        group = port_group(name, direction)
        if group is None:
            fail(failures, f"{corner}: port {name} is in no port group")
            continue
        if row["clock"] == "-":
            continue
        seen.setdefault(name, set()).add(row["path"])
        clock = row["clock"]
        if clock not in balance:
            fail(failures, f"{corner}: port {name} is timed against {clock}, which has no clock pin")
            continue

        # Budget inside the block, from the constraints as the timer read them
        if name in bounds and row["path"] == "max":
            budget = bounds[name]
        else:
            key = (name, row["path"])
            if key not in delays:
                fail(failures, f"{corner}: port {name} has no {row['path']} delay in the constraints")
                continue
            _, external = delays[key]
            if row["path"] == "max":
                budget = periods[clock] - external - uncertainty.get((clock, "setup"), 0.0)
            elif direction == "input":
                budget = external - uncertainty.get((clock, "hold"), 0.0)
            else:
                budget = uncertainty.get((clock, "hold"), 0.0) - external

        # The SoC clocks the block pin ahead of its own registers by the
        # view's insertion delay, in place of the wrapper's clock arrival.
        # aclk may take its own insertion delay or, in phase with clk at the
        # pins, that of clk: the worse of the two counts.
        for shift in sorted({balance[clock], balance[CLOCK_PORTS[0]]}):
            measure_port(row, name, direction, group, clock, budget, shift, bounds, early, late, worst, failures, corner)

    finish_arcs(corner, ports, seen, without_arc, notes, failures)
    return worst, balance, early, late, mean, unannotated, insertion


def measure_port(row, name, direction, group, clock, budget, shift, bounds, early, late, worst, failures, corner):
    """Margin of one port path with the block pin clocked shift ahead."""
    if direction == "input":
        if row["path"] == "max":
            check = "setup"
            offset = early.get(clock, 0.0) if name not in bounds else 0.0
            margin = row["slack"] - offset - shift
            value = row["library"]
        else:
            check = "hold"
            margin = row["slack"] + late.get(clock, 0.0) + shift
            value = row["library"]
        used = budget - margin
    else:
        if row["path"] == "max":
            check = "clock-to-output max"
            value = row["arrival"] - late.get(clock, 0.0)
            margin = row["slack"] + late.get(clock, 0.0) + shift
            used = budget - margin
        else:
            check = "clock-to-output min"
            value = row["arrival"] - early.get(clock, 0.0)
            margin = row["slack"] - early.get(clock, 0.0) - shift
            used = budget + margin
    if not (math.isfinite(margin) and math.isfinite(value)):
        fail(failures, f"{corner}: port {name} has no finite {check} figure")
        return
    key = (group, direction, check)
    entry = worst.get(key)
    if entry is None or margin < entry["margin"]:
        worst[key] = {"port": name, "clock": clock, "value": value, "budget": budget, "used": used,
                      "margin": margin, "shift": shift}


def finish_arcs(corner, ports, seen, without_arc, notes, failures):
    """Every port must carry its arcs, or be listed with its reason."""
    for name, direction in sorted(ports.items()):
        if name in CLOCK_PORTS:
            continue
        paths = seen.get(name, set())
        listed = name if name in without_arc else split_bit(name)[0]
        if listed in without_arc:
            if paths:
                notes.append(f"{corner}: {name} carries an arc although listed without one ({without_arc[listed]})")
            continue
        if "max" not in paths:
            fail(failures, f"{corner}: port {name} has no {'setup' if direction == 'input' else 'clock-to-output'} arc")
        if "min" not in paths and name not in WITHOUT_HOLD:
            fail(failures, f"{corner}: port {name} has no {'hold' if direction == 'input' else 'minimum clock-to-output'} arc")


def command_timing(args):
    failures = []
    notes = []
    ports = netlist_ports(args.netlist, args.module)
    results = {}
    for corner in args.corners:
        results[corner] = corner_timing(args, corner, ports, failures, notes)

    lines = []
    lines.append("Clock insertion delay of each view (max clock tree path, mean of rise and fall")
    lines.append("at zero slew), against the mean register latency from the netlist and SPEF")
    lines.append("")
    lines.append("corner clock  view min  view max  balanced  netlist mean  pin (wrapper)")
    for corner in args.corners:
        worst, balance, early, late, mean, unannotated, insertion = results[corner]
        for clock in CLOCK_PORTS:
            minimum = insertion[(clock, "min_clock_tree_path")]
            maximum = insertion[(clock, "max_clock_tree_path")]
            netlist = f"{mean[clock]:12.1f}" if clock in mean else "           -"
            lines.append(f"{corner:6s} {clock:5s} {min(minimum.values()):9.1f} {max(maximum.values()):9.1f}"
                         f" {balance[clock]:9.1f} {netlist}  {early.get(clock, 0.0):5.1f}/{late.get(clock, 0.0):.1f}")
    lines.append("")
    lines.append("Worst port of each group (ps). 'value' is the view's own figure at the block")
    lines.append("pin: setup or hold of an input, clock-to-output of an output. 'used' counts")
    lines.append("from the SoC's registers, with the block pin clocked ahead of them by the")
    lines.append("balanced insertion delay, and holds the input driver of the constraints.")
    lines.append("The margin is budget - used, and used - budget for clock-to-output min.")
    lines.append("")
    header = f"{'group':13s} {'dir':4s} {'check':20s} {'clock':5s}"
    for corner in args.corners:
        header += f" | {corner + ' value':>9s} {'used':>7s} {'budget':>7s} {'margin':>7s}"
    header += f" | worst port ({args.corners[0]})"
    lines.append(header)
    keys = []
    for corner in args.corners:
        for key in results[corner][0]:
            if key not in keys:
                keys.append(key)
    order = {(group, direction): index for index, (group, direction, _) in enumerate(PORT_GROUPS)}
    checks = ["setup", "hold", "clock-to-output max", "clock-to-output min"]
    keys.sort(key=lambda key: (order[(key[0], key[1])], checks.index(key[2])))
    for key in keys:
        line = f"{key[0]:13s} {key[1][:3]:4s} {key[2]:20s}"
        clock = "-"
        port = "-"
        cells = ""
        for corner in args.corners:
            entry = results[corner][0].get(key)
            if entry is None:
                cells += f" | {'-':>9s} {'-':>7s} {'-':>7s} {'-':>7s}"
                fail(failures, f"{corner}: no {key[2]} figure for {key[0]} {key[1]}")
                continue
            clock = entry["clock"]
            port = entry["port"] if port == "-" else port
            cells += f" | {entry['value']:9.1f} {entry['used']:7.1f} {entry['budget']:7.1f} {entry['margin']:7.1f}"
            if entry["margin"] < 0:
                fail(failures, f"{corner}: {key[0]} {key[1]} {key[2]} misses its budget by {-entry['margin']:.1f} ps at {entry['port']}")
        lines.append(f"{line} {clock:5s}{cells} | {port}")
    lines.append("")
    for corner in args.corners:
        unannotated = results[corner][5]
        if unannotated is not None:
            lines.append(f"{corner}: {unannotated} drivers without parasitics in the SPEF (listed in {corner}/netlist.log)")
    lines.extend(notes)
    return report(args.report, "timing", lines, failures)


# ============================================================================
# Report
# ============================================================================

def report(path, title, lines, failures):
    text = list(lines)
    text.append("")
    for failure in failures:
        text.append(f"FAIL {failure}")
    text.append(f"{title}: {'FAIL' if failures else 'PASS'}" + (f" ({len(failures)} failures)" if failures else ""))
    output = "\n".join(text) + "\n"
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as stream:
            stream.write(output)
    sys.stdout.write(output)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--instance", required=True)
    wrapper.add_argument("--out", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--pins", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--module", required=True)
    pins.add_argument("--report")

    timing = commands.add_parser("timing")
    timing.add_argument("--views", required=True)
    timing.add_argument("--work", required=True)
    timing.add_argument("--corners", nargs="+", required=True)
    timing.add_argument("--netlist", required=True)
    timing.add_argument("--module", required=True)
    timing.add_argument("--config", required=True)
    timing.add_argument("--sram", required=True)
    timing.add_argument("--kit-libraries", required=True)
    timing.add_argument("--report")

    args = parser.parse_args()
    if args.command == "wrapper":
        return command_wrapper(args)
    if args.command == "pins":
        return command_pins(args)
    return command_timing(args)


if __name__ == "__main__":
    sys.exit(main())
