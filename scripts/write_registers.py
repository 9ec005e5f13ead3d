#!/usr/bin/env python3
# ============================================================================
# write_registers.py
# Footprint buffer write registers against their channels
# ============================================================================

import argparse
import heapq
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BUFFERS = ("ref", "tgt")
REGISTERS_PER_BUFFER = 512
SRAM_NAME = re.compile(r"^u_(ref|tgt)_buffer\.u_half([01])_(even|odd)\.u_ram$")
REGISTER_NAME = re.compile(r"^u_(ref|tgt)_buffer\.g_write\[([01])\]\.write_word\[(\d+)\]")
DATA_PIN = re.compile(r"^wd_in\[(\d+)\]$")
BANKS = {"0": "even", "1": "odd"}
ORIENTS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")
INTEGER = re.compile(r"-?\d+")

# Net options that take exactly one value
NET_OPTIONS = ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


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


def lef_paths(args):
    paths = list(args.lef)
    if args.vars:
        settings = read_settings(args.vars)
        for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"):
            if not settings.get(name):
                raise Failure(f"setting {name} is missing from {args.vars}")
            paths += settings[name].split()
    if not paths:
        raise Failure("no LEF given (--vars or --lef)")
    return paths


def read_lefs(paths):
    """Macros with their pins, and the names of routing layers and vias."""
    macros = {}
    layers = set()
    vias = set()
    for path in paths:
        text = Path(path).read_text()
        layers.update(re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.M))
        vias.update(re.findall(r"^VIA (\S+)", text, re.M))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise Failure(f"macro {match.group(1)} in {path} has no SIZE")
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        values = words[3:7] if words[1] == "MASK" else words[1:5]
                        rects.append((layer,) + tuple(float(value) for value in values))
                pins[pin.group(1)] = {"direction": direction.group(1) if direction else "INPUT",
                                      "use": use.group(1) if use else "SIGNAL", "rects": rects}
            macros[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                      "class": kind.group(1) if kind else "", "pins": pins}
    return macros, layers, vias


def clean(name):
    return name.replace("\\", "")


