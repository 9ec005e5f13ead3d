#!/usr/bin/env python3
# ============================================================================
# spare_cells.py
# Spare cell report and check of a DEF
# ============================================================================

import argparse
import gzip
import itertools
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SAMPLE_STEP_UM = 1.0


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


def setting(settings, name):
    if not settings.get(name):
        raise Failure(f"setting {name} is missing from the flow variables")
    return settings[name]


def spare_group(settings):
    """Kinds of a spare group with their master and count, as the flow
    stage names them (NAND2x1 gives nand2)."""
    kinds = {}
    for entry in setting(settings, "SPARE_GROUP").split():
        master, count = entry.split(":")
        match = re.match(r"([A-Z0-9]+?)x[p0-9]", master)
        if not match:
            raise Failure(f"no kind in the master name {master}")
        kinds[match.group(1).lower()] = (master, int(count))
    return kinds


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            macros[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                      "class": kind.group(1) if kind else "", "pins": pins}
    return macros


def read_def(path):
    """Components, rows, regions, groups and net connections of a DEF."""
    design = {"components": {}, "rows": [], "regions": {}, "groups": {}, "nets": {}, "connections": {}}
    section = None
    statement = []
    net_name = None
    in_header = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    design["dbu"] = float(match.group(1))
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
                if match:
                    x, y, count, _, step, _ = (int(value) for value in match.groups())
                    design["rows"].append((x, y, x + count * step))
            match = re.match(r"(COMPONENTS|REGIONS|GROUPS|NETS|SPECIALNETS|PINS) \d+ ;", text)
            if match:
                section = match.group(1)
                continue
            if text.startswith("END "):
                section = None
                continue
            if section in ("COMPONENTS", "REGIONS", "GROUPS"):
                statement.append(text)
                if not text.endswith(";"):
                    continue
                entry = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
                    if not match:
                        raise Failure(f"unparsed component: {entry[:80]}")
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
                    design["components"][match.group(1).replace("\\", "")] = {
                        "master": match.group(2),
                        "status": place.group(1) if place else "UNPLACED",
                        "x": int(place.group(2)) if place else None,
                        "y": int(place.group(3)) if place else None,
                        "orient": place.group(4) if place else None,
                    }
                elif section == "REGIONS":
                    match = re.match(r"-\s+(\S+)((?:\s+\(\s*-?\d+\s+-?\d+\s*\))+)", entry)
                    if not match:
                        raise Failure(f"unparsed region: {entry[:80]}")
                    points = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
                    design["regions"][match.group(1)] = [tuple(points[i:i + 4]) for i in range(0, len(points), 4)]
                else:
                    match = re.match(r"-\s+(\S+)\s+(.*?)\s*(?:\+ REGION (\S+))?\s*;", entry)
                    if not match:
                        raise Failure(f"unparsed group: {entry[:80]}")
                    design["groups"][match.group(1)] = {
                        "members": {name.replace("\\", "") for name in match.group(2).split()},
                        "region": match.group(3),
                    }
            elif section == "NETS":
                # Connections come before the first '+' of a net statement
                match = re.match(r"-\s+(\S+)(.*)", text)
                if match:
                    net_name = match.group(1).replace("\\", "")
                    design["nets"][net_name] = []
                    in_header = True
                    text = match.group(2)
                if not in_header or net_name is None:
                    continue
                head = text.split("+", 1)[0]
                for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    component = component.replace("\\", "")
                    design["nets"][net_name].append((component, pin))
                    design["connections"][(component, pin)] = net_name
                if "+" in text or text.endswith(";"):
                    in_header = False
    if "dbu" not in design:
        raise Failure(f"{path} has no UNITS line")
    if not design["components"] or not design["rows"]:
        raise Failure(f"{path} has no components or no rows")
    return design


