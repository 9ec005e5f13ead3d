# ============================================================================
# equiv.py
# eqcheck proof of a netlist against the RTL
# ============================================================================

import argparse
import json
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


def mask_output_bits(text, top, port, bits):
    """Drive bits of an output of the top low, in the design's own text.

    The port's net is renamed and the port takes its other bits from it, so
    the masked bits are equal in both designs and the rest compare as before.
    """
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equiv: module {top} not found")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    inner = port + "_unmasked"
    if re.search(r"(?<![\w$\\.])" + re.escape(inner) + r"(?![\w$])", body):
        sys.exit(f"equiv: {inner} is already a name in {top}")

    # Port net renamed, then the port declared over it
    body = re.sub(r"(?<![\w$\\.])" + re.escape(port) + r"(?![\w$])", inner, body)
    declaration = re.search(r"\boutput\s+(?:wire\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*"
                            + re.escape(inner) + r"\s*;", body)
    if declaration is None:
        sys.exit(f"equiv: no output declaration of bus {port} in {top}")
    msb, lsb = int(declaration.group(1)), int(declaration.group(2))
    width = range(min(msb, lsb), max(msb, lsb) + 1)
    if not set(bits) <= set(width):
        sys.exit(f"equiv: bits {sorted(bits)} are not all within {port}[{msb}:{lsb}]")
    wired = re.search(r"\bwire\s+\[[^\]]*\]\s*" + re.escape(inner) + r"\s*;", body)
    ports = f"output [{msb}:{lsb}] {port};" + ("" if wired else f"\n  wire [{msb}:{lsb}] {inner};")
    body = body[:declaration.start()] + ports + body[declaration.end():]

    assigns = "".join(f"  assign {port}[{bit}] = " + ("1'b0" if bit in bits else f"{inner}[{bit}]") + ";\n"
                      for bit in width)
    return text[:header.end()] + body + assigns + text[end:]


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


def prove(folder, job):
    """Run eqcheck on the job in its folder; exit code and report."""
    with open(os.path.join(folder, "job.yaml"), "w") as target:
        target.write(job)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "eqcheck.out"), "w") as out:
        out.write(result.stdout)
    try:
        with open(os.path.join(folder, "report.json")) as source:
            report = json.load(source)
    except (OSError, ValueError):
        report = None
    return result.returncode, report


def verdict_line(folder):
    with open(os.path.join(folder, "eqcheck.out")) as out:
        text = out.read()
    verdict = [line for line in text.splitlines() if "Verdict" in line]
    return "\n".join(verdict) if verdict else text[-3000:]


def wall_time(report):
    return float(((report or {}).get("resources") or {}).get("wall_s") or 0)


