#!/usr/bin/env python3
# Load of each changed net against its driver's limit

import argparse
import csv
import re
import sys


def liberty_pins(path):
    """Map (cell, pin) to its capacitance and, for outputs, max_capacitance."""
    pins = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for line in open(path):
        line = line.split("/*")[0]
        opened = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", line)
        if opened and opened[1] == "cell":
            cell, cell_depth = opened[2], depth + 1
        elif opened and opened[1] == "pin" and cell:
            # A scan cell's test_cell group repeats its pins without limits
            pin, pin_depth = opened[2], depth + 1
            pins.setdefault((cell, pin), {})
        elif pin:
            value = re.match(r"\s*(capacitance|max_capacitance|direction)\s*:\s*\"?([\w.]+)\"?\s*;", line)
            if value:
                pins[(cell, pin)].setdefault(value[1], value[2])
        depth += line.count("{") - line.count("}")
        if pin and depth < pin_depth:
            pin = None
        if cell and depth < cell_depth:
            cell = None
    return pins


def spef_nets(path):
    """Map each net to its total wire capacitance in pF and its pins with their cells."""
    text = open(path).read()
    unit = re.search(r"^\*C_UNIT\s+([0-9.]+)\s+PF", text, re.M)
    if not unit:
        sys.exit(f"metal_wires: no C_UNIT in PF in {path}")
    scale = float(unit[1])
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text.split("*PORTS")[0].split("*NAME_MAP")[1], re.M))
    nets = {}
    for block in re.finditer(r"^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)\n\*CONN\n(.*?)^\*CAP", text, re.M | re.S):
        net = names.get(block[1], block[1])
        pins = []
        for kind, name, direction, cell in re.findall(r"^\*(I|P)\s+(\S+)\s+(I|O|B)(?:\s+\*D\s+(\S+))?", block[3], re.M):
            pins.append((name, direction, cell))
        nets[net] = (float(block[2]) * scale, pins)
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--wires", required=True, help="wires.csv of the metal-only stage")
parser.add_argument("--spef", required=True, help="slow-corner parasitics of the changed layout")
parser.add_argument("--lib", required=True, action="append", help="slow Liberty files")
parser.add_argument("--out", required=True)
args = parser.parse_args()

pins = {}
for path in args.lib:
    pins.update(liberty_pins(path))
nets = spef_nets(args.spef)
rows = list(csv.DictReader(open(args.wires)))
if not rows:
    sys.exit(f"metal_wires: no nets in {args.wires}")

# Sum each net's wire and pin load, and compare it with the driver's limit
failed = 0
table = []
for row in rows:
    net = row["net"]
    if not row["driver"]:
        sys.exit(f"metal_wires: {net} has no driver")
    if float(row["length_um"]) == 0:
        print(f"metal_wires: {net} has no wire, driver {row['driver']} alone")
        continue
    if net not in nets:
        sys.exit(f"metal_wires: {net} is not in {args.spef}")
    wire, net_pins = nets[net]
    load = 0.0
    limit = None
    for name, direction, cell in net_pins:
        pin = name.split(":")[-1]
        if (cell, pin) not in pins:
            sys.exit(f"metal_wires: no Liberty pin {cell}/{pin} on {net}")
        if direction == "I":
            load += float(pins[(cell, pin)].get("capacitance", 0))
        elif direction == "O":
            driver = (cell, pin)
            limit = float(pins[driver].get("max_capacitance", "nan"))
    if limit is None:
        sys.exit(f"metal_wires: no driver of {net} in {args.spef}")
    total = wire + load

    # Tie cells have no capacitance limit in Liberty, only the fanout limit
    if limit != limit:
        if not driver[0].startswith("sg13g2_tie"):
            sys.exit(f"metal_wires: {driver[0]}/{driver[1]} has no max_capacitance")
        verdict = "TIE"
    else:
        verdict = "PASS" if total <= limit else "FAIL"
    failed += verdict == "FAIL"
    table.append((net, row["driver"], float(row["length_um"]), wire, load, total, limit, verdict))
    bound = "no limit" if verdict == "TIE" else f"{limit * 1000:.0f} fF"
    print(f"{verdict} {net}: {float(row['length_um']):.1f} um, {total * 1000:.1f} fF against {bound} ({row['driver']})")

with open(args.out, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["net", "driver", "length_um", "wire_pf", "pins_pf", "total_pf", "limit_pf", "verdict"])
    for net, driver, length, wire, load, total, limit, verdict in table:
        writer.writerow([net, driver, f"{length:.2f}", f"{wire:.5f}", f"{load:.5f}", f"{total:.5f}", "" if verdict == "TIE" else f"{limit:.4f}", verdict])
print(f"metal_wires: {len(table)} wired nets, {failed} over their driver's limit, table in {args.out}")
sys.exit(1 if failed else 0)
