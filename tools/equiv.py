# ============================================================================
# equiv.py
# eqcheck proof of a netlist against the RTL
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

# Reference findings that leave values of the RTL open
OPEN_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case", "z"}


def strip_output_ports(text, top, ports):
    """Turn output ports of the top into wires, in the netlist's own text."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equiv: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"equiv: the netlist's port list lacks one of {ports}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        pattern = r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, r"wire\1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in the netlist")
    return text


def job_lines(args, libraries, stages, golden_x):
    quoted = ", ".join(f"'{lib}'" for lib in libraries)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
    ]

    # Two clocks: glitches and crossings are not judged by this proof
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    if args.hold:
        held = ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in args.hold))
        lines.append(f"constants: {{{held}}}")

    if stages:
        lines.append(f"hints: ['{stages}']")

    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of the proof; its real path is used")
    parser.add_argument("--stages", help="folder of the synthesis stages, as hints")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held in the proof, NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[], help="output that only the netlist drives")
    parser.add_argument("--define", action="append", default=[], help="RTL define, NAME=VALUE")
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    libraries = os.environ.get("SYNTH_LIBS", "").split()
    if not libraries:
        sys.exit("equiv: SYNTH_LIBS is empty (set by tools/tools.mk)")
    for path in libraries + [args.netlist] + args.rtl:
        if not os.path.isfile(path):
            sys.exit(f"equiv: missing input {path}")

    # eqcheck refuses links and inputs in its own folder: real paths, inputs in in/
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    stages = None
    if args.stages:
        stages = os.path.realpath(args.stages)
        if not os.path.isdir(stages):
            sys.exit(f"equiv: missing stages folder {args.stages}")

    # Reference
    command = ["gatesyn", "ref", "--top", args.top, "--ignore-assertions"]
    for lib in libraries:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    for define in args.define:
        command += ["-D", define]
    command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    command += args.rtl
    if subprocess.run(command).returncode != 0:
        sys.exit("equiv: gatesyn ref failed")

    open_values = set()
    with open(os.path.join(inputs, "ref.findings")) as findings:
        for line in findings:
            words = line.split()
            if words and words[0] in OPEN_VALUE_KINDS:
                open_values.add(line.strip())
    golden_x = "free"
    if open_values:
        golden_x = "dont_care"
        print("equiv: the RTL leaves values open, so x of the reference may take any value:")
        for line in sorted(open_values):
            print("  " + line)

    # Netlist copy
    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = strip_output_ports(text, args.top, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)

    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(job_lines(args, libraries, stages, golden_x)) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "eqcheck.out"), "w") as out:
        out.write(result.stdout)
    verdict = [line for line in result.stdout.splitlines() if "Verdict" in line]
    print("\n".join(verdict) if verdict else result.stdout[-3000:])

    # Only 0 is a proof; 2 is no answer
    if result.returncode != 0:
        sys.exit(f"equiv: FAIL, eqcheck exit {result.returncode} (see {work}/eqcheck.out)")
    print("equiv: PASS")


if __name__ == "__main__":
    main()
