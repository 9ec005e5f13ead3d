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
  bad_wire.def     one routed wire of the first net moved by one track
  bad_port.def     one fill capture register moved to the middle of the
                   die (port register distance)
  bad_spare_size.def  the first spare XOR2 resized (spare check, groups)
  bad_spare_tie.def   the first spare NAND2's input A moved from its tie
                      net onto clk (spare check, inputs)
  bad_spare_gap.def   every spare group of the middle column moved up into
                      the north band (spare check, coverage)
  bad_write.def    a target write register moved from its channel into the
                   reference buffer's channel (write register report)

With --lef and --liberty, for the read-back of the hand-off views:

  bad_pin_edge.lef     cmd_data[0] moved from the west to the east edge
  bad_pin_missing.lef  res_valid left out
  bad_view_port.v      the netlist with one more input port
  bad_arc.lib          the setup arcs of cmd_valid left out
  bad_budget.lib       the setup arcs of cmd_valid 300 ps longer (port budget)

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
    pattern = re.compile(r"^(\s*-\s+\S+\s+fakeram7_\w+\s+\+\s+FIXED\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)(\s*;)", re.M)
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


def bad_wire(def_text):
    start = def_text.find("\nNETS ")
    match = re.compile(r"\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)").search(def_text, start)
    if start < 0 or not match:
        sys.exit("make_bad_inputs: no routed wire in the NETS section")
    moved = "( %s %d ) ( %s %s )" % (match.group(1), int(match.group(2)) + 48, match.group(3),
                                     match.group(4) if match.group(4) == "*" else str(int(match.group(4)) + 48))
    return def_text[:match.start()] + moved + def_text[match.end():]


def bad_port(def_text):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    if not match:
        sys.exit("make_bad_inputs: no DIEAREA in DEF")
    middle = (int(match.group(2)) + int(match.group(4))) // 2
    pattern = re.compile(r"^(\s*-\s+u_fill_capture\.data\S*\s+\S+\s+\+\s+\S+\s+\(\s*-?\d+\s+)(-?\d+)(\s*\))", re.M)
    match = pattern.search(def_text)
    if not match:
        sys.exit("make_bad_inputs: no fill capture register in DEF")
    return def_text[:match.start(2)] + str(middle) + def_text[match.end(2):]


def spare_components(def_text, pattern):
    found = list(re.finditer(r"^(\s*-\s+(" + pattern + r")\s+(\S+)\s.*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*?;)",
                             def_text, re.M))
    if not found:
        sys.exit("make_bad_inputs: no component matches %s" % pattern)
    return found


def bad_spare_size(def_text):
    match = spare_components(def_text, r"spare_\S+_xor2_0")[0]
    master = match.group(3)
    if "x1_" not in master:
        sys.exit("make_bad_inputs: spare %s is %s, not a x1 cell" % (match.group(2), master))
    line = match.group(1).replace(" " + master + " ", " " + master.replace("x1_", "x2_") + " ", 1)
    return def_text[:match.start(1)] + line + def_text[match.end(1):]


def bad_spare_tie(def_text):
    name = spare_components(def_text, r"spare_\S+_nand2_0")[0].group(2)
    connection = re.compile(r"\(\s*" + re.escape(name) + r"\s+A\s*\)")
    match = connection.search(def_text)
    if not match:
        sys.exit("make_bad_inputs: %s/A is on no net" % name)
    text = def_text[:match.start()] + def_text[match.end():]
    clock = re.search(r"^\s*-\s+clk\s+\(\s*PIN\s+clk\s*\)", text, re.M)
    if not clock:
        sys.exit("make_bad_inputs: no clk net in DEF")
    return text[:clock.end()] + " ( %s A )" % name + text[clock.end():]


def bad_spare_gap(def_text, rise_um=100.0):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not units:
        sys.exit("make_bad_inputs: no UNITS in DEF")
    rise = int(rise_um * int(units.group(1)))
    pieces = []
    last = 0
    for match in spare_components(def_text, r"spare_middle_\S+"):
        pieces.append(def_text[last:match.start(5)])
        pieces.append(str(int(match.group(5)) + rise))
        last = match.end(5)
    pieces.append(def_text[last:])
    return "".join(pieces)


