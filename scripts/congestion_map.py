#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Picture of global-route track use and overflow
# ============================================================================
# Use counts the guide wires across a gcell edge against the tracks less the
# reserves. Blockages are not counted, so the colour shows demand, and the
# marked edges show where the router found too little room.

import argparse
import re
import struct
import sys
import zlib

# Layers by direction, with their track pitch in um
HORIZONTAL = {"M2": 0.039, "M4": 0.048, "M6": 0.064}
VERTICAL = {"M3": 0.036, "M5": 0.048, "M7": 0.064}


def read_def(path):
    units = None
    die = None
    macros = []
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"congestion_map: no UNITS in {path}")
    units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit(f"congestion_map: no DIEAREA in {path}")
    die = [int(value) / units for value in match.groups()]
    for match in re.finditer(r"- (\S+) (fakeram\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        name, master, x, y, orient = match.groups()
        macros.append((name, master, int(x) / units, int(y) / units, orient))
    return units, die, macros


def read_lef_size(path, master):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(master), text, re.S)
    if not match:
        sys.exit(f"congestion_map: no SIZE of {master} in {path}")
    return float(match.group(1)), float(match.group(2))


def read_guides(path, units):
    """Yield (layer, x0, y0, x1, y1) in um of every guide box."""
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 5 and fields[4].startswith("M"):
                x0, y0, x1, y1 = (int(value) / units for value in fields[:4])
                yield fields[4], x0, y0, x1, y1


def read_overflow(path):
    """Centres of the gcells that the congestion report lists, by direction."""
    found = []
    if path is None:
        return found
    with open(path) as stream:
        text = stream.read()
    pattern = r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for match in re.finditer(pattern, text, re.S):
        kind = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        found.append((kind, (x0 + x1) / 2.0, (y0 + y1) / 2.0))
    violations = text.count("violation type:")
    if violations != len(found):
        sys.exit(f"congestion_map: {violations} violations in {path}, {len(found)} parsed")
    return found


def colour(ratio):
    """Dark blue through green and yellow to red at 1.0 and above."""
    stops = [(0.0, (10, 10, 40)), (0.4, (20, 90, 160)), (0.7, (40, 170, 80)),
             (0.9, (230, 210, 40)), (1.0, (230, 40, 30))]
    if ratio >= 1.0:
        return stops[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="LEF of the SRAM")
    parser.add_argument("--overflow", help="congestion report of the global route")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--reserve-m2", type=float, required=True)
    parser.add_argument("--reserve-upper", type=float, required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    units, die, macros = read_def(args.def_file)
    columns = int(round((die[2] - die[0]) / args.gcell)) + 1
    rows = int(round((die[3] - die[1]) / args.gcell)) + 1

    # Tracks a gcell edge offers in each direction, less the reserves
    def capacity(layers):
        total = 0.0
        for layer, pitch in layers.items():
            reserve = args.reserve_m2 if layer == "M2" else args.reserve_upper
            total += args.gcell / pitch * (1.0 - reserve)
        return total

    capacity_h = capacity(HORIZONTAL)
    capacity_v = capacity(VERTICAL)

    # Wires crossing each gcell edge
    use_h = [[0] * columns for _ in range(rows)]
    use_v = [[0] * columns for _ in range(rows)]
    boxes = 0
    for layer, x0, y0, x1, y1 in read_guides(args.guide, units):
        boxes += 1
        c0 = int((x0 - die[0]) / args.gcell + 1e-6)
        c1 = int((x1 - die[0]) / args.gcell - 1e-6)
        r0 = int((y0 - die[1]) / args.gcell + 1e-6)
        r1 = int((y1 - die[1]) / args.gcell - 1e-6)
        if layer in HORIZONTAL:
            for row in range(r0, r1 + 1):
                for column in range(c0, c1):
                    use_h[row][column] += 1
        elif layer in VERTICAL:
            for column in range(c0, c1 + 1):
                for row in range(r0, r1):
                    use_v[row][column] += 1
    if boxes == 0:
        sys.exit(f"congestion_map: no guide boxes in {args.guide}")

    overflow = read_overflow(args.overflow)

    # Two panels, horizontal left and vertical right, north up
    scale = args.scale
    gap = 8
    width = 2 * columns * scale + gap
    height = rows * scale
    pixels = bytearray([255] * width * height * 3)

    def put(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            index = (y * width + x) * 3
            pixels[index:index + 3] = bytes(rgb)

    for panel, (use, cap) in enumerate(((use_h, capacity_h), (use_v, capacity_v))):
        left = panel * (columns * scale + gap)
        for row in range(rows):
            for column in range(columns):
                rgb = colour(use[row][column] / cap)
                for dy in range(scale):
                    for dx in range(scale):
                        put(left + column * scale + dx, (rows - 1 - row) * scale + dy, rgb)

        # SRAM outlines in white
        for name, master, x, y, orient in macros:
            size_x, size_y = read_lef_size(args.lef, master)
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                size_x, size_y = size_y, size_x
            px0 = left + int((x - die[0]) / args.gcell * scale)
            px1 = left + int((x + size_x - die[0]) / args.gcell * scale)
            py0 = (rows - int((y + size_y - die[1]) / args.gcell)) * scale
            py1 = (rows - int((y - die[1]) / args.gcell)) * scale
            for px in range(px0, px1 + 1):
                put(px, py0, (255, 255, 255))
                put(px, py1, (255, 255, 255))
            for py in range(py0, py1 + 1):
                put(px0, py, (255, 255, 255))
                put(px1, py, (255, 255, 255))

        # Listed edges as magenta crosses
        kind = "Horizontal" if panel == 0 else "Vertical"
        for found_kind, x, y in overflow:
            if found_kind != kind:
                continue
            cx = left + int((x - die[0]) / args.gcell * scale)
            cy = (rows - 1 - int((y - die[1]) / args.gcell)) * scale
            for d in range(-3 * scale, 3 * scale + 1):
                put(cx + d, cy + d, (255, 0, 255))
                put(cx + d, cy - d, (255, 0, 255))

    write_png(args.png, width, height, pixels)

    # Summary: the fullest gcells of each direction
    with open(args.summary, "w") as stream:
        stream.write(f"gcell {args.gcell} um, {columns} x {rows}; guide boxes {boxes}\n")
        stream.write(f"tracks per gcell edge less reserve: horizontal {capacity_h:.1f}, vertical {capacity_v:.1f}\n")
        stream.write(f"listed overflow edges: {sum(1 for k, _, _ in overflow if k == 'Horizontal')} horizontal, "
                     f"{sum(1 for k, _, _ in overflow if k == 'Vertical')} vertical\n")
        for label, use, cap in (("horizontal", use_h, capacity_h), ("vertical", use_v, capacity_v)):
            cells = [(use[r][c] / cap, c, r) for r in range(rows) for c in range(columns)]
            above = sum(1 for ratio, _, _ in cells if ratio >= 0.9)
            stream.write(f"{label}: {above} gcell edges at 90% of the tracks or more; fullest:\n")
            for ratio, c, r in sorted(cells, reverse=True)[:10]:
                stream.write(f"  x {die[0] + c * args.gcell:7.2f} y {die[1] + r * args.gcell:7.2f} um  "
                             f"{ratio * 100:5.1f}%\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