def add_component(design, tokens):
    if tokens[0] != "-":
        raise ValueError("no leading -")
    name, master = clean(tokens[1]), tokens[2]
    place = None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"unexpected {tokens[index]}")
        key = tokens[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTS:
                raise ValueError("bad location")
            place = (key, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 3
        else:
            raise ValueError(f"unknown option {key}")
    if index != len(tokens) - 1:
        raise ValueError("text after ;")
    design["components"][name] = {
        "master": master,
        "status": place[0] if place else "UNPLACED",
        "x": place[1] if place else None,
        "y": place[2] if place else None,
        "orient": place[3] if place else None,
    }


def wiring(tokens, index, known, shapes=None):
    """Wire length of one ROUTED, FIXED or COVER statement in dbu, with the
    index of the token after it. Vias and patches add nothing. Each path is
    added to shapes as its layer, points and vias when shapes is a list."""
    total = 0
    while True:
        if tokens[index] in ("(", "+", ";", "NEW"):
            raise ValueError("no layer")
        layer = tokens[index]
        if layer not in known["layers"]:
            raise ValueError(f"layer {layer} is not a routing layer of the LEFs given")
        points, vias = [], []
        index += 1
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if tokens[index] == "TAPER" else 2
        last = None
        while True:
            word = tokens[index]
            if word in ("(", "VIRTUAL"):
                virtual = word == "VIRTUAL"
                if virtual:
                    index += 1
                if tokens[index] != "(":
                    raise ValueError("bad point")
                end = index + 3 if tokens[index + 3] == ")" else index + 4
                if tokens[end] != ")":
                    raise ValueError("bad point")
                x, y = tokens[index + 1], tokens[index + 2]
                if last is None and "*" in (x, y):
                    raise ValueError("* in the first point")
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None and not virtual:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                points.append((x, y, virtual))
                index = end + 1
            elif word == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" \
                        or not all(INTEGER.fullmatch(value) for value in tokens[index + 2:index + 6]):
                    raise ValueError("bad RECT")
                index += 7
            elif word == "MASK":
                if not INTEGER.fullmatch(tokens[index + 1]):
                    raise ValueError("bad MASK")
                index += 2
            elif word in ("NEW", "+", ";"):
                break
            elif last is not None and word in known["vias"]:
                vias.append((last[0], last[1], word))
                index += 2 if tokens[index + 1] in ORIENTS else 1
            else:
                raise ValueError(f"unexpected {word}")
        if last is None:
            raise ValueError("wire without a point")
        if shapes is not None:
            shapes.append((layer, points, vias))
        if tokens[index] != "NEW":
            return total, index
        index += 1


def add_net(design, tokens, known, keep):
    if tokens[0] != "-":
        raise ValueError("no leading -")
    name = clean(tokens[1])
    shapes = [] if name in keep else None
    pins = []
    index = 2
    while tokens[index] == "(":
        if tokens[index + 3] != ")":
            raise ValueError("bad connection")
        pins.append((clean(tokens[index + 1]), clean(tokens[index + 2])))
        index += 4
    length = None
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"unexpected {tokens[index]}")
        key = tokens[index + 1]
        index += 2
        if key in WIRING:
            wire, index = wiring(tokens, index, known, shapes)
            length = (length or 0) + wire
        elif key in NET_OPTIONS:
            index += 1
        else:
            raise ValueError(f"unknown option {key}")
    if index != len(tokens) - 1:
        raise ValueError("text after ;")
    design["nets"][name] = {"pins": pins, "length": length}
    if shapes is not None:
        design["shapes"][name] = shapes
    for connection in pins:
        design["connections"][connection] = name


def read_def(path, layers, vias, keep=()):
    """Units, components and nets of a DEF, each statement parsed in full,
    with the wiring of the nets named in keep. Wires take the routing layers
    and vias of the LEFs and the vias of the DEF's own VIAS section."""
    design = {"dbu": None, "components": {}, "nets": {}, "connections": {}, "shapes": {}}
    known = {"layers": layers, "vias": set(vias)}
    declared = {}
    section = None
    tokens = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if section == "VIAS":
                if words[0] == "-":
                    known["vias"].add(words[1])
                elif words == ["END", "VIAS"]:
                    section = None
                continue
            if not tokens and words[0] == "END":
                if words != ["END", section]:
                    raise Failure(f"{path}:{number}: unparsed line in {section}: {line.strip()[:80]}")
                section = None
                continue
            if not tokens:
                start = number
            tokens += words
            if tokens[-1] != ";":
                continue
            try:
                if section == "COMPONENTS":
                    add_component(design, tokens)
                else:
                    add_net(design, tokens, known, keep)
            except (ValueError, IndexError) as error:
                raise Failure(f"{path}:{start}: unparsed {section.lower()} statement ({error}): "
                              f"{' '.join(tokens)[:100]}")
            tokens = []
    if section is not None:
        raise Failure(f"{path} ends inside {section}")
    if design["dbu"] is None:
        raise Failure(f"{path} has no UNITS line")
    for section, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        if section not in declared:
            raise Failure(f"{path} has no {section} section")
        if declared[section] != len(design[key]):
            raise Failure(f"{path} declares {declared[section]} {key} and holds {len(design[key])}")
    return design


# ============================================================================
# Geometry
# ============================================================================

class Layout:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.dbu = design["dbu"]

    def master(self, name):
        component = self.design["components"][name]
        if component["master"] not in self.masters:
            raise Failure(f"{name}: master {component['master']} is in no LEF given")
        if component["status"] == "UNPLACED":
            raise Failure(f"{name} is not placed")
        if component["orient"] not in ("N", "S", "FN", "FS"):
            raise Failure(f"{name}: orientation {component['orient']} is not one of N, S, FN and FS")
        return self.masters[component["master"]]

    def box(self, name):
        """Placed box in um."""
        master = self.master(name)
        component = self.design["components"][name]
        x, y = component["x"] / self.dbu, component["y"] / self.dbu
        return (x, y, x + master["width"], y + master["height"])

    def rect(self, name, rect):
        """Pin shape placed, in um, without its layer."""
        master = self.master(name)
        component = self.design["components"][name]
        width, height = master["width"], master["height"]
        x1, y1, x2, y2 = rect[1:]
        if component["orient"] == "S":
            x1, y1, x2, y2 = width - x2, height - y2, width - x1, height - y1
        elif component["orient"] == "FN":
            x1, x2 = width - x2, width - x1
        elif component["orient"] == "FS":
            y1, y2 = height - y2, height - y1
        x, y = component["x"] / self.dbu, component["y"] / self.dbu
        return (x + x1, y + y1, x + x2, y + y2)

    def pin_centre(self, name, pin):
        rects = self.master(name)["pins"].get(pin, {}).get("rects")
        if not rects:
            raise Failure(f"{name}: pin {pin} has no shape in the LEF")
        boxes = [self.rect(name, rect) for rect in rects]
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def pin_face(self, name):
        """Edge of the placed macro that holds every signal pin."""
        box = self.box(name)
        rects = [self.rect(name, rect) for pin in self.master(name)["pins"].values()
                 if pin["use"] not in ("POWER", "GROUND") for rect in pin["rects"]]
        if rects and all(abs(rect[0] - box[0]) < 1e-3 for rect in rects):
            return "west"
        if rects and all(abs(rect[2] - box[2]) < 1e-3 for rect in rects):
            return "east"
        return "mixed"


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# ============================================================================
# Channels
# ============================================================================

def find_srams(layout):
    srams = {}
    for name in layout.design["components"]:
        match = SRAM_NAME.match(name)
        if match:
            srams[match.groups()] = name
    missing = [f"u_{buffer}_buffer.u_half{half}_{bank}.u_ram" for buffer in BUFFERS for half in "01"
               for bank in BANKS.values() if (buffer, half, bank) not in srams]
    if missing:
        raise Failure(f"SRAM not found: {', '.join(missing)}")
    return srams


def channel(layout, srams, buffer):
    """Box between the pin faces of a buffer's two columns, in um."""
    columns = []
    for half in "01":
        names = [srams[(buffer, half, bank)] for bank in BANKS.values()]
        boxes = [layout.box(name) for name in names]
        faces = {layout.pin_face(name) for name in names}
        if len(faces) != 1 or "mixed" in faces:
            raise Failure(f"{buffer} half {half}: SRAM pins face {' and '.join(sorted(faces))}")
        columns.append((min(box[0] for box in boxes), min(box[1] for box in boxes),
                        max(box[2] for box in boxes), max(box[3] for box in boxes), faces.pop(), half))
    west, east = sorted(columns)
    if west[4] != "east" or east[4] != "west":
        raise Failure(f"{buffer}: the pins of half {west[5]} face {west[4]} and of half {east[5]} face {east[4]}, "
                      "not toward a channel between them")
    if west[2] >= east[0]:
        raise Failure(f"{buffer}: the two columns overlap")
    return (west[2], min(west[1], east[1]), east[0], max(west[3], east[3]))


# ============================================================================
# Write nets
# ============================================================================

def signal_pins(master, direction):
    return [pin for pin, data in master["pins"].items()
            if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]


def repeater(master):
    """Input and output pin of a buffer or inverter, else None."""
    if master["class"].startswith("BLOCK"):
        return None
    inputs = signal_pins(master, "INPUT")
    outputs = signal_pins(master, "OUTPUT")
    if len(inputs) != 1 or len(outputs) != 1 or master["pins"][inputs[0]]["use"] == "CLOCK":
        return None
    return inputs[0], outputs[0]


def trace(layout, net, driver, srams, seen):
    """SRAM data pins reached from a net through repeaters, with each net on
    the way as its name, driver and the loads that lead to a data pin."""
    seen.add(net)
    reached, steps, depth = [], [], 0
    loads = []
    for component, pin in layout.design["nets"][net]["pins"]:
        if component == "PIN" or (component, pin) == driver:
            continue
        master = layout.master(component)
        if component in srams:
            match = DATA_PIN.match(pin)
            if match:
                reached.append((component, int(match.group(1))))
                loads.append((component, pin))
            continue
        ports = repeater(master)
        if ports is None or pin != ports[0]:
            continue
        after = layout.design["connections"].get((component, ports[1]))
        if after is None or after in seen:
            continue
        more, more_steps, more_depth = trace(layout, after, (component, ports[1]), srams, seen)
        if more:
            reached += more
            steps += more_steps
            depth = max(depth, more_depth + 1)
            loads.append((component, pin))
    if reached:
        steps.insert(0, (net, driver, loads))
    return reached, steps, depth


def write_path(layout, name, bank, bit, srams):
    """Nets from a register to its data pins, the repeaters on the deepest
    branch and the data pins missed or reached in excess."""
    sram_names = set(srams.values())
    reached, steps, depth = [], [], 0
    seen = set()
    for pin in signal_pins(layout.master(name), "OUTPUT"):
        net = layout.design["connections"].get((name, pin))
        if net is None:
            continue
        more, more_steps, more_depth = trace(layout, net, (name, pin), sram_names, seen)
        reached += more
        steps += more_steps
        depth = max(depth, more_depth)
    buffer = REGISTER_NAME.match(name).group(1)
    expected = {(srams[(buffer, half, BANKS[bank])], bit) for half in "01"}
    wrong = sorted(expected.symmetric_difference(reached))
    return {"steps": steps, "repeaters": depth, "wrong": wrong}


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def tree_length(layout, shapes, pins):
    """Routed length in um of the wiring that joins the first pin to the
    others, or None when the wiring cannot be followed to every pin."""
    links = defaultdict(dict)

    def link(one, two, length):
        if one != two and length < links[one].get(two, math.inf):
            links[one][two] = links[two][one] = length

    # Wire and via graph
    nodes = set()
    segments = []
    for layer, points, vias in shapes:
        level = metal(layer)
        if level is None:
            return None
        previous = None
        for x, y, virtual in points:
            nodes.add((level, x, y))
            if previous is not None and not virtual:
                segments.append((level, previous, (x, y)))
            previous = (x, y)
        for x, y, via in vias:
            match = re.match(r"VIA(\d)(\d)$", via, re.I)
            low, high = (int(match.group(1)), int(match.group(2))) if match else (level, level + 1)
            nodes.update(((low, x, y), (high, x, y)))
            link((low, x, y), (high, x, y), 0)

    # A wire can end on the middle of another, so split each at the nodes on it
    for level, start, end in segments:
        if start[1] == end[1]:
            low, high = sorted((start[0], end[0]))
            on = sorted(node for node in nodes if node[0] == level and node[2] == start[1] and low <= node[1] <= high)
        elif start[0] == end[0]:
            low, high = sorted((start[1], end[1]))
            on = sorted((node for node in nodes if node[0] == level and node[1] == start[0]
                         and low <= node[2] <= high), key=lambda node: node[2])
        else:
            on = [(level,) + start, (level,) + end]
        for one, two in zip(on, on[1:]):
            link(one, two, abs(one[1] - two[1]) + abs(one[2] - two[2]))

    # Pins join the nodes that lie on their shapes
    for index, (component, pin) in enumerate(pins):
        terminal = ("pin", index)
        for rect in layout.master(component)["pins"][pin]["rects"]:
            level = metal(rect[0])
            if level is None:
                continue
            box = [round(value * layout.dbu) for value in layout.rect(component, rect)]
            for node in nodes:
                if node[0] == level and box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]:
                    link(terminal, node, 0)
        if terminal not in links:
            return None

    # Shortest paths from the driver, then the union of those to the loads
    distance = {("pin", 0): 0}
    previous = {}
    queue = [(0, 0, ("pin", 0))]
    count = 1
    while queue:
        reach, _, node = heapq.heappop(queue)
        if reach > distance[node]:
            continue
        for other, length in links[node].items():
            if reach + length < distance.get(other, math.inf):
                distance[other] = reach + length
                previous[other] = node
                heapq.heappush(queue, (reach + length, count, other))
                count += 1
    used = {}
    for index in range(1, len(pins)):
        node = ("pin", index)
        if node not in distance:
            return None
        while node in previous:
            used[frozenset((node, previous[node]))] = links[node][previous[node]]
            node = previous[node]
    return sum(used.values()) / layout.dbu


