#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py
# Threshold-voltage share of a placed design
# ============================================================================
"""Count the standard cells of a DEF by threshold-voltage flavour.

ASAP7 cell names end in _ASAP7_75t_R (RVT), _L (LVT), _SL (SLVT) or _SRAM.
Fill, decap and tap cells are not counted. Spare cells (spare_*) are counted
like the others, since an ECO that uses one keeps its flavour, and their
flavours are also listed apart. Fails when SLVT cells exceed the given share
of all other standard cells, when the counted cells exceed the size limit,
when the DEF holds no cells, or when a cell name has no known flavour.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--max-cells", type=int, default=58000)
    parser.add_argument("--report")
    args = parser.parse_args()

    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    spares = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    unknown = []
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if master.startswith(("fakeram", "FILLER", "DECAP", "TAPCELL")):
                continue
            flavour = FLAVOUR.search(master)
            if flavour:
                counts[flavour.group(1)] += 1
                if match.group(1).startswith("spare_"):
                    spares[flavour.group(1)] += 1
            else:
                unknown.append(master)

    total = sum(counts.values())
    lines = []
    failed = False
    if not in_components or total == 0:
        lines.append("FAIL no standard cells found in %s" % args.def_file)
        failed = True
    else:
        share = 100.0 * counts["SL"] / total
        lines.append("cells %d  RVT %d  LVT %d  SLVT %d  SRAM-Vt %d"
                     % (total, counts["R"], counts["L"], counts["SL"], counts["SRAM"]))
        lines.append("slvt_share_pct %.2f  limit %.2f" % (share, args.max_slvt_pct))
        lines.append("spare and tie cells (spare_*) %d, counted above  RVT %d  LVT %d  SLVT %d"
                     % (sum(spares.values()), spares["R"], spares["L"], spares["SL"]))
        if share > args.max_slvt_pct:
            lines.append("FAIL SLVT share over the limit")
            failed = True
        if total > args.max_cells:
            lines.append("FAIL %d cells, over the limit of %d" % (total, args.max_cells))
            failed = True
    if unknown:
        lines.append("FAIL %d cells of unknown flavour, e.g. %s" % (len(unknown), unknown[0]))
        failed = True
    if not failed:
        lines.append("PASS")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
