#!/usr/bin/env python3
# ============================================================================
# spare_map.py
# Picture of the spare groups over the placed cells
# ============================================================================
# North is up. Placed cells are grey, SRAMs dark, the port band is outlined
# in blue, and each spare group is coloured by kind: logic gates green,
# flip-flops red, clock gates orange and tie cells blue, with a white cross
# at the group centre.

import argparse
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_cells import Design, Failure  # noqa: E402

SCALE = 4  # pixels per um
BACKGROUND = (24, 24, 32)
CORE = (52, 52, 60)
CELL = (120, 120, 128)
SRAM = (84, 96, 84)
BAND = (70, 130, 230)
LOGIC = (60, 210, 90)
FLOP = (235, 60, 60)
GATE = (250, 160, 30)
TIE = (80, 160, 255)
CENTRE = (255, 255, 255)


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
    parser = argparse.ArgumentParser(description="Draw the spare groups of a DEF.")
    parser.add_argument("--vars", required=True, help="vars.sh of the flow")
    parser.add_argument("--png", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        design = Design(args)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"spare_map: {type(error).__name__} {error}")
    if not design.groups:
        sys.exit(f"spare_map: {args.def_file} holds no spare cell")

    rows = design.data["rows"]
    die_width = max(row[2] for row in rows) + min(row[0] for row in rows)
    die_height = max(row[1] for row in rows) + design.row_height + min(row[1] for row in rows)
    width = int(design.um(die_width) * SCALE) + 1
    height = int(design.um(die_height) * SCALE) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, outline=False):
        x0, y0, x1, y1 = (int(design.um(value) * SCALE) for value in box)
        x0, x1 = max(0, x0), min(width - 1, max(x0, x1 - 1))
        y0, y1 = max(0, y0), min(height - 1, max(y0, y1 - 1))
        for y in range(y0, y1 + 1):
            row = height - 1 - y
            for x in range(x0, x1 + 1):
                if outline and y not in (y0, y1) and x not in (x0, x1):
                    continue
                at = (row * width + x) * 3
                pixels[at:at + 3] = bytes(colour)

    for x0, y, x1 in rows:
        fill((x0, y, x1, y + design.row_height), CORE)
    spares = {}
    for group in design.groups.values():
        for kind, name in group["cells"]:
            spares[name] = kind
        for name in group["ties"]:
            spares[name] = "tie"
    for name, component in design.data["components"].items():
        if component["x"] is None or component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if design.masters[component["master"]]["class"].startswith("BLOCK"):
            fill(design.box(name), SRAM)
        elif name not in spares:
            fill(design.box(name), CELL)
    fill(design.band, BAND, outline=True)

    # Spares drawn two pixels larger than they are, so that they show
    grow = 2 * design.dbu / SCALE
    for name, kind in spares.items():
        master = design.masters[design.data["components"][name]["master"]]
        colour = TIE if kind == "tie" else GATE if "GCLK" in master["pins"] \
            else FLOP if "CLK" in master["pins"] else LOGIC
        x0, y0, x1, y1 = design.box(name)
        fill((x0 - grow, y0 - grow, x1 + grow, y1 + grow), colour)
    for group in design.groups.values():
        arm = 2 * design.dbu
        pixel = design.dbu / SCALE
        fill((group["x"] - arm, group["y"], group["x"] + arm, group["y"] + pixel), CENTRE)
        fill((group["x"], group["y"] - arm, group["x"] + pixel, group["y"] + arm), CENTRE)

    write_png(args.png, width, height, pixels)
    print(f"spare_map: {len(design.groups)} groups, {len(spares)} cells drawn in {args.png} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
