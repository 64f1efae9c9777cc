#!/usr/bin/env python3
# Timing model against the budgets and the routed timing

import argparse
import bisect
import json
import os
import re
import sys
import tomllib

failures = []


def stop(message):
    print("FAIL parse: " + message)
    print("LIBERTY FAIL: the inputs could not be read")
    sys.exit(1)


def report(name, good, detail):
    print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
    if not good:
        failures.append(name)


def read_text(path):
    if not os.path.isfile(path):
        stop("no file " + path)
    with open(path) as handle:
        return handle.read()


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def read_liberty(path):
    text = read_text(path).replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for found in re.finditer(r'"([^"]*)"|([(){}:;,])|([^\s(){}:;,"]+)|(\S)', text):
        string, mark, word, other = found.groups()
        if other:
            stop("%s: character '%s' at offset %d" % (path, other, found.start()))
        tokens.append(("string", string) if string is not None else ("mark", mark) if mark else ("word", word))
    index = 0

    def take():
        nonlocal index
        if index >= len(tokens):
            stop("%s ends inside a group" % path)
        index += 1
        return tokens[index - 1]

    def arguments():
        values = []
        while True:
            kind, token = take()
            if kind == "mark" and token == ")":
                return values
            if kind == "mark" and token != ",":
                stop("%s: '%s' inside an argument list" % (path, token))
            if kind != "mark":
                values.append(token)

    def body(group):
        while True:
            kind, name = take()
            if kind == "mark" and name == "}":
                return group
            if kind != "word":
                stop("%s: '%s' where a name was due in %s" % (path, name, group.kind))
            _, mark = take()
            if mark == ":":
                words = []
                while True:
                    kind, token = take()
                    if kind == "mark" and token == ";":
                        break
                    if kind == "mark":
                        stop("%s: '%s' in the value of %s" % (path, token, name))
                    words.append(token)
                group.attributes[name] = " ".join(words)
            elif mark == "(":
                values = arguments()
                _, after = take()
                if after == "{":
                    group.groups.append(body(Group(name, values)))
                elif after == ";":
                    group.attributes[name] = values
                else:
                    stop("%s: '%s' after %s(...)" % (path, after, name))
            else:
                stop("%s: '%s' after %s" % (path, mark, name))

    kind, name = take()
    _, mark = take()
    if name != "library" or mark != "(":
        stop("%s does not start with a library group" % path)
    library = Group("library", arguments())
    if take()[1] != "{":
        stop("%s: no body after library(...)" % path)
    body(library)
    if index != len(tokens):
        stop("%s: text after the library group" % path)
    return library


def numbers(values, path):
    try:
        return [[float(item) for item in value.split(",")] for value in values]
    except ValueError:
        stop("%s: a table value is not a number" % path)


class Table:
    def __init__(self, group, templates, path):
        if group.args == ["scalar"]:
            self.variables = []
            self.values = numbers(group.value("values"), path)
            if len(self.values) != 1 or len(self.values[0]) != 1:
                stop("%s: scalar table %s holds %d values" % (path, group.kind, sum(len(row) for row in self.values)))
            return
        template = templates.get(group.args[0] if group.args else "")
        if template is None:
            stop("%s: table %s has no template" % (path, group.kind))
        self.variables = [template.value("variable_%d" % number) for number in (1, 2) if template.value("variable_%d" % number)]
        self.indexes = []
        for number in range(1, len(self.variables) + 1):
            index = group.value("index_%d" % number) or template.value("index_%d" % number)
            self.indexes.append(numbers(index, path)[0])
        self.values = numbers(group.value("values"), path)
        if len(self.variables) == 1 and len(self.values) == 1:
            self.values = [[value] for value in self.values[0]]
        if len(self.values) != len(self.indexes[0]) or any(len(row) != (len(self.indexes[1]) if len(self.indexes) > 1 else 1) for row in self.values):
            stop("%s: table %s does not fit its template" % (path, group.kind))

    def at(self, point):
        # Linear between and beyond the points, on each variable
        if not self.variables:
            return self.values[0][0]
        where = [point[variable] for variable in self.variables]

        def weights(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            spot = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            return spot, spot + 1, (value - index[spot]) / (index[spot + 1] - index[spot])

        low, high, share = weights(self.indexes[0], where[0])
        rows = [self.values[low], self.values[high]]
        if len(where) == 1:
            return rows[0][0] + share * (rows[1][0] - rows[0][0])
        left, right, part = weights(self.indexes[1], where[1])
        first = rows[0][left] + part * (rows[0][right] - rows[0][left])
        second = rows[1][left] + part * (rows[1][right] - rows[1][left])
        return first + share * (second - first)


def read_model(path, top):
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [group for group in library.find("cell") if group.args == [top]]
    if len(cells) != 1:
        stop("%s has no cell %s" % (path, top))
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []
        for pin in members:
            arcs = []
            for timing in pin.find("timing"):
                tables = {table.kind: Table(table, templates, path) for table in timing.groups}
                arcs.append({
                    "clock": timing.value("related_pin"),
                    "type": timing.value("timing_type", "combinational"),
                    "early": timing.value("sdf_cond") is not None,
                    "tables": tables,
                })
            pins[pin.args[0]] = {
                "direction": pin.value("direction", group.value("direction")),
                "clock": pin.value("clock") == "true",
                "capacitance": float(pin.value("capacitance", group.value("capacitance", "0"))),
                "arcs": arcs,
            }
    supplies = [group.args[0] for group in cells[0].find("pg_pin")]
    return pins, supplies


SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate",
                "set_load", "set_input_delay", "set_output_delay", "set_driving_cell", "set_case_analysis",
                "set_max_delay", "set_false_path", "set_input_transition"}


