#!/usr/bin/env python3
# ============================================================================
# make_bad_inputs.py
# Broken copies of layout outputs for check self-tests
# ============================================================================
"""Write deliberately broken copies of a routed layout's outputs.

Each copy carries one fault that one of the project's own checks must
catch:

  bad_vt.def       every RVT cell turned into its SLVT twin (VT share)
  bad_slice.def    two slice registers of one column swapped (slice report)
  bad_orient.def   one SRAM turned to the wrong orientation (floorplan check)
  bad_chain.v      the scan inputs of two neighbours in a chain swapped
                   (scan shift simulation)
  bad_reset.v      the core reset pin wired past its synchronizer to the
                   functional input of the bypass (reset reach)

A fault that cannot be planted is an error, never a silent skip.
"""

import argparse
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def def_component_line(text, name):
    pattern = re.compile(r"^(\s*-\s+" + re.escape(name) + r"\s+\S+\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit("make_bad_inputs: component %s not found in DEF" % name)
    return match


def bad_vt(def_text):
    head, sep, rest = def_text.partition("\nCOMPONENTS")
    body, sep2, tail = rest.partition("\nEND COMPONENTS")
    changed, count = re.subn(r"_ASAP7_75t_R(\s)", r"_ASAP7_75t_SL\1", body)
    if count == 0:
        sys.exit("make_bad_inputs: no RVT cell to turn into SLVT")
    return head + sep + changed + sep2 + tail


def bad_slice(def_text, sites_path):
    rows = []
    for line in read(sites_path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        rows.append((fields[0], int(fields[1]), fields[2]))
    first = rows[0]
    second = next((row for row in rows[1:] if row[0] == first[0]), None)
    if second is None:
        sys.exit("make_bad_inputs: no second register in slice %s" % first[0])

    # DEF names escape brackets; match either form
    def def_name(name):
        for candidate in (name, name.replace("[", "\\[").replace("]", "\\]")):
            if re.search(r"^\s*-\s+" + re.escape(candidate) + r"\s", def_text, re.M):
                return candidate
        sys.exit("make_bad_inputs: register %s not found in DEF" % name)

    one = def_component_line(def_text, def_name(first[2]))
    two = def_component_line(def_text, def_name(second[2]))
    line_one = one.group(1)
    line_two = two.group(1)
    new_one = line_one.replace("( %s %s )" % (one.group(2), one.group(3)), "( %s %s )" % (two.group(2), two.group(3)))
    new_two = line_two.replace("( %s %s )" % (two.group(2), two.group(3)), "( %s %s )" % (one.group(2), one.group(3)))
    if new_one == line_one or new_two == line_two:
        sys.exit("make_bad_inputs: slice registers share a location")
    return def_text.replace(line_one, new_one).replace(line_two, new_two)


def bad_orient(def_text):
    pattern = re.compile(r"^(\s*-\s+\S+\s+fakeram7_64x256\s+\+\s+FIXED\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)(\s*;)", re.M)
    match = pattern.search(def_text)
    if not match:
        sys.exit("make_bad_inputs: no fixed SRAM in DEF")
    turned = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}.get(match.group(2))
    if turned is None:
        sys.exit("make_bad_inputs: unexpected SRAM orientation %s" % match.group(2))
    return def_text[:match.start(2)] + turned + def_text[match.end(2):]


def bad_chain(netlist_text, order_path):
    order = []
    for line in read(order_path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance = line.split("\t")
        order.append((int(chain), int(position), instance))
    chain0 = [row for row in order if row[0] == 0]
    if len(chain0) < 12:
        sys.exit("make_bad_inputs: chain 0 too short to break")
    names = [chain0[10][2], chain0[11][2]]

    spans = []
    for name in names:
        start = netlist_text.find("\\" + name + " ")
        if start < 0:
            sys.exit("make_bad_inputs: instance %s not found in netlist" % name)
        end = netlist_text.find(");", start)
        block = netlist_text[start:end]
        match = re.search(r"\.SI\(([^)]*)\)", block)
        if not match:
            sys.exit("make_bad_inputs: instance %s has no SI pin" % name)
        spans.append((start + match.start(1), start + match.end(1), match.group(1)))

    # Swap the two scan input nets, later span first so offsets stay valid
    spans.sort()
    (first_start, first_end, first_net), (second_start, second_end, second_net) = spans
    text = netlist_text[:second_start] + first_net + netlist_text[second_end:]
    return text[:first_start] + second_net + text[first_end:]


def bad_reset(netlist_text):
    pattern = re.compile(r"(u_core_reset\.u_bypass\s*\([^;]*?\.B2\()\s*[^)]*?\s*(\))", re.S)
    changed, count = pattern.subn(r"\1rst_n\2", netlist_text, count=1)
    if count != 1:
        sys.exit("make_bad_inputs: the core reset bypass has no B2 pin in the netlist")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    def_text = read(args.def_file)
    write(os.path.join(args.out, "bad_vt.def"), bad_vt(def_text))
    write(os.path.join(args.out, "bad_slice.def"), bad_slice(def_text, args.sites))
    write(os.path.join(args.out, "bad_orient.def"), bad_orient(def_text))
    write(os.path.join(args.out, "bad_chain.v"), bad_chain(read(args.netlist), args.order))
    write(os.path.join(args.out, "bad_reset.v"), bad_reset(read(args.netlist)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
