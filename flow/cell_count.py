#!/usr/bin/env python3
# Cell count by unit

import argparse
import re
import sys
from collections import Counter, OrderedDict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def read_modules(path):
    modules = OrderedDict()
    current = None
    with open(path) as handle:
        for line in handle:
            start = re.match(r"^\s*module\s+([\w$\\.]+)", line)
            if start:
                current = start.group(1)
                modules[current] = []
                continue
            if current is None:
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1), found.group(2).lstrip("\\")))
    return modules


def leaf_cells(modules, name, memo):
    if name in memo:
        return memo[name]
    counts = Counter()
    for master, _ in modules[name]:
        if master in modules:
            counts.update(leaf_cells(modules, master, memo))
        else:
            counts[master] += 1
    memo[name] = counts
    return counts


def unit_name(master):
    return re.sub(r"(__[0-9a-f]+|\$\w+)$", "", master)


def figures(counts):
    macros = sum(n for cell, n in counts.items() if not cell.startswith("sg13g2_"))
    cells = sum(counts.values()) - macros
    buffers = sum(n for cell, n in counts.items() if re.match(r"^sg13g2_buf_\d+$", cell))
    registers = sum(n for cell, n in counts.items() if re.match(r"^sg13g2_s?dfr", cell))
    return cells, buffers, registers, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True, help="netlist with the units kept")
    parser.add_argument("--flat", required=True, help="flat netlist")
    parser.add_argument("--top", default="xpic")
    parser.add_argument("--lanes", default="2")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units = read_modules(args.units)
    flat = read_modules(args.flat)
    if args.top not in units or args.top not in flat:
        sys.exit("cell_count: top %s not found" % args.top)

    # Sum each unit over its instances
    memo = {}
    rows = OrderedDict()
    top_cells = Counter()
    for master, instance in units[args.top]:
        if master in units:
            row = rows.setdefault(unit_name(master), [0, Counter()])
            row[0] += 1
            row[1].update(leaf_cells(units, master, memo))
        else:
            top_cells[master] += 1
    rows["top level"] = [1, top_cells]

    lines = ["Cell count of xpic, CHIP_LANES = %s" % args.lanes, ""]
    lines.append("%-22s %9s %9s %9s %14s %9s" % ("unit", "instances", "cells", "buffers", "cells w/o buf", "registers"))
    total = Counter()
    for name, (instances, counts) in sorted(rows.items(), key=lambda item: -figures(item[1][1])[0]):
        cells, buffers, registers, _ = figures(counts)
        total.update(counts)
        lines.append("%-22s %9d %9d %9d %14d %9d" % (name, instances, cells, buffers, cells - buffers, registers))
    cells, buffers, registers, macros = figures(total)
    lines.append("%-22s %9s %9d %9d %14d %9d" % ("sum of units", "", cells, buffers, cells - buffers, registers))
    cells, buffers, registers, macros = figures(leaf_cells(flat, args.top, {}))
    lines.append("%-22s %9s %9d %9d %14d %9d" % ("flat netlist", "", cells, buffers, cells - buffers, registers))
    lines.append("")
    lines.append("Macros: %d. Buffers are sg13g2_buf_* cells. The units are counted in a run that keeps" % macros)
    lines.append("each module, so their sum differs a little from the flat netlist, which is laid out.")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
