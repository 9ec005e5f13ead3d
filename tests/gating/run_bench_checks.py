#!/usr/bin/env python3
# ============================================================================
# run_bench_checks.py
# Bench runs with the gating checker bound in
# ============================================================================

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

OFFSETS = re.compile(r"^GATING COVERAGE (ref|tgt) width (8|16) passes by offset((?: \d+){8})$")
WRITES = re.compile(r"^GATING COVERAGE (ref|tgt) writes (\d+) wide_second_pair g0_even (\d+) g0_odd (\d+)$")
SOURCES = re.compile(r"^GATING COVERAGE (ref|tgt) sources clocked (\d+) held (\d+) held_first_passes (\d+) held_after_stall (\d+) stale_second_unused (\d+)$")
TOTALS = re.compile(r"^GATING COVERAGE passes (\d+) bubbles (\d+) stalled_passes (\d+) stall_cycles (\d+)"
                    r" core_resets (\d+) resets_in_flight (\d+) axi_resets (\d+)$")
CHECKS = re.compile(r"^GATING COVERAGE texel_checks (\d+) rotate_checks (\d+)$")
VERDICT = re.compile(r"^GATING CHECK (PASS|FAIL \d+ errors)$")
FIRED = re.compile(r"GATING ([A-Z]+) ")
KIND_COUNT = re.compile(r"^GATING ERRORS ([A-Z]+) (\d+)$")

# Kinds that show lost or wrong data; ENABLE and ISSUE only show that the
# gating differs from the plan's.
DATA_KINDS = ("SOURCE", "TAG", "DATA", "ROTATE", "WRITE", "STEP")
REPORT_LINES = 10

FOOTPRINTS = ("ref", "tgt")
TOTAL_NAMES = ("passes", "bubbles", "passes that saw a stall", "stall cycles", "core resets",
               "core resets with work in flight", "AXI resets")


def add(into, values):
    return [a + int(b) for a, b in zip(into, values)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="simulator command up to the files")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-fail", action="store_true",
                        help="a broken copy: the checker must fire in at least one run")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    plusargs = json.load(open(options.design))["bench"]["plusargs"]
    if not plusargs:
        print("gating: FAIL, no bench runs listed")
        return 1
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    offsets = {(f, w): [0] * 8 for f in FOOTPRINTS for w in ("8", "16")}
    writes = {f: [0, 0, 0] for f in FOOTPRINTS}
    sources = {f: [0, 0, 0, 0, 0] for f in FOOTPRINTS}
    totals = [0] * len(TOTAL_NAMES)
    checks = [0, 0]
    incomplete = []
    fired_runs = []
    failed_runs = []
    bench_failed = []
    kinds = {}

    # one simulator job at a time
    for index, plusarg in enumerate(plusargs):
        name = re.sub(r"[^A-Za-z0-9]+", "_", plusarg).strip("_")
        log_path = out / f"{index:02d}_{name}.log"
        arguments = shlex.split(options.command) + options.files + shlex.split(plusarg)
        with open(log_path, "w") as log:
            try:
                code = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
            except OSError as error:
                print(f"gating: FAIL, the simulator did not start: {error}")
                return 1
        lines = Path(log_path).read_text(errors="replace").splitlines()

        report = 0
        verdict = None
        fired = []
        for line in lines:
            match = OFFSETS.match(line)
            if match:
                key = (match.group(1), match.group(2))
                offsets[key] = add(offsets[key], match.group(3).split())
                report += 1
                continue
            match = WRITES.match(line)
            if match:
                writes[match.group(1)] = add(writes[match.group(1)], match.groups()[1:])
                report += 1
                continue
            match = SOURCES.match(line)
            if match:
                sources[match.group(1)] = add(sources[match.group(1)], match.groups()[1:])
                report += 1
                continue
            match = TOTALS.match(line)
            if match:
                totals = add(totals, match.groups())
                report += 1
                continue
            match = CHECKS.match(line)
            if match:
                checks = add(checks, match.groups())
                report += 1
                continue
            match = KIND_COUNT.match(line)
            if match:
                kinds[match.group(1)] = kinds.get(match.group(1), 0) + int(match.group(2))
                continue
            match = VERDICT.match(line)
            if match:
                verdict = match.group(1)
                continue
            match = FIRED.search(line)
            if match and "COVERAGE" not in line:
                fired.append(line.strip())

        bench_pass = "BENCH PASS" in lines
        complete = report == REPORT_LINES and verdict is not None
        checker_pass = verdict == "PASS" and not fired
        if not complete:
            incomplete.append(plusarg)
        if not bench_pass:
            bench_failed.append(plusarg)
        if fired or (verdict is not None and verdict != "PASS"):
            fired_runs.append(plusarg)
        if code != 0 or not bench_pass or not checker_pass or not complete:
            failed_runs.append(plusarg)
        state = "checker " + ("pass" if checker_pass else ("FAIL" if verdict else "NO REPORT"))
        state += ", bench " + ("pass" if bench_pass else "FAIL")
        state += f", exit {code}"
        print(f"gating: {plusarg:24s} {state}")
        for line in fired[:2]:
            print(f"    {line[:200]}")

    print("gating: passes by footprint, command width and offset 0 to 7")
    for (footprint, width), counts in offsets.items():
        print(f"    {footprint} width {width:2s}  " + " ".join(f"{c:6d}" for c in counts))
    for footprint in FOOTPRINTS:
        total, even, odd = writes[footprint]
        clocked, held, held_first, held_stalled, stale = sources[footprint]
        print(f"    {footprint}: writes {total}, wide second-pair writes {even + odd} (g0 even {even}, g0 odd {odd})")
        print(f"    {footprint}: groups taken from an SRAM clocked for the pass {clocked}, from a held output {held};"
              f" passes with a held first bank {held_first}, {held_stalled} of them stalled on the way;"
              f" unused second groups loaded from another word {stale}")
    print("    " + ", ".join(f"{name} {value}" for name, value in zip(TOTAL_NAMES, totals)))
    print(f"    texels checked at the read register load {checks[0]}, at the rotate {checks[1]}")
    if kinds:
        print("    checker messages by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))

    if incomplete:
        print("gating: FAIL, no complete checker report in: " + ", ".join(incomplete))
        return 1
    if options.expect_fail:
        if not fired_runs:
            print("gating: FAIL, the checker did not fire on the broken copy")
            return 1
        if not any(kinds.get(kind, 0) for kind in DATA_KINDS):
            print("gating: FAIL, the checker fired on the gating alone, not on data")
            return 1
        print(f"gating: checker fired as intended in {len(fired_runs)} of {len(plusargs)} runs,"
              f" on data in {sum(kinds.get(kind, 0) for kind in DATA_KINDS)} checks;"
              f" the bench itself failed in {len(bench_failed)}")
        return 0
    if failed_runs:
        print(f"gating: FAIL in {len(failed_runs)} of {len(plusargs)} runs: " + ", ".join(failed_runs))
        return 1
    if checks[0] == 0 or checks[1] == 0:
        print("gating: FAIL, nothing was checked")
        return 1
    empty = [f"{f} width {w} offset {o}" for (f, w), counts in offsets.items() for o in range(8) if counts[o] == 0]
    if empty:
        print("gating: note, never seen: " + ", ".join(empty))
    if not all(writes[f][1] + writes[f][2] and sources[f][2] for f in FOOTPRINTS):
        print("gating: note, a footprint saw no wide second-pair write or no held first bank")
    print(f"gating: PASS, {len(plusargs)} runs, checker and bench clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
