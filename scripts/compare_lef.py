#!/usr/bin/env python3
# ============================================================================
# compare_lef.py
# Abstract LEF of a build against the released one
# ============================================================================

"""Compare a block's abstract LEF with its released LEF.

Comment lines are left out. The size, every pin's direction, use, layers
and shapes, and the obstructions must be equal. With --move-pin, write a
copy of the LEF with one pin's shapes moved, for the self-test.
"""

import argparse
import re
import sys


def read_lef(path):
    """Macro size, pins and obstructions, each as a list of lines."""
    lines = [line.strip() for line in open(path) if line.strip() and not line.lstrip().startswith("#")]
    size = None
    pins = {}
    obstructions = []
    current = None
    in_obs = False
    for line in lines:
        if line.startswith("SIZE "):
            size = line
        elif line.startswith("PIN "):
            current = line.split()[1]
            pins[current] = []
        elif current is not None and line == f"END {current}":
            current = None
        elif current is not None:
            pins[current].append(line)
        elif line == "OBS":
            in_obs = True
        elif in_obs and line == "END":
            in_obs = False
        elif in_obs:
            obstructions.append(line)
    if size is None or not pins:
        raise SystemExit(f"compare_lef: FAIL {path} has no macro size or no pins")
    return size, pins, obstructions


def compare(released_path, lef_path):
    released = read_lef(released_path)
    built = read_lef(lef_path)
    failures = []
    if released[0] != built[0]:
        failures.append(f"size is '{built[0]}', released '{released[0]}'")
    for name in sorted(set(released[1]) | set(built[1])):
        if name not in built[1]:
            failures.append(f"pin {name} is missing")
        elif name not in released[1]:
            failures.append(f"pin {name} is not in the released LEF")
        elif built[1][name] != released[1][name]:
            for ours, theirs in zip(built[1][name], released[1][name]):
                if ours != theirs:
                    failures.append(f"pin {name} has '{ours}', released '{theirs}'")
                    break
            else:
                failures.append(f"pin {name} has {len(built[1][name])} lines, released {len(released[1][name])}")
    if released[2] != built[2]:
        failures.append("obstructions differ")
    return failures, len(released[1])


def move_pin(lef_path, pin, dx, out_path):
    """Copy of the LEF with the pin's rectangles moved by dx um."""
    text = open(lef_path).read()
    match = re.search(rf"(  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n)", text, re.S)
    if not match:
        raise SystemExit(f"compare_lef: no pin {pin} in {lef_path}")

    def shift(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
        return f"RECT  {x1 + dx:g} {y1:g} {x2 + dx:g} {y2:g} ;"

    block = re.sub(r"RECT\s+([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+)\s*;", shift, match.group(1))
    open(out_path, "w").write(text.replace(match.group(1), block))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report")
    parser.add_argument("--move-pin", nargs=3, metavar=("PIN", "DX", "OUT"))
    args = parser.parse_args()

    if args.move_pin:
        move_pin(args.lef, args.move_pin[0], float(args.move_pin[1]), args.move_pin[2])
        return 0

    failures, count = compare(args.released, args.lef)
    lines = [f"FAIL {failure}" for failure in failures]
    if failures:
        lines.append(f"FAIL {len(failures)} differences against {args.released}")
    else:
        lines.append(f"PASS size, {count} pins and obstructions equal {args.released}")
    report = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