def net_length(layout, net, driver, loads):
    """Length in um of a net from its driver to the given loads and how it
    was found: routed, pruned (other branches left out), whole (the tree
    could not be followed) or estimated (half-perimeter, not routed)."""
    data = layout.design["nets"][net]
    pins = [driver] + loads
    if data["length"] is None:
        points = [layout.pin_centre(component, pin) for component, pin in pins]
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys)), "estimated"
    if len(pins) == len(data["pins"]):
        return data["length"] / layout.dbu, "routed"
    length = tree_length(layout, layout.design["shapes"][net], pins)
    if length is None:
        return data["length"] / layout.dbu, "whole"
    return length, "pruned"


# ============================================================================
# Report
# ============================================================================

def run(args):
    masters, layers, vias = read_lefs(lef_paths(args))
    layout = Layout(read_def(args.def_file, layers, vias), masters)
    srams = find_srams(layout)
    channels = {buffer: channel(layout, srams, buffer) for buffer in BUFFERS}

    registers = {buffer: [] for buffer in BUFFERS}
    for name in layout.design["components"]:
        match = REGISTER_NAME.match(name)
        if not match:
            continue
        master = layout.master(name)
        if not any(pin["use"] == "CLOCK" and pin["direction"] == "INPUT" for pin in master["pins"].values()):
            continue
        registers[match.group(1)].append((name, match.group(2), int(match.group(3))))

    lines = [f"Write registers of {args.def_file}", ""]
    notes = []
    failures = []

    # Channels
    lines.append("Channels between the pin faces of each buffer's columns (um):")
    lines.append(f"{'buffer':<7} {'x from':>9} {'x to':>9} {'y from':>9} {'y to':>9} {'width':>8}")
    for buffer, box in channels.items():
        lines.append(f"{buffer:<7} {box[0]:>9.3f} {box[2]:>9.3f} {box[1]:>9.3f} {box[3]:>9.3f} "
                     f"{box[2] - box[0]:>8.3f}")

    # Placement against the channels
    lines.append("")
    lines.append("Register centres against the channels:")
    lines.append(f"{'buffer':<7} {'registers':>9} {'outside':>8} {'in other':>9}")
    outside = {}
    astray = []
    for buffer in BUFFERS:
        other = channels[BUFFERS[1 - BUFFERS.index(buffer)]]
        count = across = 0
        for name, _, _ in registers[buffer]:
            box = layout.box(name)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if inside(centre, channels[buffer]):
                continue
            count += 1
            across += inside(centre, other)
            astray.append((not inside(centre, other), f"{name} at ({centre[0]:.3f}, {centre[1]:.3f})"
                           f"{', in the other channel' if inside(centre, other) else ''}"))
        outside[buffer] = count
        lines.append(f"{buffer:<7} {len(registers[buffer]):>9} {count:>8} {across:>9}")
    # Those in the other channel first
    for _, entry in sorted(astray, key=lambda item: item[0])[:args.list]:
        lines.append(f"  outside: {entry}")
    if len(astray) > args.list:
        lines.append(f"  outside: {len(astray) - args.list} more not listed")

    # Write nets
    paths = {}
    wrong = []
    for buffer in BUFFERS:
        for name, bank, bit in registers[buffer]:
            paths[name] = write_path(layout, name, bank, bit, srams)
            if paths[name]["wrong"]:
                wrong.append(f"{name}: " + ", ".join(f"{sram} wd_in[{index}]" for sram, index in paths[name]["wrong"]))
    partial = {net for path in paths.values() for net, driver, loads in path["steps"]
               if layout.design["nets"][net]["length"] is not None
               and len(loads) + 1 < len(layout.design["nets"][net]["pins"])}

    # A second pass keeps the wiring of the nets with other loads, to leave their branches out
    if partial:
        layout.design["shapes"] = read_def(args.def_file, layers, vias, partial)["shapes"]
    kinds = Counter()
    lengths = {}
    for net, driver, loads in {step for path in paths.values() for step in
                               ((net, driver, tuple(loads)) for net, driver, loads in path["steps"])}:
        lengths[net], kind = net_length(layout, net, driver, list(loads))
        kinds[kind] += 1
    results = {buffer: [] for buffer in BUFFERS}
    for buffer in BUFFERS:
        for name, _, _ in registers[buffer]:
            if not paths[name]["wrong"]:
                results[buffer].append((sum(lengths[net] for net, _, _ in paths[name]["steps"]), name))

    lines.append("")
    lines.append("Write nets from the register output through repeaters to both of its wd_in pins (um):")
    lines.append(f"{'buffer':<7} {'nets':>5} {'longest':>8} {'mean':>8}  register of the longest")
    for buffer in BUFFERS:
        if not results[buffer]:
            lines.append(f"{buffer:<7} {0:>5} {'-':>8} {'-':>8}  -")
            continue
        length, name = max(results[buffer])
        mean = sum(entry[0] for entry in results[buffer]) / len(results[buffer])
        lines.append(f"{buffer:<7} {len(results[buffer]):>5} {length:>8.2f} {mean:>8.2f}  {name} "
                     f"(nets {len(paths[name]['steps'])}, repeaters {paths[name]['repeaters']})")
    lines.append(f"Nets on the way: {kinds['routed']} routed in full, {kinds['pruned']} routed without their "
                 f"branches to other loads (scan inputs), {kinds['whole']} routed in full because their wiring "
                 f"could not be followed to every pin, {kinds['estimated']} unrouted and taken as the "
                 "half-perimeter of the pins on the way.")

    # Verdicts
    lines.append("")
    for buffer in BUFFERS:
        if len(registers[buffer]) != REGISTERS_PER_BUFFER:
            notes.append(f"{buffer}: {len(registers[buffer])} write registers found, {REGISTERS_PER_BUFFER} expected")
        if outside[buffer] > args.max_outside and not args.report_only:
            notes.append(f"{buffer}: {outside[buffer]} write registers outside their channel, "
                         f"at most {args.max_outside}")
    duplicates = {(buffer, bank, bit) for buffer in BUFFERS for _, bank, bit in registers[buffer]}
    if len(duplicates) != sum(len(entries) for entries in registers.values()):
        notes.append("two write registers share one buffer, bank and bit")
    for entry in wrong[:args.list]:
        notes.append(f"not wired to exactly its two data pins: {entry}")
    if len(wrong) > args.list:
        notes.append(f"{len(wrong) - args.list} more registers not wired to exactly their two data pins")
    for note in notes:
        lines.append(f"{'NOTE' if args.report_only else 'FAIL'}  {note}")
        if not args.report_only:
            failures.append(note)

    summary = (f"{sum(len(entries) for entries in registers.values())} write registers, "
               + ", ".join(f"{buffer} {outside[buffer]}" for buffer in BUFFERS) + " outside their channel")
    if args.report_only:
        lines.append(f"write_registers: PASS report only, no limit applied: {summary}")
    elif failures:
        lines.append(f"write_registers: FAIL {summary} (at most {args.max_outside})"
                     f"{', ' + str(len(failures)) + ' failures' if len(failures) > 1 else ''}")
    else:
        lines.append(f"write_registers: PASS {summary} (at most {args.max_outside})")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Report the footprint buffers' write registers of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--vars", help="vars.sh of the flow, for its LEFs")
    parser.add_argument("--lef", action="append", default=[], help="LEF to read, repeatable")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--max-outside", type=int, default=0,
                        help="write registers allowed outside their channel, per buffer")
    parser.add_argument("--report-only", action="store_true", help="print the figures and apply no limit")
    parser.add_argument("--list", type=int, default=10, help="registers listed by name")
    args = parser.parse_args()
    try:
        lines, failures = run(args)
    except (Failure, OSError, KeyError, ValueError, IndexError, RecursionError) as error:
        lines = [f"FAIL  report could not run: {type(error).__name__} {error}",
                 f"write_registers: FAIL could not run on {args.def_file}"]
        failures = ["run"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
