#!/usr/bin/env python3
"""Failing timing endpoints by path class, from endpoint_slack.tcl reports.

Each report holds one line an endpoint and check (setup, hold) with its
worst slack, startpoint and clocks. Every line must fall into a class; one
that doesn't, or a report that can't be read, fails the run.
"""
import argparse
import re
import sys

CLASSES = [
    ("aclk_clk", "aclk to clk and back"),
    ("scan_enable", "scan enable"),
    ("scan_data", "scan data (SI pins)"),
    ("port_fill", "port paths: texel cache (fill_*)"),
    ("port_west", "port paths: command and result (cmd_*, res_*)"),
    ("port_axi", "port paths: AXI4-Lite and irq"),
    ("port_scan", "port paths: scan chain ends"),
    ("reset", "reset pins and synchronizer outputs"),
    ("gate_enable", "clock gate enables"),
    ("sram_write", "write path into the SRAMs"),
    ("sram_read", "SRAM read into the read registers"),
    ("rotate", "half select and rotate"),
    ("lanes", "lanes"),
    ("tree", "adder tree"),
    ("accumulator", "accumulator loop"),
    ("sequencers", "pass and fill sequencers"),
    ("control", "command queue, result, counters and registers"),
]

PORT = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")


def port_class(name):
    if name.startswith("fill_"):
        return "port_fill"
    if name.startswith(("cmd_", "res_")):
        return "port_west"
    if name.startswith("s_axi_") or name == "irq":
        return "port_axi"
    if name.startswith(("scan_in", "scan_out")):
        return "port_scan"
    if name in ("rst_n", "aresetn"):
        return "reset"
    if name == "scan_en":
        return "scan_enable"
    return None


def classify(endpoint, startpoint, launch, capture):
    if {launch, capture} == {"clk", "aclk"}:
        return "aclk_clk"
    for name in (startpoint, endpoint):
        if PORT.match(name):
            found = port_class(name.split("[")[0] if name.startswith("scan") else name)
            if found is None:
                raise ValueError(f"port {name} has no class")
            return found
    if endpoint.endswith("/SI"):
        return "scan_data"
    if startpoint.startswith(("u_core_reset.", "u_axi_reset.")) or endpoint.startswith(("u_core_reset.", "u_axi_reset.")):
        return "reset"
    if endpoint.endswith("u_icg/ENA"):
        return "gate_enable"
    if ".u_ram/" in endpoint:
        return "sram_write"
    if ".u_ram/" in startpoint or re.match(r"u_(ref|tgt)_buffer\.read_", endpoint):
        return "sram_read"
    if re.match(r"u_(ref|tgt)_gather\.", endpoint):
        return "rotate"
    if re.match(r"g_lane\[\d+\]\.u_lane\.", endpoint):
        return "lanes"
    if re.match(r"g_channel\[\d+\]\.u_tree\.", endpoint):
        return "tree"
    if re.match(r"g_channel\[\d+\]\.u_accumulator\.", endpoint):
        return "accumulator"
    if re.match(r"u_(fill_seq|compare_ctrl|fill_capture|ref_buffer|tgt_buffer)\.", endpoint):
        return "sequencers"
    if re.match(r"u_(cmd_queue|result|counters|axi_regs)\.", endpoint):
        return "control"
    raise ValueError(f"no class for {startpoint} -> {endpoint}")


def read_report(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: unparsed line")
            check, slack, endpoint, startpoint, launch, capture = fields
            rows.append((check, float(slack), endpoint, startpoint, launch, capture))
    if not rows:
        raise ValueError(f"{path}: no endpoints")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="CORNER=FILE")
    parser.add_argument("--title", default="Failing endpoints by class")
    args = parser.parse_args()
    table = {}
    corners = []
    try:
        for item in args.reports:
            corner, path = item.split("=", 1)
            corners.append(corner)
            for check, slack, endpoint, startpoint, launch, capture in read_report(path):
                key = classify(endpoint, startpoint, launch, capture)
                cell = table.setdefault((key, corner, check), [0, None])
                if slack < 0:
                    cell[0] += 1
                cell[1] = slack if cell[1] is None else min(cell[1], slack)
    except (OSError, ValueError) as error:
        print(f"endpoint_classes: FAIL {error}")
        return 1
    columns = [(corner, check) for corner in corners for check in ("setup", "hold")]
    header = ["class"] + [f"{corner} {check}: failing, worst ps" for corner, check in columns]
    print(args.title)
    print("\t".join(header))
    totals = {column: 0 for column in columns}
    for key, label in CLASSES:
        cells = []
        for corner, check in columns:
            count, worst = table.get((key, corner, check), [0, None])
            totals[(corner, check)] += count
            cells.append("-" if worst is None else f"{count}, {worst:+.1f}")
        print("\t".join([label] + cells))
    print("\t".join(["all classes"] + [f"{totals[column]}" for column in columns]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