def read_leakage(paths, wanted):
    """Leakage in W of each wanted cell: the state-average value, and the
    value with its tied inputs low (other variables averaged)."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit.group(1)] if unit else None
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in leakage:
                continue
            if scale is None:
                raise Failure(f"{path} has no leakage_power_unit")
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            inputs = set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*input", body))
            clocks = set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock\s*:\s*true", body))

            # A spare flip-flop keeps its clock; a spare clock gate has it tied
            if not re.search(r"pin\s*\(\s*\"?GCLK\"?\s*\)", body):
                inputs -= clocks
            average = None
            held = []
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
                value = re.search(r"value\s*:\s*([-\d.eE+]+)", group.group(1))
                when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
                pg_pin = re.search(r"related_pg_pin\s*:\s*(\w+)", group.group(1))
                if not value or (pg_pin and pg_pin.group(1) != "VDD"):
                    continue
                if when is None:
                    average = float(value.group(1)) * scale
                elif holds_low(when.group(1), inputs):
                    held.append(float(value.group(1)) * scale)
            if average is None:
                raise Failure(f"{name} in {path} has no state-average leakage")
            leakage[name] = (average, sum(held) / len(held) if held else average)
    missing = sorted(set(wanted) - set(leakage))
    if missing:
        raise Failure(f"no leakage in the Liberty files for {', '.join(missing[:5])}")
    return leakage


def holds_low(condition, low_pins):
    """True if the Liberty condition can hold with the given pins at 0."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", condition)))
    expression = condition.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    free = [name for name in names if name not in low_pins]
    for values in itertools.product((False, True), repeat=len(free)):
        scope = dict(zip(free, values))
        scope.update({name: False for name in names if name in low_pins})
        if eval(expression, {"__builtins__": {}}, scope):
            return True
    return False


# ============================================================================
# Design
# ============================================================================

class Design:
    def __init__(self, args):
        self.settings = read_settings(args.vars)
        self.kinds = spare_group(self.settings)
        self.pitch = float(setting(self.settings, "SPARE_PITCH"))
        self.tie_master, self.tie_pin = setting(self.settings, "SPARE_TIE").split()
        lefs = setting(self.settings, "SC_LEF").split() + setting(self.settings, "ADDITIONAL_LEFS").split()
        self.masters = read_lefs(lefs)
        self.data = read_def(args.def_file)
        self.dbu = self.data["dbu"]
        for name, component in self.data["components"].items():
            if component["master"] not in self.masters:
                raise Failure(f"{name}: master {component['master']} is in no LEF that the flow reads")
        self.find_regions()
        self.find_spares()

    def box(self, name):
        component = self.data["components"][name]
        master = self.masters[component["master"]]
        width, height = master["width"] * self.dbu, master["height"] * self.dbu
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def find_regions(self):
        """Logic regions by query of the SRAMs, the rows and the port band,
        in dbu, as the flow stage finds them."""
        rows = self.data["rows"]
        row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
        self.row_height = row_height
        columns = {}
        for name, component in self.data["components"].items():
            if not self.masters[component["master"]]["class"].startswith("BLOCK"):
                continue
            match = re.search(r"u_(ref|tgt)_buffer", name)
            if not match:
                raise Failure(f"SRAM {name} belongs to no footprint")
            box = self.box(name)
            column = columns.setdefault(box[0], [match.group(1), box[0], box[1], box[2], box[3]])
            column[2] = min(column[2], box[1])
            column[4] = max(column[4], box[3])
        columns = [columns[key] for key in sorted(columns)]
        if len(columns) != 4:
            raise Failure(f"{len(columns)} SRAM columns found, 4 expected")
        bottom = min(column[2] for column in columns)
        top = max(column[4] for column in columns)
        if "port_band" not in self.data["regions"]:
            raise Failure("the DEF has no port_band region")
        self.band = self.data["regions"]["port_band"][0]
        self.regions = {
            "south": (core[0], core[1], core[2], bottom),
            f"{columns[0][0]}_channel": (columns[0][3], bottom, columns[1][1], top),
            "middle": (columns[1][3], bottom, columns[2][1], top),
            f"{columns[3][0]}_channel": (columns[2][3], bottom, columns[3][1], top),
            "west": (core[0], top, columns[1][3], core[3]),
            "north": (columns[1][3], top, core[2], core[3]),
        }

    def find_spares(self):
        """Spare cells and ties by group, from their names."""
        pattern = re.compile(r"^spare_(.+)_(%s)_(\d+)$" % "|".join(map(re.escape, self.kinds)))
        self.groups = defaultdict(lambda: {"cells": [], "ties": []})
        self.unnamed = []
        for name, component in self.data["components"].items():
            if not name.startswith("spare_"):
                continue
            match = pattern.match(name)
            if match:
                self.groups[match.group(1)]["cells"].append((match.group(2), name))
            elif name.endswith("_tie"):
                self.groups[name[len("spare_"):-len("_tie")]]["ties"].append(name)
            else:
                self.unnamed.append(name)
        for group in self.groups.values():
            boxes = [self.box(name) for _, name in group["cells"]] + [self.box(name) for name in group["ties"]]
            group["x"] = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
            group["y"] = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
            group["region"] = next((region for region, box in self.regions.items()
                                    if box[0] <= group["x"] <= box[2] and box[1] <= group["y"] <= box[3]), "none")

    def placed_cells(self):
        return [name for name, component in self.data["components"].items()
                if not component["master"].startswith(PHYSICAL)
                and not self.masters[component["master"]]["class"].startswith("BLOCK")]

    def um(self, value):
        return value / self.dbu


