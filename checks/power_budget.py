#!/usr/bin/env python3
# Power budget by kind, unit and register group

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ("clock tree", "clock gates", "flip-flops", "SRAMs", "multipliers and adders", "other logic")
TOOL_GROUPS = {
    "clock": ("clock tree", "clock gates"),
    "sequential": ("flip-flops",),
    "combinational": ("multipliers and adders", "other logic"),
    "macro": ("SRAMs",),
}
TOLERANCE = 0.001

# Registers of the arithmetic stages, as unit and name pattern
# A combinational cell is a multiplier or adder when every flip-flop that its
# cone reaches at a D pin is one of these. Release 2.3 holds products and sums
# as carry-save pairs and the phasor as radix-4 digits.
ARITHMETIC = (
    (r"u_averager", r"(derotated|accumulator)_(real|imag)|derotated_(real|imag)_(sum|carry|top|round)|phase|cosine|sine"
                    r"|(cosine|sine)_digits"),
    (r"u_estimator", r"product|product_(sum|carry|top)|acc|quotient|divisor|subtract"),
    (r"g_lane\[\d+\]", r"[py][01]_(re|im)|partial_y[01]_(re|im)_(sum|carry|low_carry)|out_clipped"),
    (r"u_despreader", r"sym_x|sym_sum"),
    (r"u_correlator", r"g_acc\.acc_(real|imag)"),
)

# Register groups to gate, as netlist groups and load-share rows
# The despreader's copy loads in every cycle, so its changes stand for the
# enable of a gated copy.
PLANNED = (
    ("phase table", r"u_averager/phase_table", ("u_averager.phase_table",), "loads"),
    ("coefficients w0 and w1", r"u_estimator/w[01]", ("u_estimator.w0_w1",), "loads"),
    ("pending coefficients", r"u_estimator/pending_w", ("u_estimator.pending_w",), "loads"),
    ("configuration copy cfg_*", r"u_apb_regs/cfg_(enable|hold|code|min_slots|floor)", ("u_apb_regs.cfg",), "loads"),
    ("despreader copy_*", r"u_despreader/copy_(enable|hold|code|min_slots|floor)", ("u_despreader.copy",), "changes"),
    ("APB registers reg_*", r"u_apb_regs/reg_(enable|hold|code|min_slots|floor)", ("u_apb_regs.reg",), "loads"),
    ("APB config_hold", r"u_apb_regs/config_hold", ("u_apb_regs.config_hold",), "loads"),
    ("despreader frame_*", r"u_despreader/frame_(min_slots|floor|code|sf|variant)", ("u_despreader.frame",), "loads"),
    ("averager frame_theta and frame_delta", r"u_averager/frame_(theta|delta)", ("u_averager.frame_theta_delta",), "loads"),
    ("averager frame_slot", r"u_averager/frame_slot", ("u_averager.frame_slot",), "loads"),
    ("status counters", r"u_estimator/(solves|skips)|u_averager/abandoned",
     ("u_estimator.solves", "u_estimator.skips", "u_averager.abandoned"), "loads"),
    ("core access pa_*", r"u_apb_regs/pa_(write|addr|wdata)", ("u_apb_regs.pa",), "loads"),
    ("core read data core_rdata", r"u_apb_regs/core_rdata", ("u_apb_regs.core_rdata",), "loads"),
    ("APB access hold_*", r"u_apb_regs/hold_(write|pilot|word|wdata)", ("u_apb_regs.hold",), "loads"),
    ("averager seg_din", r"u_averager/seg_din", ("u_averager.seg_din",), "loads"),
)

