#!/usr/bin/env python3
# Hand-off view faults

import argparse
import os
import re
import sys


def fail(message):
    sys.exit("plant_handoff_faults: " + message)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def block(text, start):
    # The end of the brace group that opens at or after start
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    lef = read(os.path.join(args.views, "xpic.lef"))
    lib = read(os.path.join(args.views, "xpic_slow.lib"))
    netlist = read(os.path.join(args.views, "xpic.v"))
    spef = read(os.path.join(args.views, "xpic_slow.spef"))

    # Move s_axis_tdata[0] from the west edge to the east edge
    width = float(re.search(r"SIZE (\S+) BY", lef).group(1))
    pin = re.search(r"(PIN s_axis_tdata\[0\]\n.*?RECT  )0 (\S+) (\S+) (\S+) ;", lef, re.S)
    if not pin:
        fail("s_axis_tdata[0] is not a west pin at x = 0")
    moved = "%s%g %s %g %s ;" % (pin.group(1), width - float(pin.group(3)), pin.group(2), width, pin.group(4))
    write(os.path.join(args.out, "moved_pin.lef"), lef[:pin.start()] + moved + lef[pin.end():])
    print("plant_handoff_faults: moved_pin.lef has s_axis_tdata[0] on the east edge")

    # Block TopMetal2 over the whole die, as the abstract first did
    covered, count = re.subn(r"(\n  OBS\n)", r"\1    LAYER TopMetal2 ;\n     RECT  0 0 %g %s ;\n" % (
        width, re.search(r"SIZE \S+ BY (\S+)", lef).group(1)), lef)
    if count != 1:
        fail("no OBS group in the abstract")
    write(os.path.join(args.out, "covered_supply.lef"), covered)
    print("plant_handoff_faults: covered_supply.lef blocks TopMetal2 over the supply pins")

    # Remove the setup arc of s_axis_tdata[0]
    start = lib.index('pin("s_axis_tdata[0]")')
    end = block(lib, start)
    cut = None
    for found in re.finditer(r"timing\(\) \{", lib[start:end]):
        group_end = block(lib, start + found.start())
        if "timing_type : setup_rising;" in lib[start + found.start():group_end]:
            cut = (start + found.start(), group_end)
    if cut is None:
        fail("s_axis_tdata[0] has no setup arc")
    write(os.path.join(args.out, "no_setup_arc.lib"), lib[:cut[0]] + lib[cut[1]:])
    print("plant_handoff_faults: no_setup_arc.lib has no setup arc on s_axis_tdata[0]")

    # Make the late clock-to-output of m_axis_tvalid 50 ps longer
    start = lib.index('pin("m_axis_tvalid")')
    end = block(lib, start)
    late = None
    for found in re.finditer(r"timing\(\) \{", lib[start:end]):
        group_end = block(lib, start + found.start())
        group = lib[start + found.start():group_end]
        if "rising_edge" in group and "sdf_cond" not in group:
            late = (start + found.start(), group_end)
    if late is None:
        fail("m_axis_tvalid has no late clock-to-output")

    group = lib[late[0]:late[1]]
    for found in reversed(list(re.finditer(r"cell_(?:rise|fall)\(\S+\) \{", group))):
        table_end = block(group, found.start())
        table = re.sub(r"-?\d+\.\d+", lambda number: "%.5f" % (float(number.group(0)) + 0.05), group[found.start():table_end])
        group = group[:found.start()] + table + group[table_end:]
    write(os.path.join(args.out, "slow_output.lib"), lib[:late[0]] + group + lib[late[1]:])
    print("plant_handoff_faults: slow_output.lib has m_axis_tvalid's late clock-to-output 50 ps longer")

    # Drop the wires of the first loaded net
    found = re.search(r"\*D_NET (\S+) [^\n]*\n\*CONN\n(?:\*[IP] [^\n]*\n){2,}.*?\*END\n", spef, re.S)
    if not found:
        fail("no net with a load in the SPEF")
    write(os.path.join(args.out, "missing_net.spef"), spef[:found.start()] + spef[found.end():])
    mapped = re.search(r"^%s (\S+)$" % re.escape(found.group(1)), spef, re.M)
    print("plant_handoff_faults: missing_net.spef has no wires for net %s" % (mapped.group(1) if mapped else found.group(1)))

    # Swap the two inputs of one NOR gate with an inverted input
    gate = re.search(r" sg13g2_nor2b_\d+ (\S+) \([^;]*;", netlist)
    if not gate:
        fail("no sg13g2_nor2b in the netlist")
    statement = gate.group(0)
    first = re.search(r"\.A\(([^)]+)\)", statement)
    second = re.search(r"\.B_N\(([^)]+)\)", statement)
    if not first or not second:
        fail("%s has no A or B_N" % gate.group(1))
    statement = statement.replace(first.group(0), ".A(@B@)").replace(second.group(0), ".B_N(@A@)")
    statement = statement.replace("@B@", second.group(1)).replace("@A@", first.group(1))
    write(os.path.join(args.out, "swapped.v"), netlist[:gate.start()] + statement + netlist[gate.end():])
    print("plant_handoff_faults: swapped.v has A and B_N exchanged at %s (%s, %s)" % (
        gate.group(1), first.group(1).strip(), second.group(1).strip()))


if __name__ == "__main__":
    main()