def find_differences(args, work, job):
    """Name every differing point, one refutation at a time.

    eqcheck stops at the first difference. Each point it names is masked in
    both designs and the proof runs again, until it passes. A point that is
    not expected ends the search at once, so at most one run more than the
    expected points is made.
    """
    expected = {}
    for point in args.expect_differ:
        bit = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", point)
        if bit is None:
            sys.exit(f"equiv: {point} is not an output bit, PORT[BIT]")
        expected[point] = (bit.group(1), int(bit.group(2)))

    inputs = os.path.join(work, "in")
    with open(os.path.join(inputs, "ref.v")) as source:
        reference = source.read()
    with open(os.path.join(inputs, "net.v")) as source:
        netlist = source.read()

    found = []
    total = 0.0
    run = 0
    while True:
        run += 1
        folder = os.path.join(work, f"run{run}")
        os.makedirs(os.path.join(folder, "in"))
        masks = {}
        for point in found:
            port, bit = expected[point]
            masks.setdefault(port, set()).add(bit)
        for name, text in (("ref.v", reference), ("net.v", netlist)):
            for port, bits in masks.items():
                text = mask_output_bits(text, args.top, port, bits)
            with open(os.path.join(folder, "in", name), "w") as target:
                target.write(text)
        shutil.copy(os.path.join(inputs, "ref.v.boxes"), os.path.join(folder, "in"))

        code, report = prove(folder, job)
        total += wall_time(report)
        where = f"(see {folder}/eqcheck.out)"
        masked = f", with {' '.join(found)} masked" if found else ""
        if code == 0:
            if (report or {}).get("verdict") != "EQUIVALENT":
                sys.exit(f"equiv: FAIL, eqcheck exit 0 without an equivalent verdict {where}")
            print(f"equiv: run {run}: equivalent{masked} ({wall_time(report):.1f} s)")
            break
        if code == 2:
            sys.exit(f"equiv: FAIL, run {run}: eqcheck gave no answer (exit 2){masked} {where}")
        if code != 1 or report is None:
            sys.exit(f"equiv: FAIL, run {run}: eqcheck exit {code}, so nothing was compared {where}")

        comparison = report.get("comparison") or {}
        points = sorted({item["golden"] for item in comparison.get("differences", [])})
        if report.get("verdict") != "NOT-EQUIVALENT" or comparison.get("difference_kind") != "refuted" or not points:
            sys.exit(f"equiv: FAIL, run {run}: verdict {report.get('verdict')} names no refuted point {where}")
        verb = "differs" if len(points) == 1 else "differ"
        print(f"equiv: run {run}: {' '.join(points)} {verb}{masked} ({wall_time(report):.1f} s)")
        unexpected = [point for point in points if point not in expected or point in found]
        if unexpected:
            sys.exit(f"equiv: FAIL, unexpected differing points: {' '.join(unexpected)} {where}")
        found += points

    runs = f"{total:.1f} s in {run} run" + ("s" if run > 1 else "")
    print(f"equiv: points that differ: {' '.join(sorted(found)) or 'none'} ({runs})")
    missing = sorted(set(expected) - set(found))
    if missing:
        sys.exit(f"equiv: FAIL, expected to differ but equal: {' '.join(missing)}")
    print("equiv: PASS, the designs differ at exactly the expected points")


def check_refuted(args, work, code, report):
    """Pass only if the proof fails at one of the expected points.

    eqcheck stops at its first difference, so a run names one point.
    """
    expected = " ".join(args.expect_fail)
    where = f"(see {work}/eqcheck.out)"
    if code == 0:
        sys.exit(f"equiv: FAIL, the proof passed where it must fail at {expected} {where}")
    if code == 2:
        sys.exit(f"equiv: FAIL, eqcheck gave no answer (exit 2) where it must fail at {expected} {where}")
    if code != 1 or report is None:
        sys.exit(f"equiv: FAIL, eqcheck exit {code}, so nothing was compared {where}")

    comparison = report.get("comparison") or {}
    points = sorted({item["golden"] for item in comparison.get("differences", [])})
    if report.get("verdict") != "NOT-EQUIVALENT" or comparison.get("difference_kind") != "refuted" or not points:
        sys.exit(f"equiv: FAIL, verdict {report.get('verdict')} names no refuted point {where}")
    verb = "differs" if len(points) == 1 else "differ"
    print(f"equiv: {' '.join(points)} {verb} ({wall_time(report):.1f} s)")
    unexpected = [point for point in points if point not in args.expect_fail]
    if unexpected:
        sys.exit(f"equiv: FAIL, the proof fails at {' '.join(unexpected)}, not at {expected} {where}")
    print(f"equiv: PASS, the proof fails at the expected point {' '.join(points)}")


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
    parser.add_argument("--expect-differ", action="append", default=[], metavar="PORT[BIT]",
                        help="output bit that must differ; the proof then passes only if exactly these do")
    parser.add_argument("--expect-fail", action="append", default=[], metavar="POINT",
                        help="point at which one run of the proof must fail; it then passes only if it fails there")
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    if args.expect_fail and args.expect_differ:
        sys.exit("equiv: --expect-fail and --expect-differ exclude each other")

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

    job = "\n".join(job_lines(args, libraries, stages, golden_x)) + "\n"
    if args.expect_differ:
        find_differences(args, work, job)
        return

    code, report = prove(work, job)
    print(verdict_line(work))
    if args.expect_fail:
        check_refuted(args, work, code, report)
        return

    # Only 0 is a proof; 2 is no answer
    if code != 0:
        sys.exit(f"equiv: FAIL, eqcheck exit {code} (see {work}/eqcheck.out)")
    print(f"equiv: PASS in {wall_time(report):.1f} s")


if __name__ == "__main__":
    main()
