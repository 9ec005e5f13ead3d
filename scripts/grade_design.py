#!/usr/bin/env python3
"""Write a speed grade's design JSON from design.json.

The grades share the RTL, the bench and the flow; only the clocks differ.
The core clock's period is given in ns, and aclk is twice it, as in the
1.06 GHz part. With --check the file is compared with what would be
written, and a difference fails.
"""
import argparse
import json
import sys


def grade(base, period_ns):
    out = json.loads(json.dumps(base))
    periods = {"clk": period_ns, "aclk": round(2 * period_ns, 6)}
    seen = set()
    for clock in out["clocks"]:
        port = clock["port"]
        if port not in periods:
            raise SystemExit(f"grade_design: unknown clock {port} in the base design")
        clock["period_ns"] = periods[port]
        clock["target_ns"] = periods[port]
        seen.add(port)
    if seen != set(periods):
        raise SystemExit(f"grade_design: the base design lacks clocks {sorted(set(periods) - seen)}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--check", action="store_true", help="compare, don't write")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.base) as handle:
        base = json.load(handle)
    text = json.dumps(grade(base, args.period_ns), indent=2) + "\n"
    if args.check:
        try:
            with open(args.out) as handle:
                current = handle.read()
        except OSError as error:
            print(f"grade_design: FAIL {error}")
            return 1
        if current != text:
            print(f"grade_design: FAIL {args.out} differs from {args.base} at {args.period_ns} ns; run without --check")
            return 1
        print(f"grade_design: PASS {args.out} matches {args.base} at {args.period_ns} ns")
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