FLOP = re.compile(r"sg13g2_sdfrbp")
GATE = re.compile(r"sg13g2_slgcp_")
SRAM = re.compile(r"RM_IHPSG13_")
SPARE = re.compile(r"spare_\d+_")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Read pin directions and clock pins from Liberty
def read_liberty(paths):
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*("[^"]*"|[^;{}]*);|(\})', re.S)
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        stack = []
        cell = None
        for match in token.finditer(text):
            group, args, opener, attribute, value, closer = match.groups()
            if closer:
                if not stack:
                    fail(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None
                continue
            if group and opener == "{":
                names = [name.strip().strip('"').split("[")[0] for name in args.split(",")]
                stack.append((group, names))
                if group == "cell":
                    cell = {"pins": {}, "clock": set(), "sequential": False}
                    cells[names[0]] = cell
                elif group in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
                continue
            pins = [names for group, names in stack if group in ("pin", "bus")]
            if attribute and cell is not None and pins:
                value = value.strip().strip('"').strip()
                for name in pins[-1]:
                    if attribute == "direction":
                        cell["pins"].setdefault(name, value)
                    elif attribute == "clock" and value == "true":
                        cell["clock"].add(name)
        if stack:
            fail(f"{path}: unbalanced braces")
    return cells


# Read a flat structural netlist
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    word = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[.(){},]")
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith(("module", "wire")):
            continue
        head = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if head:
            direction, high, low, names = head.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read: {statement[:60]}")
        tokens = [item.strip() for item in word.findall(statement)]
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            fail(f"{path}: statement not read: {statement[:80]}")
        cell, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"{path}: connection of {name} not read")
            pin = tokens[position + 1]
            position += 3
            nets = []
            while tokens[position] != ")":
                if tokens[position] not in "{},":
                    nets.append(tokens[position])
                position += 1
            position += 1
            nets = [None if "'" in net else re.sub(r"\s+", "", net.lstrip("\\")) for net in nets]
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        instances[name] = (cell, pins)
    return ports, instances


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: line not read: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def unit_of(name):
    if SPARE.match(name):
        return "spares"
    if "/" not in name:
        return None
    prefix = name.split("/")[0]
    if prefix.startswith("g_lane["):
        return prefix.split(".")[0]
    if prefix.startswith("g_segment["):
        return "segment stores"
    if re.fullmatch(r"u_pilot\d*", prefix):
        return "pilot stores"
    if prefix in ("u_core_reset", "u_apb_reset"):
        return "reset synchronizers"
    return prefix


def group_of(name):
    if SPARE.match(name):
        return "spare_flop"
    name = re.sub(r"\$_\w+_$", "", name)
    prefix, _, rest = name.partition("/")
    return prefix + "/" + re.sub(r"\[\d+\]", "", rest)


def is_arithmetic(name):
    prefix, _, rest = group_of(name).partition("/")
    return any(re.fullmatch(unit, prefix.split(".")[0]) and re.fullmatch(pattern, rest) for unit, pattern in ARITHMETIC)


def drive(cell):
    size = cell.rsplit("_", 1)[-1]
    return int(size) if size.isdigit() else 0


def milliwatts(value):
    return f"{value * 1e3:.4f}"


def write_table(path, command, header, rows):
    with open(path, "w", newline="") as handle:
        handle.write(f"# written by {command}\n")
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def read_shares(path):
    shares = {}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            try:
                shares[row["group"]] = {key: float(value) for key, value in row.items() if key not in ("group", "clock")}
            except (TypeError, ValueError):
                fail(f"{path}: row not read: {row}")
    if not shares:
        fail(f"{path}: no load shares")
    return shares