def bad_write(def_text, inset_um=1.0):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not units:
        sys.exit("make_bad_inputs: no UNITS in DEF")
    inset = int(inset_um * int(units.group(1)))

    # Both columns' origins and the lower SRAMs' span of a footprint
    def channel_side(footprint):
        origins = re.findall(r"^\s*-\s+u_" + footprint + r"_buffer\.u_half[01]_(?:even|odd)\.u_ram\s+\S+\s+\+\s+"
                             r"FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text, re.M)
        if len(origins) != 4:
            sys.exit("make_bad_inputs: not four fixed %s SRAMs in DEF" % footprint)
        xs = [int(x) for x, _ in origins]
        return min(xs), max(xs), min(int(y) for _, y in origins), max(int(y) for _, y in origins)

    # A target write register between the target columns, in its channel
    # whatever the channel's width, is moved to the same depth in the
    # reference buffer's channel, so that it counts as outside its own
    # channel and inside the other one.
    target_west, target_x, target_low, target_high = channel_side("tgt")
    _, reference_x, _, reference_high = channel_side("ref")
    pattern = re.compile(r"^(\s*-\s+u_tgt_buffer\.g_write\\\[\d\\\]\.write_word\\\[\d+\\\]\S*\s+\S+"
                         r"[^;\n]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))", re.M)
    for match in pattern.finditer(def_text):
        x, y = int(match.group(2)), int(match.group(4))
        if target_west < x <= target_x - inset and target_low <= y <= target_high:
            moved = "%d%s%d" % (reference_x - (target_x - x), match.group(3), reference_high)
            return def_text[:match.start(2)] + moved + def_text[match.end(4):]
    sys.exit("make_bad_inputs: no target write register in the target channel")


def lef_pin(lef_text, name):
    pattern = re.compile(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", re.M | re.S)
    match = pattern.search(lef_text)
    if not match:
        sys.exit("make_bad_inputs: pin %s not found in LEF" % name)
    return match


def bad_pin_edge(lef_text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.M)
    if not size:
        sys.exit("make_bad_inputs: LEF has no SIZE")
    width = float(size.group(1))
    match = lef_pin(lef_text, "cmd_data[0]")
    block = match.group(0)
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block)
    if not rect or float(rect.group(1)) != 0.0:
        sys.exit("make_bad_inputs: cmd_data[0] is not on the west edge")
    depth = float(rect.group(3)) - float(rect.group(1))
    moved = "RECT  %.3f %s %.3f %s ;" % (width - depth, rect.group(2), width, rect.group(4))
    return lef_text[:match.start()] + block.replace(rect.group(0), moved) + lef_text[match.end():]


def bad_pin_missing(lef_text):
    match = lef_pin(lef_text, "res_valid")
    return lef_text[:match.start()] + lef_text[match.end():]


def bad_view_port(netlist_text):
    header = re.search(r"^module\s+\S+\s*\(", netlist_text, re.M)
    declaration = re.search(r"^(\s*)input\s+clk;", netlist_text, re.M)
    if not header or not declaration:
        sys.exit("make_bad_inputs: netlist has no module header or clk input")
    text = netlist_text[:declaration.start()] + declaration.group(1) + "input spare_in;\n" + netlist_text[declaration.start():]
    return text[:header.end()] + "spare_in,\n    " + text[header.end():]


def bad_arc(liberty_text):
    start = liberty_text.find('pin("cmd_valid")')
    end = liberty_text.find("\n    pin(", start + 1)
    if start < 0 or end < 0:
        sys.exit("make_bad_inputs: no pin cmd_valid in Liberty")
    group = liberty_text[start:end]

    # Cut each setup group from its opening to its matching brace
    removed = 0
    while True:
        at = group.find("timing_type : setup_rising;")
        if at < 0:
            break
        open_at = group.rfind("timing() {", 0, at)
        depth = 0
        for index in range(open_at + len("timing() "), len(group)):
            if group[index] == "{":
                depth += 1
            elif group[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        group = group[:open_at] + group[index + 1:]
        removed += 1
    if removed == 0:
        sys.exit("make_bad_inputs: cmd_valid has no setup arc")
    return liberty_text[:start] + group + liberty_text[end:]


def bad_budget(liberty_text, extra_ps=300.0):
    start = liberty_text.find('pin("cmd_valid")')
    end = liberty_text.find("\n    pin(", start + 1)
    if start < 0 or end < 0:
        sys.exit("make_bad_inputs: no pin cmd_valid in Liberty")
    group = liberty_text[start:end]

    # Every value of each setup group's tables, raised
    pieces = []
    at = 0
    raised = 0
    while True:
        found = group.find("timing_type : setup_rising;", at)
        if found < 0:
            break
        open_at = group.rfind("timing() {", 0, found)
        depth = 0
        for index in range(open_at + len("timing() "), len(group)):
            if group[index] == "{":
                depth += 1
            elif group[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        arc = group[open_at:index + 1]
        arc = re.sub(r"values\((.*?)\);", lambda table: "values(" + re.sub(
            r"-?\d+\.?\d*", lambda number: "%.2f" % (float(number.group(0)) + extra_ps), table.group(1)) + ");",
            arc, flags=re.S)
        pieces.append(group[at:open_at] + arc)
        at = index + 1
        raised += 1
    if raised == 0:
        sys.exit("make_bad_inputs: cmd_valid has no setup arc")
    group = "".join(pieces) + group[at:]
    return liberty_text[:start] + group + liberty_text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--liberty")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    def_text = read(args.def_file)
    write(os.path.join(args.out, "bad_vt.def"), bad_vt(def_text))
    write(os.path.join(args.out, "bad_slice.def"), bad_slice(def_text, args.sites))
    write(os.path.join(args.out, "bad_orient.def"), bad_orient(def_text))
    write(os.path.join(args.out, "bad_chain.v"), bad_chain(read(args.netlist), args.order))
    write(os.path.join(args.out, "bad_reset.v"), bad_reset(read(args.netlist)))
    write(os.path.join(args.out, "bad_port.def"), bad_port(def_text))
    write(os.path.join(args.out, "bad_wire.def"), bad_wire(def_text))
    write(os.path.join(args.out, "bad_spare_size.def"), bad_spare_size(def_text))
    write(os.path.join(args.out, "bad_spare_tie.def"), bad_spare_tie(def_text))
    write(os.path.join(args.out, "bad_spare_gap.def"), bad_spare_gap(def_text))
    write(os.path.join(args.out, "bad_write.def"), bad_write(def_text))
    if args.lef:
        write(os.path.join(args.out, "bad_pin_edge.lef"), bad_pin_edge(read(args.lef)))
        write(os.path.join(args.out, "bad_pin_missing.lef"), bad_pin_missing(read(args.lef)))
        write(os.path.join(args.out, "bad_view_port.v"), bad_view_port(read(args.netlist)))
    if args.liberty:
        write(os.path.join(args.out, "bad_arc.lib"), bad_arc(read(args.liberty)))
        write(os.path.join(args.out, "bad_budget.lib"), bad_budget(read(args.liberty)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
