#!/usr/bin/env python3
# ============================================================================
# scan_func_sim.py
# Scan shift, test mode exit and bench traffic on a netlist
# ============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

# The shift check's helpers, without a cache folder beside them
sys.dont_write_bytecode = True
from scan_shift_sim import CELL_FILES, cell_ports, count_flops, write_threshold_wrappers

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "baeza_bms_tb.sv"
BENCH_PACKAGE = ROOT / "tb" / "bms_tb_pkg.sv"
PHASE = ROOT / "tests" / "scan_func" / "scan_func_phase.svh"
MODELS = ROOT / "tb" / "models"
CASES = ROOT / "tests" / "cases" / "directed.hex"


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 8 or fields[1] not in ("clk", "aclk"):
            sys.exit(f"{path}: unparsed line: {line.strip()}")
        chains.append({"chain": int(fields[0]), "domain": fields[1], "length": int(fields[2]),
                       "inversions": int(fields[3])})
    chains.sort(key=lambda chain: chain["chain"])
    if not chains or [chain["chain"] for chain in chains] != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered 0 to n-1")
    return chains


def write_chain_header(chains, path):
    reverse = list(reversed(chains))
    lengths = ", ".join(f"32'd{chain['length']}" for chain in reverse)
    inverts = "".join(str(chain["inversions"] % 2) for chain in reverse)
    on_aclk = "".join("1" if chain["domain"] == "aclk" else "0" for chain in reverse)
    count = len(chains)
    path.write_text(
        f"localparam int SCAN_CHAINS = {count};\n"
        f"localparam int SCAN_MAX_LENGTH = {max(chain['length'] for chain in chains)};\n"
        f"localparam bit [SCAN_CHAINS-1:0][31:0] SCAN_LENGTH = {{{lengths}}};\n"
        f"localparam bit [SCAN_CHAINS-1:0] SCAN_INVERT = {count}'b{inverts};\n"
        f"localparam bit [SCAN_CHAINS-1:0] SCAN_ON_ACLK = {count}'b{on_aclk};\n")


def derive_bench(path):
    """The bench with the scan phase in place of its first reset."""
    text = BENCH.read_text()

    # Scan phase beside the tests
    include = '  `include "baeza_bms_deep_tests.svh"\n'
    if text.count(include) != 1:
        sys.exit(f"{BENCH}: no single include of the deep tests to place the scan phase after")
    text = text.replace(include, include + '  `include "scan_func_phase.svh"\n')

    # The main block opens with reset_both(), which the scan phase replaces:
    # it ends with both resets released, as reset_both() does.
    start = text.find("initial begin : main")
    if start < 0:
        sys.exit(f"{BENCH}: no main block")
    main = text[start:]
    if main.count("    reset_both();\n") != 1:
        sys.exit(f"{BENCH}: the main block has no single call of reset_both()")
    text = text[:start] + main.replace("    reset_both();\n", "    scan_phase();\n")
    path.write_text(text)


