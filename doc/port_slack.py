#!/usr/bin/env python3
# Port slack by interface group

import argparse
import csv
import json
import math
import os
import re
import sys

# Interface groups of the two-lane derivative, with the mode that times them
# A pattern matches the port name with its bit, and lane 0 holds the low half
# of each lane bus, or all of it in a one-lane block. The scan data ports are
# constant in func.
GROUPS = [
    ("interpolator, lane 0", "in", "func", r"s_axis_tdata\[([0-9]|[1-3][0-9])\]"),
    ("interpolator, lane 1", "in", "func", r"s_axis_tdata\[([4-7][0-9])\]"),
    ("interpolator sideband", "in", "func", r"s_axis_tuser\[\d+\]|s_axis_tvalid"),
    ("interpolator ready", "out", "func", r"s_axis_tready"),
    ("combiner, lane 0", "out", "func", r"m_axis_tdata\[([0-9]|[1-3][0-9]|4[0-7])\]|m_axis_tkeep\[[0-5]\]"),
    ("combiner, lane 1", "out", "func", r"m_axis_tdata\[(4[89]|[5-8][0-9]|9[0-5])\]|m_axis_tkeep\[([6-9]|1[01])\]"),
    ("combiner sideband", "out", "func", r"m_axis_tuser\[\d+\]|m_axis_tvalid"),
    ("combiner ready", "in", "func", r"m_axis_tready"),
    ("carrier recovery", "in", "func", r"cr_valid|cr_frame_phase\[\d+\]|cr_doppler_phase\[\d+\]"),
    ("APB inputs", "in", "func", r"apb_paddr\[\d+\]|apb_psel|apb_penable|apb_pwrite|apb_pwdata\[\d+\]"),
    ("APB outputs", "out", "func", r"apb_prdata\[\d+\]|apb_pready|apb_pslverr"),
    ("scan inputs", "in", "shift", r"scan_in\[\d+\]"),
    ("scan outputs", "out", "shift", r"scan_out\[\d+\]"),
    ("resets, bounded delay", "in", "func", r"rst_n|apb_presetn"),
]

# Ports with no timed path, with the reason
UNTIMED = {
    "clk": "clock",
    "apb_pclk": "clock",
    "scan_mode": "static, held by case analysis in both modes",
    "scan_en": "held by case analysis in both modes",
    "apb_paddr[0]": "not read",
    "apb_paddr[1]": "not read",
    "apb_penable": "not read",
}


def fail(message):
    print("port_slack: " + message, file=sys.stderr)
    sys.exit(1)


# Read one corner's port paths: the worst slack per port
def read_corner(path, delay):
    if not os.path.isfile(path):
        fail("no port timing " + path)
    with open(path) as handle:
        try:
            records = json.load(handle)
        except ValueError as error:
            fail("cannot read %s: %s" % (path, error))
    ports = {}
    slack = {}
    for record in records:
        if record.get("kind") != "port":
            continue
        try:
            port, direction, kind = record["port"], record["direction"], record["type"]
        except KeyError:
            fail("a record of %s lacks a field: %s" % (path, record))
        ports[port] = direction
        if record.get("delay") != delay or kind == "none":
            continue
        if kind not in ("check", "output_delay", "path_delay"):
            fail("%s has a path of type %s in %s" % (port, kind, path))
        value = record.get("slack")
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail("%s has no slack in %s" % (port, path))
        slack[port] = min(value, slack.get(port, value))
    if not ports:
        fail("no ports in " + path)
    return ports, slack