def read_constraints(path):
    # Periods, uncertainty, derates, loads and budgets as write_sdc gives them
    text = read_text(path).replace("\\\n", " ")
    mode = {"periods": {}, "setup_uncertainty": {}, "hold_uncertainty": {}, "derates": {}, "loads": {}, "budgets": {}}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in SDC_COMMANDS:
            stop("%s: command '%s', which this check does not read" % (path, words[0]))
        ports = re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]", line)
        ports = [name for group in ports for name in " ".join(group).split()]
        clock = re.search(r"-clock \[get_clocks \{?([^}\]]+?)\}?\]", line)
        number = [word for word in words[1:] if re.match(r"^-?\d+(\.\d+)?$", word)]
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            if not name or not period:
                stop("%s: clock line '%s'" % (path, line))
            mode["periods"][name.group(1)] = float(period.group(1))
        elif words[0] == "set_clock_uncertainty":
            side = "setup_uncertainty" if "-setup" in words else "hold_uncertainty" if "-hold" in words else None
            if side is None or len(number) != 1 or words[-1].startswith("-"):
                stop("%s: uncertainty line '%s'" % (path, line))
            for name in re.sub(r"[\[\]{}]|get_clocks", " ", " ".join(words[words.index(number[0]) + 1:])).split():
                mode[side][name] = float(number[0])
        elif words[0] == "set_timing_derate":
            kinds = [kind for kind in ("cell_delay", "net_delay", "cell_check") if "-" + kind in words] or ["cell_delay", "net_delay"]
            side = "early" if "-early" in words else "late" if "-late" in words else None
            if side is None or len(number) != 1 or "[" in line:
                stop("%s: derate line '%s'" % (path, line))
            for kind in kinds:
                mode["derates"][(kind, side)] = float(number[0])
        elif words[0] == "set_load":
            if not number or not ports:
                stop("%s: load line '%s'" % (path, line))
            for name in ports:
                mode["loads"][name] = float(number[0])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            if not number or not ports or not clock:
                stop("%s: delay line '%s'" % (path, line))
            sides = [side for side in ("max", "min") if "-" + side in words] or ["max", "min"]
            for name in ports:
                for side in sides:
                    mode["budgets"][(name, side, clock.group(1))] = float(number[0])
    if not mode["periods"] or not mode["budgets"]:
        stop("%s has no clocks or no port budgets" % path)
    return mode


def read_timing(path):
    try:
        with open(path) as handle:
            records = json.load(handle)
    except (OSError, ValueError) as error:
        stop("cannot read %s: %s" % (path, error))
    clocks = {record["clock"]: record for record in records if record["kind"] == "clock"}
    paths = {}
    for record in records:
        if record["kind"] != "port":
            continue
        if record["type"] not in ("none", "check", "output_delay", "path_delay"):
            stop("%s: a %s path at %s" % (path, record["type"], record["port"]))
        paths[(record["port"], record["clock"], record["delay"])] = (record["direction"], None if record["type"] == "none" else record)
    if not clocks or not paths:
        stop("%s has no clocks or no port paths" % path)
    return clocks, paths


