#!/usr/bin/env python3
# ============================================================================
# break_netlist.py
# Broken copies of a scan netlist for proof self-tests
# ============================================================================
"""Write a copy of a flat scan netlist with one wiring fault in it.

Registers are named as in the RTL, without the suffix that synthesis adds
to the instance name. A fault that cannot be planted is an error.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (?P<master>\w+) (?P<name>\\\S+|\w+)\s*\((?P<pins>[^;]*)\);", re.M)


def register_name(instance):
    """RTL name of a register instance: no escape, no synthesis suffix."""
    return instance.lstrip("\\").split("$")[0]


def find_flop(text, register):
    matches = [match for match in INSTANCE.finditer(text)
               if match.group("master").startswith("SDFH") and register_name(match.group("name")) == register]
    if len(matches) != 1:
        sys.exit(f"break_netlist: {len(matches)} scan flops hold register {register}, expected 1")
    return matches[0]


def pin_net(match, pin):
    found = re.search(r"\." + pin + r"\((?P<net>[^()]*)\)", match.group("pins"))
    if found is None:
        sys.exit(f"break_netlist: {match.group('name')} has no pin {pin}")
    return found


def reconnect(text, match, pin, net):
    """Text with PIN of the matched instance on NET."""
    old = pin_net(match, pin)
    start = match.start("pins") + old.start("net")
    end = match.start("pins") + old.end("net")
    # An escaped name ends at white space, so it keeps one before the bracket.
    if net.startswith("\\"):
        net += " "
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Plant one scan wiring fault in a copy of a netlist.")
    parser.add_argument("--case", required=True, choices=["d_wrong", "se_high", "se_wrong"],
                        help="D onto the D net of OTHER, SE tied high, or SE onto NET")
    parser.add_argument("--register", required=True, help="register whose flop is broken")
    parser.add_argument("--other", help="register whose D net is taken, for d_wrong")
    parser.add_argument("--net", help="net that SE moves onto, for se_wrong")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    flop = find_flop(text, args.register)
    old_se = pin_net(flop, "SE").group("net").strip()

    if args.case == "d_wrong":
        if not args.other:
            sys.exit("break_netlist: d_wrong needs --other")
        old_d = pin_net(flop, "D").group("net").strip()
        new_d = pin_net(find_flop(text, args.other), "D").group("net").strip()
        if old_d == new_d:
            sys.exit(f"break_netlist: {args.register} and {args.other} share their D net")
        text = reconnect(text, flop, "D", new_d)
        change = f"D of {args.register} moved from {old_d} to {new_d}, the D net of {args.other}"
    elif args.case == "se_high":
        text = reconnect(text, flop, "SE", "1'b1")
        change = f"SE of {args.register} moved from {old_se} to 1'b1"
    else:
        if not args.net:
            sys.exit("break_netlist: se_wrong needs --net")
        if not re.search(r"(?<![\w$\\.])" + re.escape(args.net) + r"(?![\w$\[])", text):
            sys.exit(f"break_netlist: no net {args.net} in {args.netlist}")
        if args.net == old_se:
            sys.exit(f"break_netlist: SE of {args.register} is on {args.net} already")
        text = reconnect(text, flop, "SE", args.net)
        change = f"SE of {args.register} moved from {old_se} to {args.net}"

    with open(args.output, "w") as target:
        target.write(text)
    print(f"break_netlist: {args.case}: {change}")


if __name__ == "__main__":
    main()
