#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Workload power by unit and cell class
# ============================================================================
# Reads sign-off's per-instance power and the final netlist. Registers and
# clock gates carry their unit in their name. A logic cell is charged to the
# units whose register or macro inputs it reaches, shared equally, and a cell
# that reaches only ports to "ports". Clock buffers, hold buffers and the
# router's repair buffers are classes of their own. The clock-gate report
# gives each gate's share of enabled edges from the workload's activity.

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SEQUENTIAL = ("SDFH", "DFFH", "DHL", "DLL")


def unit_of(name):
    name = name.lstrip("\\")
    head = name.split(".")[0]
    if head.startswith("g_lane["):
        return "lanes"
    if head.startswith("g_channel["):
        return "trees+accumulators"
    if head.startswith("u_") and "." in name:
        return head
    return None


def cell_class(name, master):
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith(SEQUENTIAL):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if name.startswith(("clkbuf", "clkload", "aclk_delay", "gate_delay")):
        return "clock tree"
    if name.startswith("hold") or master.startswith("HB"):
        return "hold buffer"
    if name.startswith("rebuffer"):
        return "repair buffer"
    if master.startswith(("TAP", "FILL", "DECAP")):
        return "fill"
    return "logic"


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in pin_pattern.findall(body):
            nets = [net.strip() for net in nets.strip().strip("{}").split(",")]
            for index, net in enumerate(net for net in nets if net):
                pins[pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"] = net
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"power_breakdown: no cells read from {path}")
    return cells


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header in {path}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].lstrip("\\")] = (fields[1], [float(value) for value in fields[2:6]])
    return power


def attribute(cells):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    owners = {}
    for name, (master, pins) in cells.items():
        klass = cell_class(name, master)
        if klass in ("flop", "clock gate", "sram"):
            owners[name] = {unit_of(name) or "top"}

    # walk back from every register, gate and macro input through logic
    result = collections.defaultdict(set)
    for start, units in owners.items():
        master, pins = cells[start]
        stack = [net for pin, net in pins.items()
                 if pin.split("[")[0] not in OUTPUT_PINS and pin not in ("CLK", "clk")]
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in owners or source in seen:
                continue
            seen.add(source)
            result[source] |= units
            stack.extend(n for p, n in cells[source][1].items()
                         if p.split("[")[0] not in OUTPUT_PINS)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl, for clock gate duty")
    parser.add_argument("--clock-mhz", type=float, default=1060.45)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    power = read_power(args.instances)
    shares = attribute(cells)

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    missing = 0
    for name, (master, values) in power.items():
        klass = cell_class(name, master)
        if klass == "fill":
            continue
        if name not in cells:
            missing += 1
        if klass in ("flop", "clock gate", "sram"):
            units = {unit_of(name) or "top"}
        elif klass in ("clock tree", "hold buffer", "repair buffer"):
            units = {klass}
        else:
            units = shares.get(name) or {"ports"}
        for unit in units:
            table[unit][klass] += values[3] * 1000.0 / len(units)
            counts[unit][klass] += 1
    if missing:
        sys.exit(f"power_breakdown: {missing} powered instances are not in the netlist")

    classes = ["sram", "flop", "clock gate", "logic", "clock tree", "hold buffer", "repair buffer"]
    print(f"{'unit':<22}" + "".join(f"{k:>14}" for k in classes) + f"{'total':>10}")
    totals = collections.defaultdict(float)
    for unit in sorted(table, key=lambda u: -sum(table[u].values())):
        row = table[unit]
        for klass in classes:
            totals[klass] += row[klass]
        print(f"{unit:<22}" + "".join(f"{row[k]:>14.3f}" for k in classes)
              + f"{sum(row.values()):>10.3f}")
    print(f"{'all':<22}" + "".join(f"{totals[k]:>14.3f}" for k in classes)
          + f"{sum(totals.values()):>10.3f}")
    print("counts: " + ", ".join(f"{k} {sum(counts[u][k] for u in counts)}" for k in classes))

    if args.activity:
        rates = {}
        pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
        for line in open(args.activity):
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
        clock = args.clock_mhz * 1e6
        print("\nclock gates: enabled share of clk edges, flops behind")
        fanout = collections.Counter()
        gclk = {}
        for name, (master, pins) in cells.items():
            if master.startswith("ICG"):
                gclk[name] = pins.get("GCLK")
        net_of_gate = {}
        for name, net in gclk.items():
            net_of_gate[net] = name
        # count flops under each gate through clock buffers
        driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    driver[net] = name
        for name, (master, pins) in cells.items():
            if master.startswith(SEQUENTIAL) or master.startswith("fakeram"):
                net = pins.get("CLK") or pins.get("clk")
                hops = 0
                while net and net not in net_of_gate and hops < 20:
                    source = driver.get(net)
                    if source is None or cells[source][0].startswith("ICG"):
                        break
                    net = next((n for p, n in cells[source][1].items() if p == "A"), None)
                    hops += 1
                if net in net_of_gate:
                    fanout[net_of_gate[net]] += 1
        for name in sorted(gclk, key=lambda g: -fanout[g]):
            rate = rates.get(f"{name}.GCLK")
            if rate is None:
                sys.exit(f"power_breakdown: no activity for {name}.GCLK")
            duty = f"{rate / (2.0 * clock):.3f}"
            print(f"  {name:<60} {duty:>6} {fanout[name]:>5}")


if __name__ == "__main__":
    main()
