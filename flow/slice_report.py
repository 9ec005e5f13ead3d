#!/usr/bin/env python3
# ============================================================================
# slice_report.py
# Slice register displacement and bit order from a DEF
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

LIMIT_UM = 2.0
SAME_ROW_UM = 0.01


def plain(name):
    return name.replace("\\", "")


def read_sites(path):
    sites = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise SystemExit(f"{path}:{number}: expected 8 fields, found {len(fields)}")
            slice_name, bit, instance, x, y, direction, _, _ = fields
            sites.append({
                "slice": slice_name,
                "bit": int(bit),
                "instance": instance,
                "x": float(x),
                "y": float(y),
                "direction": int(direction),
            })
    if not sites:
        raise SystemExit(f"{path}: no sites")
    return sites


def read_components(path, wanted):
    units = None
    placed = {}
    spares = 0
    in_components = False
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if units is None:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
                if match:
                    units = int(match.group(1))
            if text.startswith("COMPONENTS"):
                in_components = True
                continue
            if text.startswith("END COMPONENTS"):
                in_components = False
                break
            if not in_components:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            component = " ".join(statement)
            statement = []
            match = re.match(r"-\s+(\S+)\s+(\S+)", component)
            if not match:
                raise SystemExit(f"{path}: unparsed component: {component[:80]}")
            name = plain(match.group(1))
            if name.startswith("spare_"):
                spares += 1
            if name not in wanted:
                continue
            location = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", component)
            placed[name] = location.groups() if location else None
    if units is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS line")
    if in_components:
        raise SystemExit(f"{path}: COMPONENTS section does not end")
    return units, placed, spares


def main():
    parser = argparse.ArgumentParser(description="Compare slice registers in a DEF with their sites.")
    parser.add_argument("--sites", required=True, help="slice_sites.tsv of the slice placement")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--report", help="text report to write")
    arguments = parser.parse_args()

    sites = read_sites(arguments.sites)
    units, placed, spares = read_components(arguments.def_file, {site["instance"] for site in sites})

    lines = []
    failures = []
    slices = defaultdict(list)
    for site in sites:
        location = placed.get(site["instance"], "absent")
        if location == "absent":
            failures.append(f"{site['instance']} is not in the DEF")
            continue
        if location is None:
            failures.append(f"{site['instance']} is not placed")
            continue
        status, x, y, orient = location
        site["final_x"] = int(x) / units
        site["final_y"] = int(y) / units
        site["status"] = status
        site["displacement"] = math.hypot(site["final_x"] - site["x"], site["final_y"] - site["y"])
        slices[site["slice"]].append(site)

    # Displacement and order per slice
    lines.append(f"Slice registers of {arguments.def_file}")
    lines.append(f"Sites from {arguments.sites}")
    lines.append("")
    lines.append(f"{'slice':<16} {'registers':>9} {'max um':>8} {'over':>5} {'order':>6} {'not fixed':>9}")
    total_registers = 0
    total_over = 0
    total_order = 0
    worst = 0.0
    worst_name = "-"
    order_lines = []
    for name in sorted(slices):
        members = sorted(slices[name], key=lambda site: site["bit"])
        over = [site for site in members if site["displacement"] > LIMIT_UM]
        loose = [site for site in members if site["status"] != "FIXED"]
        violations = 0
        for lower, upper in zip(members, members[1:]):
            direction = lower["direction"]
            step_y = (upper["final_y"] - lower["final_y"]) * direction
            step_x = upper["final_x"] - lower["final_x"]
            if step_y < -SAME_ROW_UM or (abs(step_y) <= SAME_ROW_UM and step_x <= 0):
                violations += 1
                order_lines.append(
                    f"  {name}: bit {upper['bit']} at ({upper['final_x']:.3f}, {upper['final_y']:.3f})"
                    f" comes before bit {lower['bit']} at ({lower['final_x']:.3f}, {lower['final_y']:.3f})")
        largest = max(members, key=lambda site: site["displacement"])
        if largest["displacement"] > worst:
            worst = largest["displacement"]
            worst_name = largest["instance"]
        total_registers += len(members)
        total_over += len(over)
        total_order += violations
        lines.append(f"{name:<16} {len(members):>9} {largest['displacement']:>8.3f} {len(over):>5} {violations:>6} {len(loose):>9}")
        for site in over:
            failures.append(f"{site['instance']} lies {site['displacement']:.3f} um from its site")

    lines.append("")
    lines.append(f"registers          {total_registers}")
    lines.append(f"max displacement   {worst:.3f} um ({worst_name})")
    lines.append(f"over {LIMIT_UM:.1f} um          {total_over}")
    lines.append(f"bit order breaks   {total_order}")
    lines.append(f"spare and tie cells {spares}, placed around the fixed registers and not judged here")
    if order_lines:
        lines.append("")
        lines.append("Bit order breaks:")
        lines.extend(order_lines[:50])
        failures.append(f"{total_order} bit order breaks")
    if failures:
        lines.append("")
        lines.append("FAIL")
        lines.extend(f"  {failure}" for failure in failures[:50])
    else:
        lines.append("")
        lines.append("PASS")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