# ============================================================================
# Report
# ============================================================================

def report(args):
    design = Design(args)
    spares = [name for group in design.groups.values() for _, name in group["cells"]]
    ties = [name for group in design.groups.values() for name in group["ties"]]
    if not spares:
        raise Failure("the DEF holds no spare cell")
    placed = design.placed_cells()
    libraries = setting(design.settings, "SLOW_LIB_FILES").split()
    masters = {design.data["components"][name]["master"] for name in placed}
    leakage = read_leakage(libraries, masters)

    def area(name):
        master = design.masters[design.data["components"][name]["master"]]
        return master["width"] * master["height"]

    lines = [f"Spare cells of {args.def_file}", ""]
    lines.append("By kind, leakage at SS with the inputs tied low (clock and outputs averaged):")
    lines.append(f"{'kind':<7} {'master':<22} {'cells':>6} {'um2 each':>9} {'um2':>8} {'nW each':>8} {'nW':>8}")
    by_kind = defaultdict(list)
    for group in design.groups.values():
        for kind, name in group["cells"]:
            by_kind[kind].append(name)
    by_kind["tie"] = ties
    total_area = total_leakage = 0.0
    for kind in list(design.kinds) + ["tie"]:
        names = by_kind.get(kind, [])
        masters_used = sorted({design.data["components"][name]["master"] for name in names}) or ["-"]
        kind_area = sum(area(name) for name in names)
        kind_leakage = sum(leakage[design.data["components"][name]["master"]][1] for name in names)
        each_area = kind_area / len(names) if names else 0.0
        each_leakage = kind_leakage / len(names) if names else 0.0
        lines.append(f"{kind:<7} {','.join(masters_used):<22} {len(names):>6} {each_area:>9.4f} {kind_area:>8.2f} "
                     f"{each_leakage * 1e9:>8.3f} {kind_leakage * 1e9:>8.2f}")
        total_area += kind_area
        total_leakage += kind_leakage

    lines.append("")
    lines.append("By region:")
    lines.append(f"{'region':<12} {'groups':>6} {'spares':>6} {'ties':>5} {'um2':>8}")
    for region in list(design.regions) + ["none"]:
        groups = [group for group in design.groups.values() if group["region"] == region]
        if region == "none" and not groups:
            continue
        names = [name for group in groups for _, name in group["cells"]]
        region_ties = [name for group in groups for name in group["ties"]]
        lines.append(f"{region:<12} {len(groups):>6} {len(names):>6} {len(region_ties):>5} "
                     f"{sum(area(name) for name in names + region_ties):>8.2f}")

    cell_area = sum(area(name) for name in placed)
    cell_leakage = sum(leakage[design.data["components"][name]["master"]][0] for name in placed)
    lines.append("")
    lines.append(f"groups            {len(design.groups)}")
    lines.append(f"spare cells       {len(spares)} and {len(ties)} tie cells, {100.0 * len(spares) / len(placed):.2f}% "
                 f"of {len(placed)} placed cells")
    lines.append(f"area              {total_area:.2f} um2, {100.0 * total_area / cell_area:.2f}% of "
                 f"{cell_area:.1f} um2 of placed cells")
    lines.append(f"leakage at SS     {total_leakage * 1e6:.4f} uW, {100.0 * total_leakage / cell_leakage:.2f}% of "
                 f"{cell_leakage * 1e6:.2f} uW for the placed cells at their state average")
    if args.power:
        totals = [0.0, 0.0, 0.0]
        found = 0
        wanted = set(spares + ties)
        with open(args.power) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            columns = [header.index(column) for column in ("internal_w", "switching_w", "leakage_w")]
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0].replace("\\", "") in wanted:
                    found += 1
                    for index, column in enumerate(columns):
                        totals[index] += float(fields[column])
        if found != len(wanted):
            raise Failure(f"{args.power} lists {found} of {len(wanted)} spare and tie cells")
        lines.append(f"workload power    {sum(totals) * 1e6:.2f} uW in sign-off's power check: internal "
                     f"{totals[0] * 1e6:.2f}, switching {totals[1] * 1e6:.2f}, leakage {totals[2] * 1e6:.2f} uW")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return 0


