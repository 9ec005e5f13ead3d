#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed DEF held to the floorplan rules
# ============================================================================

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The 1.06 GHz part's limits, unless the flow settings name the part's own
LIMITS = ROOT / "signoff" / "baeza_bms.limits.toml"
SRAM_NAME = re.compile(r"(ref|tgt)_buffer.*half([01])_(even|odd)")

# Die area ceilings of the parts whose outline is not frozen by a goal
AREA_GOALS = ("compact_die_area", "deep_die_area")

# Expected edge of each port, first match wins
PORT_EDGES = [
    (re.compile(r"^(clk|rst_n)$"), "north"),
    (re.compile(r"^fill_"), "south"),
    (re.compile(r"^(cmd_|res_|scan_)"), "west"),
    (re.compile(r"^(s_axi_|aclk$|aresetn$|irq$)"), "north"),
]

# Clock and core reset within this distance of the north edge's centre
CENTRE_SPAN = 5.0

# Column order west to east and the side each column's pins face
COLUMNS = [("ref", "0", "east"), ("ref", "1", "west"), ("tgt", "1", "east"), ("tgt", "0", "west")]


class Failure(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'export (\w+)="?(.*?)"?$', line)
        if match:
            settings[match.group(1)] = os.path.expandvars(match.group(2))
    return settings


def setting(settings, name, kind=str):
    if name not in settings or settings[name] == "":
        raise Failure(f"setting {name} is missing from the flow variables")
    return kind(settings[name])


def read_lefs(paths):
    layers = []
    directions = {}
    macros = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE (\w+)(.*?)^END \1", text, re.S | re.M):
            if match.group(2) == "ROUTING":
                layers.append(match.group(1))
                direction = re.search(r"DIRECTION (\w+)", match.group(3))
                directions[match.group(1)] = direction.group(1) if direction else ""
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                rects = [tuple(float(v) for v in r.groups())
                         for r in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = rects
            macros[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "", "pins": pins,
            }
    return layers, directions, macros, sites


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "rows": [], "routed_layers": set()}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(float(v) / design["dbu"] for v in area.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((float(x) / design["dbu"], float(y) / design["dbu"],
                               (float(x) + int(count) * float(step)) / design["dbu"]))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / design["dbu"] if place else None,
            "y": float(place.group(3)) / design["dbu"] if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", match.group(3))
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        name = match.group(1).replace("\\", "")
        pin = design["pins"].setdefault(name, {"layers": set(), "points": [],
                                               "special": "SPECIAL" in match.group(3)})
        if layer:
            pin["layers"].add(layer.group(1))
        if place:
            pin["points"].append((float(place.group(2)) / design["dbu"], float(place.group(3)) / design["dbu"]))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if nets:
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+)", nets.group(1)):
            design["routed_layers"].add(match.group(1))
    return design


# ============================================================================
# Geometry
# ============================================================================

def placed_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def placed_rect(rect, component, master):
    width, height = master["width"], master["height"]
    x1, y1, x2, y2 = rect
    orient = component["orient"]
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise Failure(f"orientation {orient} is not one of N, S, FN and FS")
    return (box[0] + component["x"], box[1] + component["y"], box[2] + component["x"], box[3] + component["y"])


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def on_grid(value, origin, step):
    units = (value - origin) / step
    return abs(units - round(units)) < 1e-3


# ============================================================================
# Checks
# ============================================================================

