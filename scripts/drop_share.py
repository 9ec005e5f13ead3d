#!/usr/bin/env python3
# ============================================================================
# drop_share.py
# Static drop per rail against the block's share
# ============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Sign-off writes each rail as an item drop/NET whose text begins with the
# drop in percent of the supply, to five significant digits
ITEM_PREFIX = "drop/"
ITEM_TEXT = re.compile(r"^(\S+) % \(at most \S+\)")

# The printed drops are rounded, so the worst of them may differ from the
# check's own figure by the last digit
FIGURE_TOLERANCE = 1e-4


class Failure(Exception):
    pass


def read_shares(entries):
    shares = {}
    for entry in entries:
        rail, _, value = entry.partition(":")
        try:
            share = float(value)
        except ValueError:
            raise Failure(f"cannot read the share '{entry}' (RAIL:PERCENT)")
        if not rail or not math.isfinite(share) or share <= 0 or rail in shares:
            raise Failure(f"cannot read the share '{entry}' (RAIL:PERCENT)")
        shares[rail] = share
    if not shares:
        raise Failure("no share given for this part")
    return shares


def read_report(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    try:
        report = json.loads(text)
    except ValueError as error:
        raise Failure(f"{path} is not a sign-off report: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Failure(f"{path} is not a sign-off report: no checks")
    return report


def read_drops(report, path):
    check = report["checks"].get("ir")
    if not isinstance(check, dict):
        reason = "not run" if "ir" in report.get("not_run", []) else "missing"
        raise Failure(f"{path} has no ir check ({reason})")
    if check.get("status") != "pass":
        raise Failure(f"the ir check of {path} did not pass ({check.get('status')})")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith(ITEM_PREFIX):
            continue
        rail = name[len(ITEM_PREFIX):]
        if rail in drops:
            raise Failure(f"{name} stands twice in the ir check of {path}")
        if item.get("status") != "pass":
            raise Failure(f"{name} did not pass ({item.get('status')}): {item.get('text')}")
        match = ITEM_TEXT.match(item.get("text", ""))
        try:
            value = float(match.group(1)) if match else math.nan
        except ValueError:
            value = math.nan
        if not math.isfinite(value) or value < 0:
            raise Failure(f"cannot read a drop from {name}: '{item.get('text')}'")
        drops[rail] = value

    figure = check.get("figures", {}).get("ir_drop_pct", {})
    worst = figure.get("value") if isinstance(figure, dict) else None
    if isinstance(worst, bool) or not isinstance(worst, (int, float)) or not math.isfinite(worst):
        raise Failure(f"the ir check of {path} has no ir_drop_pct figure")
    return drops, worst


def main():
    parser = argparse.ArgumentParser(description="Static drop of each rail against the block's published share")
    parser.add_argument("report", metavar="REPORT", help="report.json of a sign-off run")
    parser.add_argument("--share", action="append", default=[], metavar="RAIL:PERCENT",
                        help="the block's share of a rail, in percent of the supply; one for each rail")
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        shares = read_shares(args.share)
        drops, worst = read_drops(read_report(args.report), args.report)

        missing = [rail for rail in shares if rail not in drops]
        if missing:
            raise Failure(", ".join(f"no {ITEM_PREFIX}{rail}" for rail in missing)
                          + f" in the ir check of {args.report}")
        unshared = sorted(set(drops) - set(shares))
        if unshared:
            raise Failure(", ".join(f"{ITEM_PREFIX}{rail}" for rail in unshared) + " has no published share")
        if abs(max(drops.values()) - worst) > FIGURE_TOLERANCE * max(worst, 1e-9):
            raise Failure(f"the worst rail's drop {max(drops.values()):.5g} % is not the check's "
                          f"ir_drop_pct {worst:.5g} %")

        lines.append(f"{'rail':<6}  {'drop %':>8}  {'share %':>8}  {'margin %':>9}")
        over = []
        for rail, share in shares.items():
            margin = share - drops[rail]
            if margin < 0:
                over.append(f"{rail} {-margin:.5f}% above its share")
            lines.append(f"{rail:<6}  {drops[rail]:>8.5f}  {share:>8.2f}  {margin:>+9.5f}"
                         + ("  over" if margin < 0 else ""))
        failed = bool(over)
        if over:
            lines.append(f"drop_share: FAIL {', '.join(over)}")
        else:
            lines.append(f"drop_share: PASS {len(shares)} rails within their shares, "
                         f"least margin {min(shares[rail] - drops[rail] for rail in shares):.5f}%")
    except Failure as error:
        failed = True
        lines.append(f"drop_share: FAIL {error}")

    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
