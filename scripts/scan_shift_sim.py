#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py
# Scan shift simulation of a stitched netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
MODELS = ROOT / "tb" / "models"
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
CELL_NAME = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+\\?(\S+)\s*\(", re.M)


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            chains.append({"chain": int(fields[0]), "length": int(fields[2]), "inversions": int(fields[3])})
    chains.sort(key=lambda chain: chain["chain"])
    if not chains or [chain["chain"] for chain in chains] != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered 0 to n-1")
    return chains


def count_flops(netlist):
    """Scan flip-flops of the netlist: functional ones and spares."""
    functional = 0
    spares = []
    for _, name in SCAN_FLOP.findall(netlist.read_text()):
        if name.startswith("spare_"):
            spares.append(name)
        else:
            functional += 1
    return functional, spares


def cell_ports(models):
    """Port lists and directions of every RVT cell model."""
    ports = {}
    for path in models:
        text = path.read_text()
        for match in re.finditer(r"module\s+(\w+_ASAP7_75t_R)\s*\(([^)]*)\);(.*?)endmodule", text, re.S):
            name, order, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            ports[name] = [(port.strip(), directions[port.strip()]) for port in order.split(",") if port.strip()]
    return ports


def write_threshold_wrappers(netlist, ports, path):
    """The kit models exist for RVT only; other flavours map onto them."""
    used = set(CELL_NAME.findall(netlist.read_text()))
    lines = []
    for base, flavour in sorted(used):
        if flavour == "R":
            continue
        model = f"{base}_ASAP7_75t_R"
        if model not in ports:
            sys.exit(f"no cell model for {base}_ASAP7_75t_{flavour}")
        pins = ports[model]
        lines.append(f"module {base}_ASAP7_75t_{flavour} ({', '.join(pin for pin, _ in pins)});")
        for pin, kind in pins:
            lines.append(f"  {kind} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
        lines.append(f"  {model} base ({connections});")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, type=Path, help="stitched Verilog netlist")
    parser.add_argument("--chains", required=True, type=Path, help="scan_chains.tsv written with the netlist")
    parser.add_argument("--work", required=True, type=Path, help="build folder for this run")
    parser.add_argument("--platform", type=Path, help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--sram", default="fakeram7_64x256", help="SRAM master, whose model is in tb/models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--command", default=os.environ.get("SCAN_SIM_COMMAND"),
                        help="simulator command with {filelist}, {top} and {work} (default: $SCAN_SIM_COMMAND)")
    arguments = parser.parse_args()

    if not arguments.command:
        sys.exit("no simulator command: set SCAN_SIM_COMMAND or give --command")
    if arguments.platform is None:
        if "FLOW_HOME" not in os.environ:
            sys.exit("no platform folder: set FLOW_HOME or give --platform")
        arguments.platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    sram_model = MODELS / f"{arguments.sram}.sv"
    for path in (arguments.netlist, arguments.chains, BENCH, sram_model):
        if not path.is_file():
            sys.exit(f"missing {path}")
    models = [arguments.platform / "verilog" / "stdcell" / name for name in CELL_FILES]
    for path in models:
        if not path.is_file():
            sys.exit(f"missing cell model {path}")

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)

    # Every functional flip-flop must be on a chain. Spare flip-flops are
    # added after the stitch and stay off the chains: they hold no logic, so
    # shifting through them tests nothing, and an ECO can take one into use
    # without restitching a chain.
    functional, spares = count_flops(arguments.netlist)
    stitched = sum(chain["length"] for chain in chains)
    print(f"scan shift: {functional} functional flip-flops, {stitched} on the {len(chains)} chains")
    print(f"scan shift: {len(spares)} spare flip-flops (spare_*) off the chains: added after the stitch, "
          f"they hold no logic to test, and an ECO takes one into use without restitching")
    if functional == 0 or functional != stitched:
        print(f"scan shift: FAIL ({functional} functional flip-flops against {stitched} chain stages)")
        return 1

    # Chain figures for the bench
    lengths = ", ".join(f"32'd{chain['length']}" for chain in reversed(chains))
    inverts = "".join(str(chain["inversions"] % 2) for chain in reversed(chains))
    (work / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};\n"
        f"localparam bit [CHAINS-1:0][31:0] LENGTH = {{{lengths}}};\n"
        f"localparam bit [CHAINS-1:0] INVERT = {len(chains)}'b{inverts};\n")

    wrappers = work / "threshold_cells.v"
    write_threshold_wrappers(arguments.netlist, cell_ports(models), wrappers)

    filelist = work / "files.f"
    entries = [f"+incdir+{work}"] + [str(path) for path in models]
    entries += [str(wrappers), str(sram_model), str(arguments.netlist.resolve()), str(BENCH)]
    filelist.write_text("\n".join(entries) + "\n")

    command = arguments.command.format(filelist=filelist, top="scan_shift_tb", work=work)
    command += f" +seed={arguments.seed}"
    print(f"scan shift: {command}", flush=True)
    result = subprocess.run(command, shell=True, cwd=work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    log = work / "scan_shift.log"
    log.write_text(result.stdout)

    results = [line for line in result.stdout.splitlines() if line.startswith("SCAN ")]
    for line in results:
        print(line)
    passed = (result.returncode == 0 and "SCAN PASS" in results
              and sum(1 for line in results if line.endswith(", PASS")) == len(chains)
              and not any("FAIL" in line for line in results))
    if not passed:
        print(f"scan shift: FAIL (simulator exit {result.returncode}, log {log})")
        return 1
    print(f"scan shift: PASS, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