# Estimate each gated group's saving, then the tree above the new gates
# A group saves its flip-flops' power and its share of their leaf clock
# drivers in the cycles it does not load, less one gate per 8 to 16 flops.
def planned(shares, groups, power, driver_share, clock_of, clock_sinks, tree_root, upper, gate_root, gate):
    rows = []
    moved = defaultdict(lambda: [0, 0, 0])
    low_total = high_total = 0.0
    print("power-budget: planned recoveries (mW, share of cycles over the whole run)")
    for label, pattern, probes, basis in PLANNED:
        members = [name for group, names in groups.items() if re.fullmatch(pattern, group) for name in names]
        if not members:
            fail(f"no flip-flops of {label}")
        if any(probe not in shares for probe in probes):
            fail(f"no load share for {label}")
        clocks = {clock_of.get(name) for name in members}
        if len(clocks) != 1 or None in clocks or " " in next(iter(clocks)):
            fail(f"{label} is not on one free-running clock")
        clock = clocks.pop()
        bits = sum(shares[probe]["bits"] for probe in probes)
        share = sum(shares[probe]["bits"] * shares[probe][basis] / (shares[probe]["parts"] * shares[probe]["cycles"])
                    for probe in probes) / bits
        window = sum(shares[probe]["bits"] * shares[probe][f"window_{basis}"] / (shares[probe]["parts"] * shares[probe]["window_cycles"])
                     for probe in probes) / bits
        parts = int(sum(shares[probe]["parts"] for probe in probes))
        flops_power = sum(power[name][4] for name in members)
        leaf = sum(driver_share[name][1] for name in members)
        few = max(parts, math.ceil(len(members) / 16))
        many = max(parts, math.ceil(len(members) / 8))
        kept = (flops_power + leaf) * (1 - share)
        low, high = kept - many * gate, kept - few * gate
        low_total += low
        high_total += high
        moved[clock][0] += len(members)
        moved[clock][1] += few
        moved[clock][2] += many
        gates = f"{few}" if few == many else f"{few}-{many}"
        rows.append([label, clock, len(members), milliwatts(flops_power), milliwatts(leaf), basis, f"{share * 100:.4f}",
                     f"{window * 100:.4f}", gates, milliwatts(low), milliwatts(high)])
        print(f"  {label:36s} {len(members):4d} flops {flops_power * 1e3:6.3f} + {leaf * 1e3:5.3f} clock, "
              f"{basis} {share:8.4%} (stream {window:8.4%}), {gates:>6s} gates, saves {low * 1e3:.3f} to {high * 1e3:.3f}")

    # Scale the free-running upper tree by the clock pins that move behind the gates
    for clock, (flops, few, many) in sorted(moved.items()):
        sinks = sum(len(names) for net, names in clock_sinks.items() if clock_of.get(names[0]) == clock)
        sinks += sum(1 for name in gate_root if gate_root[name] == clock)
        above = sum(power[name][4] for name in upper if tree_root[name] == clock)
        low, high = above * (flops - many) / sinks, above * (flops - few) / sinks
        low_total += low
        high_total += high
        rows.append([f"clock tree above the gates ({clock})", clock, "", milliwatts(above), "", "clock pins", "", "", "",
                     milliwatts(low), milliwatts(high)])
        print(f"  {'clock tree above the gates (' + clock + ')':36s} {above * 1e3:6.3f} upper tree, "
              f"{flops} of {sinks} clock pins behind {few} to {many} gates, saves {low * 1e3:.3f} to {high * 1e3:.3f}")
    rows.append(["total", "", "", "", "", "", "", "", "", milliwatts(low_total), milliwatts(high_total)])
    print(f"  {'total':36s} saves {low_total * 1e3:.3f} to {high_total * 1e3:.3f} mW")
    return rows