# Compare with the ports that the sign-off's own paths start or end at
# Its timing lists the worst path of each endpoint, so an input shows only
# where it starts the worst path of some register.
def compare(folder, mode, corner, delay, slack):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail("no sign-off timing " + path)
    listed = {}
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle, delimiter="\t"), 1):
            if not row or row[0] != "slack" or row[1] != delay:
                continue
            try:
                value = float(row[4])
                pins = row[5:7]
            except (IndexError, ValueError):
                fail("cannot read line %d of %s" % (number, path))
            for pin in pins:
                if "/" not in pin:
                    listed[pin] = min(value, listed.get(pin, value))
    common = sorted(port for port in listed if port in slack)
    if not common:
        fail("no port of %s is in the project's timing" % path)
    differences = sorted((slack[port] - listed[port], port) for port in common)
    print("port_slack: %s %s against the sign-off at %d ports: from %+.3f ns (%s) to %+.3f ns (%s)"
          % (mode, corner, len(common), differences[0][0], differences[0][1], differences[-1][0], differences[-1][1]),
          file=sys.stderr)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, nargs=4, metavar=("FUNC_SLOW", "FUNC_FAST", "SHIFT_SLOW", "SHIFT_FAST"),
                        help="port timing of each mode and corner")
    parser.add_argument("--run", required=True, help="name of the run, for the table's title")
    parser.add_argument("--signoff", help="output folder of the sign-off run, to compare with")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2, help="chip lanes of the block")
    arguments = parser.parse_args()

    # Drop the lane groups that a one-lane block does not have
    groups = [group for group in GROUPS if not re.search(r"lane ([0-9]+)$", group[0])
              or int(re.search(r"lane ([0-9]+)$", group[0]).group(1)) < arguments.lanes]

    # Read setup at the slow corner and hold at the fast one, for each mode
    setup = {}
    hold = {}
    ports = None
    for index, mode in enumerate(("func", "shift")):
        slow_ports, setup[mode] = read_corner(arguments.timing[2 * index], "max")
        fast_ports, hold[mode] = read_corner(arguments.timing[2 * index + 1], "min")
        if fast_ports != slow_ports or (ports is not None and slow_ports != ports):
            fail("the modes and corners list different ports")
        ports = slow_ports
        print("port_slack: %s, %d ports, %d with setup and %d with hold paths"
              % (mode, len(ports), len(setup[mode]), len(hold[mode])), file=sys.stderr)

    if arguments.signoff:
        for mode in ("func", "shift"):
            compare(arguments.signoff, mode, "slow_1p08V_125C", "max", setup[mode])
            compare(arguments.signoff, mode, "fast_1p32V_m40C", "min", hold[mode])

    # Sort every port into one group
    members = {group[0]: [] for group in groups}
    for port, direction in sorted(ports.items()):
        matches = [group for group in groups if re.fullmatch(group[3], port)]
        if port in UNTIMED:
            if any(port in table[mode] for table in (setup, hold) for mode in table):
                fail("%s is listed as untimed (%s) but has a path" % (port, UNTIMED[port]))
            continue
        if len(matches) != 1:
            fail("%s falls in %d groups" % (port, len(matches)))
        name, group_direction, mode, pattern = matches[0]
        if group_direction != direction[:-3]:
            fail("%s is an %s, but group %s holds %sputs" % (port, direction, name, group_direction))
        if port not in setup[mode]:
            fail("%s has no setup path in %s" % (port, mode))
        if port not in hold[mode] and not name.startswith("resets"):
            fail("%s has no hold path in %s" % (port, mode))
        members[name].append(port)

    # Write the table
    print(".. list-table:: Port slack by interface group, run ``%s``" % arguments.run)
    print("   :header-rows: 1")
    print()
    for cell in ("ports", "direction", "mode", "ports in group", "setup, slow (ns)", "hold, fast (ns)"):
        print("   %s - %s" % ("*" if cell == "ports" else " ", cell))
    for name, direction, mode, pattern in groups:
        group = members[name]
        if not group:
            fail("group %s has no ports" % name)
        worst_setup = min(group, key=lambda port: setup[mode][port])
        timed = [port for port in group if port in hold[mode]]
        print("   * - %s" % name)
        print("     - %s" % direction)
        print("     - ``%s``" % mode)
        print("     - %d" % len(group))
        print("     - %.3f (``%s``)" % (setup[mode][worst_setup], worst_setup))
        if timed:
            worst_hold = min(timed, key=lambda port: hold[mode][port])
            print("     - %.3f (``%s``)" % (hold[mode][worst_hold], worst_hold))
        else:
            print("     - none, bounded delay only")
    print("port_slack: %d groups written" % len(groups), file=sys.stderr)


if __name__ == "__main__":
    main()