def break_chain(netlist, order_path, chain, path):
    """Tie the scan input of the middle flip-flop of one chain low."""
    instances = []
    for line in order_path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if int(fields[0]) == chain:
            instances.append((int(fields[1]), fields[2]))
    if len(instances) < 3:
        sys.exit(f"{order_path}: chain {chain} is too short to break")
    instances.sort()
    name = instances[len(instances) // 2][1]

    text = netlist.read_text()
    found = re.search(r"^\s*SDF\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if not found:
        sys.exit(f"instance {name} not found in {netlist}")
    start = found.start()
    end = text.find(");", start)
    match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    if not match:
        sys.exit(f"instance {name} has no SI pin")
    path.write_text(text[:start + match.start(1)] + "1'b0" + text[start + match.end(1):])
    return name


def main():
    parser = argparse.ArgumentParser(
        description="Shift every scan chain of a netlist, leave test mode and run a bench test on it.")
    parser.add_argument("--netlist", required=True, type=Path, help="routed Verilog netlist")
    parser.add_argument("--chains", required=True, type=Path, help="scan_chains.tsv written with the netlist")
    parser.add_argument("--order", type=Path, help="scan_chain_order.tsv, for --break-chain")
    parser.add_argument("--work", required=True, type=Path, help="build folder for this run")
    parser.add_argument("--platform", type=Path, help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--sram", default="fakeram7_64x256", help="SRAM master, whose model is in tb/models")
    parser.add_argument("--define", action="append", default=[], help="bench define NAME=VALUE")
    parser.add_argument("--test", default="cases", help="bench test of the functional phase")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ps", type=int, default=943, help="clk period of the functional phase")
    parser.add_argument("--break-chain", type=int, help="tie low the scan input in the middle of this chain")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds before the run counts as failed")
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
    inputs = [arguments.netlist, arguments.chains, BENCH, BENCH_PACKAGE, PHASE, CASES, sram_model]
    if arguments.break_chain is not None:
        if arguments.order is None:
            sys.exit("--break-chain needs --order")
        inputs.append(arguments.order)
    models = [arguments.platform / "verilog" / "stdcell" / name for name in CELL_FILES]
    for path in inputs + models:
        if not path.is_file():
            sys.exit(f"missing {path}")

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)

    # Every functional flip-flop on a chain
    functional, spares = count_flops(arguments.netlist)
    stitched = sum(chain["length"] for chain in chains)
    print(f"scan-func: {functional} functional flip-flops, {stitched} on the {len(chains)} chains, "
          f"{len(spares)} spare flip-flops off the chains")
    if functional == 0 or functional != stitched:
        print(f"scan-func: FAIL ({functional} functional flip-flops against {stitched} chain stages)")
        return 1

    netlist = arguments.netlist.resolve()
    if arguments.break_chain is not None:
        if not 0 <= arguments.break_chain < len(chains):
            sys.exit(f"no chain {arguments.break_chain}")
        broken = work / "broken.v"
        name = break_chain(netlist, arguments.order, arguments.break_chain, broken)
        print(f"scan-func: chain {arguments.break_chain} broken at {name}, its scan input tied low")
        netlist = broken

    # Bench, chain figures, cell wrappers and file list
    write_chain_header(chains, work / "scan_chains.svh")
    bench = work / "baeza_bms_tb.sv"
    derive_bench(bench)
    wrappers = work / "threshold_cells.v"
    write_threshold_wrappers(netlist, cell_ports(models), wrappers)

    entries = [f"+incdir+{work}", f"+incdir+{PHASE.parent}", f"+incdir+{ROOT / 'tb'}"]
    entries += [f"+define+{define}" for define in arguments.define]
    entries += [str(path) for path in models]
    entries += [str(wrappers), str(sram_model), str(netlist), str(BENCH_PACKAGE), str(bench)]
    filelist = work / "files.f"
    filelist.write_text("\n".join(entries) + "\n")

    command = arguments.command.format(filelist=filelist, top="baeza_bms_tb", work=work)
    command += (f" +test={arguments.test} +seed={arguments.seed} +cases={CASES}"
                f" +period_ns={arguments.period_ps / 1000:.3f}")
    print(f"scan-func: {command}", flush=True)
    # The run has a session of its own, so that a time-out stops the
    # simulator and not just the shell that started it
    log = work / "run.log"
    with open(log, "w") as stream:
        run = subprocess.Popen(command, shell=True, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                               start_new_session=True)
        try:
            returncode = run.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGKILL)
            run.wait()
            print(f"scan-func: FAIL (no end after {arguments.timeout} s, log {log})")
            return 1
    output = log.read_text(errors="replace")

    # Verdict
    lines = output.splitlines()
    shown = [line for line in lines
             if line.startswith(("SCAN ", "BENCH ", "checked ", "ID reads", "FIGURE "))
             or "records replayed" in line]
    for line in shown:
        print(line)
    chain_lines = [line for line in lines if line.startswith("SCAN chain ")]
    passed_chains = sum(1 for line in chain_lines if line.endswith(", PASS"))
    exited = any(line.startswith("SCAN EXIT ") for line in lines)
    passed = (returncode == 0 and passed_chains == len(chains) and len(chain_lines) == len(chains)
              and "SCAN PASS" in lines and exited and "BENCH PASS" in lines and "BENCH FAIL" not in lines)
    if not passed:
        print(f"scan-func: FAIL ({passed_chains} of {len(chains)} chains passed, "
              f"{'left' if exited else 'did not leave'} test mode, simulator exit {returncode}, log {log})")
        return 1
    print(f"scan-func: PASS, {len(chains)} chains shifted, test mode left, {arguments.test} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