def group_name(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--top", default="xpic")
    args = parser.parse_args()

    # Read the model, the routed timing, the constraints and the unread inputs
    pins, supplies = read_model(args.lib, args.top)
    clocks, paths = read_timing(args.timing)
    modes = {os.path.basename(path): read_constraints(path) for path in args.sdc}
    main_mode = modes[os.path.basename(args.sdc[0])]
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop("cannot read %s: %s" % (args.config, error))
    unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input" for name in entry.get("names", [])}
    late = main_mode["derates"].get(("cell_delay", "late"), 1.0)
    early = main_mode["derates"].get(("cell_delay", "early"), 1.0)
    print("read %s: %d pins; %s: %d port paths; %s; late and early cell derates %.2f and %.2f" % (
        args.lib, len(pins), args.timing, len(paths), ", ".join(sorted(modes)), late, early))

    # Check the pins
    ports = {port: direction for (port, _, _), (direction, _) in paths.items()}
    for name in clocks:
        ports[name] = "input"
    wrong = [name for name, direction in ports.items() if name not in pins or pins[name]["direction"] != direction]
    extra = sorted(set(pins) - set(ports))
    unclocked = [name for name in clocks if not pins.get(name, {}).get("clock")]
    report("pins", not (wrong or extra or unclocked) and sorted(supplies) == ["VDD", "VSS"],
           "%d ports with the routed direction, %d clock pins, supply pins %s%s" % (
               len(ports) - len(wrong), len(clocks) - len(unclocked), " and ".join(sorted(supplies)),
               "; wrong or missing: " + ", ".join(sorted(wrong + extra + unclocked)[:8]) if wrong or extra or unclocked else ""))

    # Read each arc's figure at the routed session's slews and loads
    # The ports have no driving cell there, so every input and clock slew is 0.
    def figure(port, clock, kind):
        pin = pins.get(port)
        if pin is None:
            return None
        load = main_mode["loads"].get(port, 0.0) + pin["capacitance"]
        found = []
        for arc in pin["arcs"]:
            if arc["clock"] != clock:
                continue
            if kind in ("setup", "hold") and arc["type"] == kind + "_rising":
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                found.extend(arc["tables"][table].at(point) for table in ("rise_constraint", "fall_constraint") if table in arc["tables"])
            elif kind in ("late", "early") and arc["type"] == "rising_edge" and arc["early"] == (kind == "early"):
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
                found.extend(arc["tables"][table].at(point) for table in ("cell_rise", "cell_fall") if table in arc["tables"])
        if not found:
            return None
        return min(found) if kind == "early" else max(found)

    # Check that every routed path has its arc, and compare the two
    missing = []
    bounded = []
    differences = {"setup": [], "hold": [], "late": [], "early": []}
    for (port, clock, delay), (direction, path) in sorted(paths.items()):
        if path is None:
            continue
        period = clocks[clock]["period"]
        setup_margin = main_mode["setup_uncertainty"].get(clock)
        hold_margin = main_mode["hold_uncertainty"].get(clock)
        if setup_margin is None or hold_margin is None:
            stop("no uncertainty for %s" % clock)
        if direction == "input":
            kind = "setup" if delay == "max" else "hold"
            model = figure(port, clock, kind)
            if model is None:
                missing.append("%s %s %s" % (port, kind, clock))
                continue
            if path["type"] == "path_delay":
                bounded.append("%s to %s" % (port, clock))
                continue
            if path["type"] != "check":
                stop("%s: a %s path from %s" % (args.timing, path["type"], port))

            # Take the model's setup (internal + library setup - capture
            # latency) and hold (capture latency + library hold - internal) from
            # the routed slack, with the port's arrival as the constraints set it
            if kind == "setup":
                routed = period - setup_margin + path["crpr"] - path["port_arrival"] - path["slack"]
            else:
                routed = path["port_arrival"] - path["slack"] - hold_margin - path["crpr"]
        else:
            kind = "late" if delay == "max" else "early"
            model = figure(port, clock, kind)
            if model is None:
                missing.append("%s %s clock-to-output %s" % (port, kind, clock))
                continue
            if path["type"] != "output_delay":
                stop("%s: a %s path to %s" % (args.timing, path["type"], port))
            routed = path["data_arrival"]
            model *= late if kind == "late" else early
        differences[kind].append((model - routed, port, clock, model, routed))
    report("arcs", not missing, "%s; %d paths bounded by set_max_delay (%s) are not compared" % (
        "every routed port path has its arc in the model" if not missing else
        "%d routed port paths have no arc in the model: %s" % (len(missing), ", ".join(missing[:8])),
        len(bounded), ", ".join(bounded)))

    # Note the arcs that no routed path matches
    alone = []
    for port, pin in sorted(pins.items()):
        for arc in pin["arcs"]:
            delay = "min" if arc["type"].startswith("hold") or arc["early"] else "max"
            if arc["type"] in ("setup_rising", "hold_rising", "rising_edge"):
                if paths.get((port, arc["clock"], delay), (None, None))[1] is None:
                    alone.append("%s %s %s" % (port, arc["type"], arc["clock"]))
            elif arc["type"] not in ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                alone.append("%s %s from %s" % (port, arc["type"], arc["clock"]))
    if alone:
        print("  note: %d model arcs have no routed path under the constraints, such as %s" % (len(alone), ", ".join(alone[:6])))

    # Check the unread inputs
    armed = sorted(name for name in unread if name in pins and pins[name]["arcs"])
    report("unread inputs", not armed and all(name in pins for name in unread),
           "%s have no arcs, as the configuration's allow list says" % ", ".join(sorted(unread)) if not armed else "with arcs: " + ", ".join(armed))

    # Compare the model with the routed timing
    names = {"setup": "input setup", "hold": "input hold", "late": "clock-to-output, late",
             "early": "clock-to-output, early"}
    for kind in ("setup", "hold", "late", "early"):
        rows = differences[kind]
        if not rows:
            report("agreement " + kind, False, "no routed path to compare")
            continue
        largest = max(rows, key=lambda row: abs(row[0]))
        report("agreement " + kind, abs(largest[0]) <= args.tolerance,
               "%s of %d paths within %.0f ps of the routed timing; largest %+.1f ps at %s (%s), model %.3f ns, routed %.3f ns" % (
                   names[kind], len(rows), args.tolerance * 1000, largest[0] * 1000, largest[1], largest[2], largest[3], largest[4]))

    # Hold the model to each mode's port budgets
    # An input arrives its budget after the mean clock arrival at the
    # registers, so setup + arrival + budget <= period - uncertainty. An output
    # is due its budget before the next mean arrival, so clock-to-output +
    # budget <= period - uncertainty + arrival. The clock-to-output is taken
    # with the late cell derate, which the chip's timing applies to the model.
    for mode_name, mode in sorted(modes.items()):
        margins = {}
        for (port, side, clock), budget in sorted(mode["budgets"].items()):
            if side != "max" or port in unread or port not in pins:
                continue
            direction = pins[port]["direction"]
            routed = paths.get((port, clock, "max"), (None, None))[1]
            if routed is not None and routed["type"] == "path_delay":
                continue
            period = mode["periods"][clock]
            uncertainty = mode["setup_uncertainty"][clock]
            arrival = clocks[clock]["mean_arrival"]
            if direction == "input":
                setup = figure(port, clock, "setup")
                if setup is None:
                    margins.setdefault((group_name(port), clock), []).append((float("-inf"), port, "no setup arc"))
                    continue
                margin = period - uncertainty - arrival - budget - setup
                margins.setdefault((group_name(port), clock), []).append((margin, port, "setup %.3f, budget %.3f" % (setup, budget)))
            else:
                output = figure(port, clock, "late")
                if output is None:
                    margins.setdefault((group_name(port), clock), []).append((float("-inf"), port, "no clock-to-output arc"))
                    continue
                margin = period - uncertainty + arrival - budget - output * late
                margins.setdefault((group_name(port), clock), []).append((margin, port, "clock-to-output %.3f, budget %.3f" % (output * late, budget)))
        short = []
        print("  %s at %s: mean clock arrival %s" % (mode_name, args.corner, ", ".join(
            "%s %.3f ns" % (name, record["mean_arrival"]) for name, record in sorted(clocks.items()))))
        for (group, clock), rows in sorted(margins.items()):
            margin, port, detail = min(rows)
            print("    %-20s %-8s %3d ports, worst margin %8.3f ns at %s (%s)" % (group, clock, len(rows), margin, port, detail))
            if margin < 0:
                short.append(port)
        report("budgets " + mode_name, not short and margins,
               "%d budgeted ports, every margin >= 0 in %s" % (sum(len(rows) for rows in margins.values()), mode_name)
               if not short else "negative margin or no arc at " + ", ".join(short[:8]))

    if failures:
        print("LIBERTY FAIL: %d checks failed (%s)" % (len(failures), ", ".join(failures)))
        sys.exit(1)
    print("LIBERTY PASS")


if __name__ == "__main__":
    main()