# ============================================================================
# Check
# ============================================================================

def read_used(path):
    used = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "spare":
                if len(words) != 4:
                    raise ValueError(f"{path}: spare line without ROLE KIND INSTANCE: {line.strip()}")
                used.add(words[3])
    return used


def check(args):
    design = Design(args)
    data = design.data
    lines = []
    failures = []

    def verdict(ok, item, detail):
        lines.append(f"{'PASS' if ok else 'FAIL'}  {item:<12} {detail}")
        if not ok:
            failures.append(item)

    # Groups complete, each cell of its master and placed
    incomplete = []
    for name, group in sorted(design.groups.items()):
        counts = defaultdict(int)
        for kind, cell in group["cells"]:
            counts[kind] += 1
            master = data["components"][cell]["master"]
            if master != design.kinds[kind][0]:
                incomplete.append(f"{cell} is {master}, not {design.kinds[kind][0]}")
            if data["components"][cell]["status"] not in ("PLACED", "FIXED"):
                incomplete.append(f"{cell} is not placed")
        for kind, (master, count) in design.kinds.items():
            if counts[kind] != count:
                incomplete.append(f"group {name} has {counts[kind]} {kind}, {count} expected")
        if not group["ties"]:
            incomplete.append(f"group {name} has no tie cell")
    incomplete += [f"{name} is named like no spare kind" for name in design.unnamed]
    verdict(bool(design.groups) and not incomplete, "groups",
            f"{len(design.groups)} groups of " + ", ".join(f"{count} {kind}" for kind, (_, count) in design.kinds.items())
            + f"{': ' + '; '.join(incomplete[:4]) if incomplete else ''}")

    # Inputs tied, the flip-flops' clocks too, and outputs open
    def driver(net):
        for component, pin in data["nets"].get(net, []):
            if component == "PIN":
                return ("PIN", pin)
            master = design.masters[data["components"][component]["master"]]
            if master["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
                return (component, pin)
        return None

    # Spares that an ECO's change list took drive loads from their inputs
    used = read_used(args.used) if args.used else set()
    unknown = sorted(used - {cell for group in design.groups.values() for _, cell in group["cells"]})
    idle = []
    still_tied = []
    untied = []
    driving = []
    tie_nets = set()
    for group in design.groups.values():
        for kind, cell in group["cells"]:
            master = design.masters[data["components"][cell]["master"]]
            outputs_used = False
            for pin, (direction, use) in master["pins"].items():
                if use in ("POWER", "GROUND"):
                    continue
                net = data["connections"].get((cell, pin))
                if direction == "OUTPUT":
                    if net is not None and len(data["nets"][net]) > 1:
                        outputs_used = True
                        if cell not in used:
                            driving.append(f"{cell}/{pin}")
                    continue
                if cell in used:
                    source = driver(net) if net else None
                    if source is None or (source[0] != "PIN" and
                                          data["components"][source[0]]["master"] == design.tie_master):
                        still_tied.append(f"{cell}/{pin}")
                    continue
                source = driver(net) if net else None
                if source is None or source[0] == "PIN" or \
                        data["components"][source[0]]["master"] != design.tie_master or source[1] != design.tie_pin:
                    untied.append(f"{cell}/{pin}")
                else:
                    tie_nets.add(net)
            if cell in used and not outputs_used:
                idle.append(cell)
    inputs = sum(1 for group in design.groups.values() for _, cell in group["cells"]
                 for pin, (direction, use) in design.masters[data["components"][cell]["master"]]["pins"].items()
                 if direction == "INPUT" and use not in ("POWER", "GROUND"))
    verdict(not untied and inputs > 0, "inputs",
            f"{inputs} spare inputs, {len(untied)} not on a {design.tie_master} {design.tie_pin} net "
            f"({len(tie_nets)} tie nets){': ' + ' '.join(untied[:4]) if untied else ''}")
    flops = sum(1 for group in design.groups.values() for _, cell in group["cells"]
                if "CLK" in design.masters[data["components"][cell]["master"]]["pins"]
                and "GCLK" not in design.masters[data["components"][cell]["master"]]["pins"])
    verdict(flops > 0 and not untied, "clocks",
            f"{flops} spare flip-flops, each with its clock tied low among the inputs above")
    verdict(not driving, "outputs",
            f"{len(driving)} spare outputs drive a load{': ' + ' '.join(driving[:4]) if driving else ''}")
    if args.used:
        problems = [f"{cell} is no spare" for cell in unknown] + [f"{cell} drives nothing" for cell in idle] \
            + [f"{pin} is tied or undriven" for pin in still_tied]
        verdict(bool(used) and not problems, "used",
                f"{len(used)} spares taken by {args.used}, each driving a load with every input on a driven net"
                + (": " + "; ".join(problems[:4]) if problems else ""))
        free = defaultdict(int)
        for group in design.groups.values():
            for kind, cell in group["cells"]:
                if cell not in used:
                    free[kind] += 1
        lines.append("      free spares: " + ", ".join(f"{count} {kind}" for kind, count in sorted(free.items())))

    # Spares in the port band belong to its group, and its members stay in it
    band = design.band
    members = next((group["members"] for group in data["groups"].values() if group["region"] == "port_band"), set())
    astray = []
    in_band = 0
    for group in design.groups.values():
        for cell in [name for _, name in group["cells"]] + group["ties"]:
            box = design.box(cell)
            inside = box[0] >= band[0] and box[1] >= band[1] and box[2] <= band[2] and box[3] <= band[3]
            overlap = box[0] < band[2] and box[2] > band[0] and box[1] < band[3] and box[3] > band[1]
            if cell in members:
                in_band += 1
                if not inside:
                    astray.append(f"{cell} is in the port band group but outside the band")
            elif overlap:
                astray.append(f"{cell} lies in the port band without belonging to it")
    verdict(not astray, "port band",
            f"{in_band} spare and tie cells in the port band, all members of its group"
            if not astray else "; ".join(astray[:4]))

    # Coverage: points of every row within the pitch of a group centre
    centres = [(group["x"], group["y"]) for group in design.groups.values()]
    step = SAMPLE_STEP_UM * design.dbu
    reach = {region: (0.0, None) for region in design.regions}
    outside = 0
    for x0, y, x1 in data["rows"]:
        y_centre = y + design.row_height / 2
        samples = int(math.ceil((x1 - x0) / step))
        for index in range(samples + 1):
            x = min(x0 + index * step, x1)
            region = next((name for name, box in design.regions.items()
                           if box[0] <= x <= box[2] and box[1] <= y_centre <= box[3]), None)
            if region is None:
                outside += 1
                region = "south"
            distance = min((math.hypot(x - cx, y_centre - cy) for cx, cy in centres), default=math.inf)
            if distance > reach[region][0]:
                reach[region] = (distance, (x, y_centre))
    for region, (distance, point) in reach.items():
        groups = sum(1 for group in design.groups.values() if group["region"] == region)
        where = f" at ({design.um(point[0]):.1f}, {design.um(point[1]):.1f})" if point else ""
        verdict(groups > 0 and design.um(distance) <= design.pitch, "coverage",
                f"{region:<12} {groups:>3} groups, farthest row point {design.um(distance):.2f} um from a group"
                f"{where} (pitch {design.pitch:.1f} um)")
    if outside:
        lines.append(f"      {outside} row points lie in no region and were judged with the south band")

    # Count against the placed cells
    placed = len(design.placed_cells())
    spares = sum(len(group["cells"]) for group in design.groups.values())
    share = 100.0 * spares / placed if placed else 0.0
    verdict(1.0 <= share <= 2.0, "count",
            f"{spares} spare cells, {share:.2f}% of {placed} placed cells (1 to 2%)")

    lines.append(f"{'FAIL' if failures else 'PASS'}  spare check of {args.def_file}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Report or check the spare cells of a DEF.")
    parser.add_argument("action", choices=("report", "check"))
    parser.add_argument("--vars", required=True, help="vars.sh of the flow")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--power", help="instances.tsv of sign-off's power check (report only)")
    parser.add_argument("--used", help="change list of a metal-only ECO, whose spare lines name the spares it took")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        if args.action == "report":
            return report(args)
        lines, failures = check(args)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        lines, failures = [f"FAIL  {args.action} could not run: {type(error).__name__} {error}"], ["run"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