def check(args):
    settings = read_settings(args.vars)
    limits_path = Path(settings["OUTLINE_LIMITS"]) if settings.get("OUTLINE_LIMITS") else LIMITS
    limits = tomllib.loads(limits_path.read_text())
    lefs = [setting(settings, "TECH_LEF")] + setting(settings, "SC_LEF").split() \
        + setting(settings, "ADDITIONAL_LEFS").split()
    layers, directions, masters, sites = read_lefs(lefs)
    design = read_def(args.def_file)
    lines = []
    failures = []

    def report(ok, item, detail):
        lines.append(f"{'PASS' if ok else 'FAIL'}  {item:<22} {detail}")
        if not ok:
            failures.append(item)

    for name, component in design["components"].items():
        if component["master"] not in masters:
            raise Failure(f"{name}: master {component['master']} is in no LEF that the flow reads")

    # Outline
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect_goal = next(goal for goal in limits["goal"] if goal["figure"] == "outline_aspect")
    aspect = die_width / die_height
    report(aspect_goal["min"] <= aspect <= aspect_goal["max"], "outline",
           f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.4f} "
           f"(limits {aspect_goal['min']} to {aspect_goal['max']})")
    area_goal = next((goal for goal in limits["goal"] if goal["figure"] in AREA_GOALS), None)
    if area_goal is not None:
        report(die_width * die_height <= area_goal["max"], "die area",
               f"{die_width * die_height:.1f} um2 (at most {area_goal['max']})")
    if not design["rows"]:
        raise Failure("the DEF has no rows")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), 0.0)
    site_width, row_height = sites[setting(settings, "PLACE_SITE")]
    core = (core[0], core[1], core[2], max(r[1] for r in design["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    lines.append(f"      core                   {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um "
                 f"at ({core[0]:.3f}, {core[1]:.3f})")

    # Utilization
    # Spare cells count as cells: they take rows like any other
    cell_area = tap_area = macro_area = spare_area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            tap_area += area
        else:
            cell_area += area
            if name.startswith("spare_"):
                spare_area += area
    utilization = (cell_area + tap_area + macro_area) / core_area
    start = (cell_area + macro_area) / core_area
    target = setting(settings, "OUTLINE_UTILIZATION", float)
    ceiling = setting(settings, "UTILIZATION_MAX", float)
    detail = (f"{100 * utilization:.1f}% with taps, {100 * start:.1f}% of cells and macros "
              f"(cells {cell_area:.0f} with {spare_area:.0f} of spares, taps {tap_area:.0f}, macros {macro_area:.0f} um2)")
    if args.stage == "floorplan" and not settings.get("DIE_AREA"):
        ok = start >= target - 0.01 and utilization <= ceiling
        detail += f", start {100 * target:.0f}% at least, ceiling {100 * ceiling:.0f}%"
    else:
        ok = utilization <= ceiling
        detail += f", ceiling {100 * ceiling:.0f}%"
    report(ok, "utilization", detail)

    # SRAMs by footprint, half and bank
    srams = {}
    for name, component in design["components"].items():
        if not masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        match = SRAM_NAME.search(name)
        if not match:
            report(False, "macros", f"{name} belongs to no footprint buffer")
            continue
        srams[match.groups()] = (name, component)
    report(len(srams) == 8, "macros", f"{len(srams)} footprint SRAMs found, 8 expected")
    if len(srams) != 8:
        raise Failure("the SRAM checks need all eight SRAMs")

    boxes = {}
    for key, (name, component) in srams.items():
        master = masters[component["master"]]
        box = placed_box(component, master)
        boxes[key] = box
        legal = component["status"] == "FIXED" and core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 \
            and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6 \
            and on_grid(box[0], core[0], site_width)
        report(legal, "macro legal", f"{name} {component['status']} at ({box[0]:.3f}, {box[1]:.3f}) "
               f"{component['orient']}, inside the core and on the site grid")
    names = list(srams)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                report(False, "macro overlap", f"{srams[first][0]} and {srams[second][0]}")

    # Columns west to east, even above odd, lower one on a row
    column_boxes = []
    halo = setting(settings, "SRAM_PIN_HALO", float)
    keepouts = []
    for footprint, half, faces in COLUMNS:
        even, odd = boxes[(footprint, half, "even")], boxes[(footprint, half, "odd")]
        stacked = abs(even[0] - odd[0]) < 1e-6 and even[1] >= odd[3] - 1e-6 and even[1] - odd[3] < row_height
        report(stacked, "column", f"{footprint} half {half}: even above odd, gap {even[1] - odd[3]:.3f} um")
        report(on_grid(odd[1], core[1], row_height), "column row",
               f"{footprint} half {half}: lower SRAM at y {odd[1]:.3f} on a row edge")
        column_boxes.append((odd[0], odd[1], odd[2], even[3]))

        # Pins face the channel, read pins meet at mid-height
        band = []
        for bank in ("even", "odd"):
            name, component = srams[(footprint, half, bank)]
            master = masters[component["master"]]
            box = boxes[(footprint, half, bank)]
            pins = [placed_rect(rect, component, master) for rects in master["pins"].values() for rect in rects]
            side = "west" if all(abs(p[0] - box[0]) < 1e-3 for p in pins) else \
                "east" if all(abs(p[2] - box[2]) < 1e-3 for p in pins) else "mixed"
            report(side == faces, "orientation",
                   f"{name} {component['orient']}: pins face {side}, channel to the {faces}")
            read = [placed_rect(rect, component, master)
                    for pin, rects in master["pins"].items() if pin.startswith("rd_out") for rect in rects]
            band += read
            span = max(r[3] for r in read) - min(r[1] for r in read)
            keepouts.append((box[2], box[1], box[2] + halo, box[3]) if side == "east"
                            else (box[0] - halo, box[1], box[0], box[3]))
        height = max(r[3] for r in band) - min(r[1] for r in band)
        report(height <= 2 * span + 1.0, "read band",
               f"{footprint} half {half}: read pins within {height:.3f} um "
               f"(two SRAMs' {2 * span:.3f} um and 1 um)")

    order = all(column_boxes[i][2] <= column_boxes[i + 1][0] for i in range(3))
    report(order, "column order", "reference 0, reference 1, target 1, target 0 from west to east")
    flush = column_boxes[0][0] - core[0] < site_width and core[2] - column_boxes[3][2] < site_width
    report(flush, "outer columns", f"{column_boxes[0][0] - core[0]:.3f} and {core[2] - column_boxes[3][2]:.3f} um "
           "from the core edges")
    channel_min = setting(settings, "CHANNEL_WIDTH_MIN", float)
    middle_min = setting(settings, "MIDDLE_WIDTH_MIN", float)
    channels = (column_boxes[1][0] - column_boxes[0][2], column_boxes[3][0] - column_boxes[2][2])
    middle = column_boxes[2][0] - column_boxes[1][2]
    report(min(channels) >= channel_min, "channels",
           f"{channels[0]:.3f} and {channels[1]:.3f} um (least {channel_min})")
    report(middle >= middle_min, "middle", f"{middle:.3f} um (least {middle_min})")

    # Keep-outs: no row and no cell on a pin face halo or an SRAM
    bad_rows = [row for row in design["rows"]
                for keepout in keepouts + list(boxes.values())
                if overlaps((row[0], row[1], row[2], row[1] + row_height), keepout)]
    bad_cells = []
    placed = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["status"] == "UNPLACED":
            continue
        placed += 1
        box = placed_box(component, master)
        if any(overlaps(box, keepout) for keepout in keepouts + list(boxes.values())):
            bad_cells.append(name)
    if args.stage == "global_place":
        report(not bad_rows, "keep-outs", f"{len(bad_rows)} rows on an SRAM or its {halo} um pin face halo; "
               "cells are judged only once legalized")
    else:
        spares = sum(1 for name in bad_cells if name.startswith("spare_"))
        report(not bad_rows and not bad_cells, "keep-outs",
               f"{len(bad_rows)} rows and {len(bad_cells)} of {placed} placed cells ({spares} spares) on an SRAM "
               f"or its {halo} um pin face halo{': ' + ' '.join(bad_cells[:5]) if bad_cells else ''}")

    # Pins by edge
    horizontal = setting(settings, "PIN_LAYER_HORIZONTAL")
    vertical = setting(settings, "PIN_LAYER_VERTICAL")
    misplaced = []
    signal_pins = 0
    centre = (core[0] + core[2]) / 2
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        signal_pins += 1
        edge = next((e for pattern, e in PORT_EDGES if pattern.search(name)), None)
        if edge is None or not pin["points"]:
            misplaced.append(f"{name} (no edge or not placed)")
            continue
        x, y = pin["points"][0]
        sides = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5,
                 "south": abs(y - die[1]) < 0.5, "north": abs(y - die[3]) < 0.5}
        layer = horizontal if edge in ("west", "east") else vertical
        if not sides[edge] or pin["layers"] != {layer}:
            misplaced.append(f"{name} ({','.join(pin['layers'])} at {x:.2f} {y:.2f}, {edge} on {layer} expected)")
        elif name in ("clk", "rst_n") and abs(x - centre) > CENTRE_SPAN:
            misplaced.append(f"{name} ({x - centre:.2f} um from the north centre)")
    report(not misplaced and signal_pins > 0, "pin sides",
           f"{signal_pins} signal pins, {len(misplaced)} off their edge"
           f"{': ' + '; '.join(misplaced[:5]) if misplaced else ''}")
    supply = {name: pin["layers"] for name, pin in design["pins"].items() if pin["special"]}
    top_supply = layers[-1] if layers[-1] != "Pad" else layers[-2]
    report(set(supply) == {"VDD", "VSS"} and all(v == {top_supply} for v in supply.values()), "supply pins",
           ", ".join(f"{n} on {' '.join(sorted(v))}" for n, v in sorted(supply.items())) or "none")

    # Routing layers
    top = limits["routing"]["top_layer"]
    maximum = setting(settings, "MAX_ROUTING_LAYER")
    minimum = setting(settings, "MIN_ROUTING_LAYER")
    above = sorted(layer for layer in design["routed_layers"] if layers.index(layer) > layers.index(top))
    pin_layers = {layer for pin in design["pins"].values() if not pin["special"] for layer in pin["layers"]}
    pins_above = sorted(layer for layer in pin_layers if layers.index(layer) > layers.index(top))
    report(maximum == top and layers.index(minimum) <= layers.index(maximum) and not above and not pins_above,
           "routing layers", f"signals on {minimum} to {maximum} (top {top}), "
           f"routed on {' '.join(sorted(design['routed_layers'])) or 'nothing yet'}")

    lines.append(f"{'FAIL' if failures else 'PASS'}  floorplan check of {args.def_file} at stage {args.stage}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan rules.")
    parser.add_argument("--vars", required=True, help="vars.sh of the flow")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--report")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        lines, failures = check(args)
    except (Failure, OSError, KeyError, ValueError, AttributeError, StopIteration) as error:
        lines, failures = [f"FAIL  check could not run: {type(error).__name__} {error}"], ["run"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