def budget(arguments):
    run = Path(arguments.run)
    report = json.loads((run / "report.json").read_text())["figures"]
    clocks = sorted(key[len("period_"):-len("_ns")] for key in report if re.fullmatch(r"period_\w+_ns", key) and key != "period_ns")
    if not clocks:
        fail("report.json names no clock")
    power = read_power(run / "power" / "instances.tsv")
    cells = read_liberty(arguments.liberty)
    ports, instances = read_netlist(run / "layout" / "final.v")
    print(f"power-budget: {len(power)} instances in instances.tsv, {len(instances)} in the netlist, clocks {' '.join(clocks)}")

    # Match the power table to the netlist
    missing = sorted(set(instances) - set(power))
    if missing:
        fail(f"{len(missing)} netlist instances have no power, {missing[0]} first")
    physical = [name for name in power if name not in instances]
    if any(power[name][4] != 0.0 for name in physical):
        fail(f"instances outside the netlist draw power: {[name for name in physical if power[name][4]][:3]}")
    for name, (cell, _) in instances.items():
        if cell not in cells:
            fail(f"no Liberty for {cell} ({name})")
        if power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {power[name][0]} in instances.tsv")
        if cells[cell]["sequential"] and not (FLOP.match(cell) or GATE.match(cell)):
            fail(f"sequential cell {cell} ({name}) is of no known kind")
    print(f"power-budget: {len(physical)} physical-only cells outside the netlist, all at 0 W")

    # Connect pins to nets
    driver = {}
    loads = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            direction = cells[cell]["pins"].get(pin.split("[")[0])
            if direction == "output":
                if net in driver:
                    fail(f"net {net} has two drivers, {driver[net][0]} and {name}")
                driver[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                fail(f"pin {pin} of {cell} has no direction")

    def outputs(name):
        cell, pins = instances[name]
        return [net for pin, net in pins.items() if net is not None and cells[cell]["pins"].get(pin.split("[")[0]) == "output"]

    def inputs(name):
        cell, pins = instances[name]
        return [pin for pin, net in pins.items() if net is not None and cells[cell]["pins"].get(pin.split("[")[0]) == "input"]

    # Trace the clock trees from the clock ports
    tree = set()
    gates = set()
    clock_sinks = defaultdict(list)
    clock_as_data = []
    nets = [clock for clock in clocks if clock in driver]
    if len(nets) != len(clocks):
        fail(f"clock ports missing from the netlist: {sorted(set(clocks) - set(nets))}")
    seen = set(nets)
    root = {net: net for net in nets}
    gate_root = {}
    while nets:
        net = nets.pop()
        for load, pin in loads[net]:
            if load == "port":
                clock_as_data.append((net, "port"))
                continue
            cell = instances[load][0]
            following = []
            if GATE.match(cell) and pin in cells[cell]["clock"]:
                gates.add(load)
                gate_root[load] = root[net]
                following = outputs(load)
            elif pin in cells[cell]["clock"]:
                clock_sinks[net].append(load)
            elif not cells[cell]["sequential"] and re.match(r"sg13g2_(buf|inv)_", cell) and len(inputs(load)) == 1:
                tree.add(load)
                following = outputs(load)
            else:
                clock_as_data.append((net, load))
            for output in following:
                if output not in seen:
                    seen.add(output)
                    root[output] = root[net] if load in tree else f"{root[net]} gated"
                    nets.append(output)
    for name in tree:
        for net in outputs(name):
            for load, pin in loads[net]:
                if load == "port" or not (load in tree or pin in cells[instances[load][0]]["clock"]):
                    fail(f"clock buffer {name} drives {load} {pin}, which is no clock pin")
    named = {name for name in instances if re.match(r"clkbuf_|.*_clock$|(clk|apb_pclk)_root$", name)}
    if named - tree:
        fail(f"cells named as clock buffers are off the traced trees: {sorted(named - tree)[:5]}")
    unnamed = sorted(tree - named)
    print(f"power-budget: clock trees {len(tree)} buffers ({len(unnamed)} without a clock name), {len(gates)} gates, "
          f"{sum(len(sinks) for sinks in clock_sinks.values())} clock pins, {len(clock_as_data)} data loads on clock nets")
    if clock_as_data:
        fail(f"clock nets reach data pins: {clock_as_data[:3]}")

    # Sort the instances into kinds
    kind = {}
    for name, (cell, _) in instances.items():
        if name in tree:
            kind[name] = "clock tree"
        elif GATE.match(cell):
            kind[name] = "clock gates"
        elif FLOP.match(cell):
            kind[name] = "flip-flops"
        elif SRAM.match(cell):
            kind[name] = "SRAMs"
        else:
            kind[name] = None
    if gates != {name for name in instances if kind[name] == "clock gates"}:
        fail("some clock gates are off the traced trees")

    # Follow each combinational cell's cone forward to registers, gates, macros and ports
    # A cone is a bit set over the endpoints, worked out from the outputs back.
    endpoints = [name for name in instances if kind[name] in ("flip-flops", "SRAMs", "clock gates")]
    bit = {name: 1 << index for index, name in enumerate(endpoints)}
    port_bit = 1 << len(endpoints)
    arithmetic_mask = sum(bit[name] for name in endpoints if kind[name] == "flip-flops" and is_arithmetic(name))
    reach = {}
    reach_data = {}
    logic = [name for name in instances if kind[name] is None]

    def fanout(name):
        for net in outputs(name):
            for load, pin in loads[net]:
                yield load, pin

    visiting = set()
    for start in logic:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            following = [(load, pin) for load, pin in fanout(name)]
            if not expanded:
                if name in visiting:
                    fail(f"combinational loop through {name}")
                visiting.add(name)
                stack.append((name, True))
                for load, _ in following:
                    if load != "port" and kind[load] is None and load not in reach:
                        stack.append((load, False))
                continue
            total = data = 0
            for load, pin in following:
                if load == "port":
                    total |= port_bit
                elif kind[load] is None:
                    total |= reach[load]
                    data |= reach_data[load]
                elif load in bit:
                    total |= bit[load]
                    if kind[load] == "SRAMs" or pin == "D":
                        data |= bit[load]
                else:
                    fail(f"{name} drives the clock tree at {load}")
            reach[name] = total
            reach_data[name] = data
    arithmetic_cells = [name for name in logic if reach_data[name] and not reach_data[name] & ~arithmetic_mask]
    for name in logic:
        kind[name] = "other logic"
    for name in arithmetic_cells:
        kind[name] = "multipliers and adders"
    print(f"power-budget: {len(logic)} combinational cells, {len(arithmetic_cells)} of them in multipliers and adders")

    # Give every instance its unit
    unit = {}
    for name in instances:
        if kind[name] == "clock tree":
            unit[name] = "clock tree"
        elif unit_of(name):
            unit[name] = unit_of(name)
    masks = defaultdict(int)
    for name in endpoints:
        masks[unit[name]] |= bit[name]
    cone_units = 0
    for name in logic:
        if name in unit:
            continue
        counts = {owner: bin(reach[name] & mask).count("1") for owner, mask in masks.items()}
        best = max(sorted(counts), key=lambda owner: counts[owner])
        if counts[best]:
            unit[name] = best
        elif reach[name] & port_bit:
            unit[name] = "ports"
        else:
            unit[name] = "no load"
        cone_units += 1
    print(f"power-budget: {cone_units} flat-named cells take the unit of their cone")

    # Sum by kind and by unit
    totals = {item: [0.0, 0.0, 0.0, 0.0] for item in KINDS}
    by_unit = defaultdict(lambda: defaultdict(float))
    for name in instances:
        parts = power[name][1:]
        for index, value in enumerate(parts):
            totals[kind[name]][index] += value
        by_unit[unit[name]][kind[name]] += parts[3]
    figure = report["power_mw"] / 1e3
    problems = []
    kinds_total = sum(row[3] for row in totals.values())
    units_total = sum(sum(row.values()) for row in by_unit.values())
    print("power-budget: by kind (mW)")
    for item in KINDS:
        count = sum(1 for name in instances if kind[name] == item)
        print(f"  {item:24s} {count:6d} cells {totals[item][3] * 1e3:8.3f}")
    print(f"  {'sum':24s} {'':12s} {kinds_total * 1e3:8.3f}   report {figure * 1e3:.3f}")
    print("power-budget: by unit (mW)")
    for owner in sorted(by_unit, key=lambda owner: -sum(by_unit[owner].values())):
        print(f"  {owner:24s} {sum(by_unit[owner].values()) * 1e3:8.3f}")
    print(f"  {'sum':24s} {units_total * 1e3:8.3f}   report {figure * 1e3:.3f}")
    for label, value in (("kinds", kinds_total), ("units", units_total)):
        if abs(value - figure) > TOLERANCE * figure:
            problems.append(f"the {label} sum to {value * 1e3:.4f} mW against power_mw {figure * 1e3:.4f}")
    for index, part in enumerate(("internal", "switching", "leakage")):
        value = sum(row[index] for row in totals.values())
        expected = report[f"{part}_power_mw"] / 1e3
        if abs(value - expected) > TOLERANCE * expected:
            problems.append(f"{part} sums to {value * 1e3:.4f} mW against {expected * 1e3:.4f}")

    # Hold the sign-off's own groups to the kinds
    print("power-budget: sign-off groups against the kinds (mW)")
    for group, members in TOOL_GROUPS.items():
        expected = report[f"{group}_power_mw"] / 1e3
        value = sum(totals[item][3] for item in members)
        print(f"  {group:14s} report {expected * 1e3:8.3f}  kinds {value * 1e3:8.3f}  ({' + '.join(members)})")
        if abs(value - expected) > TOLERANCE * expected + 1e-9:
            problems.append(f"the {group} group is {expected * 1e3:.4f} mW and its kinds {value * 1e3:.4f}")

    # Share of each flip-flop's clock driver
    driver_share = {}
    clock_of = {}
    for net, sinks in clock_sinks.items():
        source = driver[net][0]
        share = power[source][4] / len(loads[net]) if source != "port" else 0.0
        for sink in sinks:
            driver_share[sink] = (source, share)
            clock_of[sink] = root[net]

    # Repair buffers and upsized cells
    repair = [name for name in instances if re.fullmatch(r"(rebuffer|fanout|load_slew)\d+", name)]
    print(f"power-budget: repair buffers {len(repair)} cells {sum(power[name][4] for name in repair) * 1e3:.3f} mW")
    if arguments.synthesis:
        synthesized = dict((name.lstrip("\\"), cell) for cell, name in
                           re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", Path(arguments.synthesis).read_text(), re.M))
        upsized = [name for name in instances if name in synthesized and drive(instances[name][0]) > drive(synthesized[name])]
        print(f"power-budget: {len(upsized)} cells larger than synthesis made them, {sum(power[name][4] for name in upsized) * 1e3:.3f} mW")

    # Tables
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    command = arguments.command or "checks/power_budget.py"
    write_table(out / "kinds.csv", command, ["kind", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"],
                [[item, sum(1 for name in instances if kind[name] == item)] + [milliwatts(value) for value in totals[item]]
                 for item in KINDS])
    write_table(out / "units.csv", command, ["unit"] + [item.replace(" ", "_") + "_mw" for item in KINDS] + ["total_mw"],
                [[owner] + [milliwatts(by_unit[owner][item]) for item in KINDS] + [milliwatts(sum(by_unit[owner].values()))]
                 for owner in sorted(by_unit, key=lambda owner: -sum(by_unit[owner].values()))])
    groups = defaultdict(list)
    for name in instances:
        if kind[name] == "flip-flops":
            groups[group_of(name)].append(name)
    rows = []
    for group, members in sorted(groups.items(), key=lambda item: -sum(power[name][4] for name in item[1])):
        total = sum(power[name][4] for name in members)
        clock = sum(driver_share[name][1] for name in members if name in driver_share)
        leaves = {driver_share[name][0] for name in members if name in driver_share}
        rows.append([group, unit[members[0]], len(members), milliwatts(total), f"{total / len(members) * 1e6:.3f}",
                     milliwatts(clock), len(leaves)])
    write_table(out / "groups.csv", command,
                ["group", "unit", "flops", "total_mw", "per_flop_uw", "leaf_clock_share_mw", "leaf_drivers"], rows)
    gate_power = [power[name][4] for name in sorted(gates) if instances[name][0] == "sg13g2_slgcp_1"]
    if gate_power:
        print(f"power-budget: {len(gate_power)} sg13g2_slgcp_1 gates, {min(gate_power) * 1e6:.2f} to {max(gate_power) * 1e6:.2f} uW, "
              f"mean {sum(gate_power) / len(gate_power) * 1e6:.2f} uW")
    if arguments.shares:
        if not gate_power:
            fail("no sg13g2_slgcp_1 gate to price the planned gates with")
        write_table(out / "recoveries.csv", command,
                    ["recovery", "clock", "flops", "flops_mw", "leaf_clock_mw", "basis", "share_pct", "window_share_pct",
                     "gates", "saving_low_mw", "saving_high_mw"],
                    planned(read_shares(arguments.shares), groups, power, driver_share, clock_of, clock_sinks,
                            {name: root[instances[name][1][inputs(name)[0]]] for name in tree},
                            {name for name in tree if not set(outputs(name)) & set(clock_sinks)},
                            gate_root, sum(gate_power) / len(gate_power)))
    print(f"power-budget: tables in {out}")

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    print(f"power-budget: PASS, kinds and units sum to {figure * 1e3:.3f} mW within {TOLERANCE:.1%}, sign-off groups matched")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power budget of a sign-off run by kind, unit and register group")
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell in the netlist")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--shares", help="load-share table of the planned register groups")
    parser.add_argument("--synthesis", help="synthesis netlist, to find the cells sized up since")
    parser.add_argument("--command", help="command line named in the tables")
    arguments = parser.parse_args()
    try:
        return budget(arguments)
    except (Failure, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
