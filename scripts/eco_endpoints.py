#!/usr/bin/env python3
# ============================================================================
# eco_endpoints.py
# Sign-off's slack at the data inputs that an ECO rewired
# ============================================================================

import argparse
import sys
from pathlib import Path


def rewired_pins(path):
    pins = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "rewire":
                pins.append(words[1].replace("\\", ""))
    if not pins:
        sys.exit(f"eco_endpoints: {path} rewires no pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="change list of the ECO stage")
    parser.add_argument("--timing", required=True, help="timing folder of a sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--report")
    args = parser.parse_args()

    pins = set(rewired_pins(args.changes))
    lines = [f"Worst slack at the {len(pins)} rewired data inputs, {args.mode} mode, from {args.timing}"]
    for corner in args.corners:
        path = Path(args.timing) / args.mode / corner / "sta.tsv"
        if not path.is_file():
            sys.exit(f"eco_endpoints: no {path}")
        worst = {}
        seen = set()
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    sys.exit(f"eco_endpoints: {path}: unparsed line {line.strip()}")
                _, delay, check, _, slack, endpoint, startpoint = fields
                if endpoint not in pins or check not in ("setup", "hold"):
                    continue
                seen.add(endpoint)
                value = float(slack) * 1000.0
                if check not in worst or value < worst[check][0]:
                    worst[check] = (value, endpoint, startpoint)
        missing = sorted(pins - seen)
        if missing or set(worst) != {"setup", "hold"}:
            sys.exit(f"eco_endpoints: {path} has no setup or hold slack for {' '.join(missing) or 'some check'}")
        for check in ("setup", "hold"):
            value, endpoint, startpoint = worst[check]
            lines.append(f"{corner:3} {check:5} {value:+8.1f} ps  at {endpoint} from {startpoint}")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
