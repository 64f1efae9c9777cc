#!/usr/bin/env python3
# Wire RC correlation

import argparse
import os
import re
import statistics
import sys

import numpy


def fail(message):
    print("FAIL rc_correlation: " + message)
    sys.exit(1)


def read_layer_rc(path):
    capacitance = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+.*-capacitance\s+(\S+)", line)
            if found:
                capacitance[found.group(1)] = float(found.group(2)) * 1000.0
    if not capacitance:
        fail("no set_layer_rc -layer lines in " + path)
    return capacitance


def read_def_wires(path, layers):
    # Sum each net's routed length by layer, in um
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail("no UNITS DISTANCE in " + path)
    dbu = float(units.group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail("no NETS section in " + path)

    wires = {}
    segments = {}
    rules = {}
    points_after_via = 0
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        lengths = {}
        layer = None
        previous = None
        after_via = False
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = tokens[index + 1]
                previous = None
                after_via = False
                index += 2
                continue
            if token == "+":
                layer = None
                if tokens[index + 1:index + 2] == ["NONDEFAULTRULE"] and index + 2 < len(tokens):
                    rules[name] = tokens[index + 2]
                index += 1
                continue
            if layer is None:
                index += 1
                continue
            if token == "RECT":
                index += 6
                continue
            if token == "VIRTUAL":
                previous = (float(tokens[index + 2]), float(tokens[index + 3]))
                index += 5
                continue
            if token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if token == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                if previous is not None:
                    if after_via:
                        points_after_via += 1
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                    if (x, y) != previous:
                        segments.setdefault(name, []).append(
                            (layer, previous[0] / dbu, previous[1] / dbu, x / dbu, y / dbu))
                previous = (x, y)
                index = close + 1
                continue
            if token != "TAPER":
                after_via = True
            index += 1
        if lengths:
            wires[name] = lengths
    if points_after_via:
        fail("%d wire points follow a via inside one statement, whose layer is not resolved" % points_after_via)
    unknown = set(layer for lengths in wires.values() for layer in lengths) - set(layers)
    if unknown:
        fail("wires on layers without RC: " + " ".join(sorted(unknown)))

    # Take the port nets and the macros' places
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        fail("no PINS section in " + path)
    port_nets = set(found.replace("\\", "") for found in re.findall(r"\+ NET (\S+)", pins.group(1)))
    macros = [(found.group(1), int(found.group(2)) / dbu, int(found.group(3)) / dbu, found.group(4))
              for found in re.finditer(r"^\s*- \S+ (RM_\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                                       text, re.M)]
    return wires, segments, port_nets, macros, rules


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def classify(rows, segments, port_nets, macros, sizes, strip):
    # Split each long net by place and by crowding of its own layer
    # A place is over an SRAM (Metal5 only, since lower wire there reaches a
    # pin and counts with the strip), in the strip along an SRAM's pin edge, in the
    # channels beside the SRAMs, or in the logic band. Crowding is the share of
    # the net's straight wire that has another net's wire on the next track.
    boxes = []
    for master, x, y, orient in macros:
        if master not in sizes:
            fail("no LEF size for macro " + master)
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height, orient))
    if not boxes:
        fail("no SRAM in the DEF")
    rows_north = min(box[1] for box in boxes if box[4] in ("N", "R0"))
    rows_south = max(box[3] for box in boxes if box[4] not in ("N", "R0"))
    rows_east = max(box[2] for box in boxes)

    def place(x, y):
        for x0, y0, x1, y1, orient in boxes:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return "over an SRAM"
        for x0, y0, x1, y1, orient in boxes:
            if x0 <= x <= x1 and (y0 - strip <= y < y0 if orient in ("N", "R0") else y1 < y <= y1 + strip):
                return "pin-edge strip"
        if x <= rows_east and (y >= rows_north or y <= rows_south):
            return "macro channel"
        return "logic band"

    horizontal = {"Metal1": True, "Metal2": False, "Metal3": True, "Metal4": False, "Metal5": True}
    pitch = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
    tracks = {}
    for name, pieces in segments.items():
        for layer, x0, y0, x1, y1 in pieces:
            if layer not in horizontal:
                continue
            if horizontal[layer] and y0 == y1:
                tracks.setdefault((layer, round(y0 / pitch[layer])), []).append((min(x0, x1), max(x0, x1), name))
            elif not horizontal[layer] and x0 == x1:
                tracks.setdefault((layer, round(x0 / pitch[layer])), []).append((min(y0, y1), max(y0, y1), name))

    def beside(layer, track, low, high, name):
        covered = 0.0
        for start, end, other in tracks.get((layer, track), ()):
            if other != name:
                covered += max(0.0, min(end, high) - max(start, low))
        return min(covered, high - low)

    classes = {}
    for row in rows:
        name = row[0]
        share = {}
        crowded = 0.0
        straight = 0.0
        for layer, x0, y0, x1, y1 in segments.get(name, ()):
            length = abs(x1 - x0) + abs(y1 - y0)
            steps = max(1, int(length / 10.0))
            for step in range(steps):
                where = place(x0 + (x1 - x0) * (step + 0.5) / steps, y0 + (y1 - y0) * (step + 0.5) / steps)
                if where == "over an SRAM" and layer != "Metal5":
                    where = "pin-edge strip"
                share[where] = share.get(where, 0.0) + length / steps
            if layer in horizontal and (y0 == y1 if horizontal[layer] else x0 == x1):
                track = round((y0 if horizontal[layer] else x0) / pitch[layer])
                low, high = (min(x0, x1), max(x0, x1)) if horizontal[layer] else (min(y0, y1), max(y0, y1))
                crowded += beside(layer, track - 1, low, high, name) + beside(layer, track + 1, low, high, name)
                straight += 2 * (high - low)
        main_place = max(share, key=share.get) if share else "logic band"
        classes[name] = ("port net" if name in port_nets else main_place, crowded / straight if straight else 0.0)
    return classes


def read_spef_totals(path):
    # Take each net's total capacitance, in fF
    # The total holds the net's ground and coupling capacitors, each coupling
    # one being written in both of its nets.
    names = {}
    totals = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                totals[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2])
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                factor = {"FF": 1.0, "PF": 1000.0}.get(fields[2].upper())
                if factor is None:
                    fail("unknown C_UNIT in " + path)
                scale = float(fields[1]) * factor
            elif line.startswith("*") and not totals:
                found = re.match(r"^(\*\d+)\s+(\S+)", line)
                if found:
                    names[found.group(1)] = found.group(2)
    if scale is None:
        fail("no C_UNIT in " + path)
    if not totals:
        fail("no D_NET in " + path)
    return {name: total * scale for name, total in totals.items()}


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


def read_rule_rc(specs, scale):
    # Take the layer RC that a release gives a rule's nets of their own
    values = {}
    for spec in specs:
        rule, separator, path = spec.partition("=")
        if not separator or not rule or not path:
            fail("--rule-rc wants RULE=FILE, not " + spec)
        if not os.path.isfile(path):
            fail("no file " + path)
        values[rule] = ({layer: value * scale for layer, value in read_layer_rc(path).items()}, path)
    return values


def judge_by_spacing(args, rows, rules, capacitance, rule_rc):
    # Split the long nets by the non-default rule that the DEF gives them
    members = {}
    for row in rows:
        members.setdefault(rules.get(row[0], "default"), []).append(row)
    for rule in rule_rc:
        if rule not in members:
            fail("--rule-rc names rule %s, which no net over %g um carries" % (rule, args.min_length))
    order = [args.spaced_rule, "default"] + sorted(set(members) - {args.spaced_rule, "default"})

    def label(rule):
        if rule == args.spaced_rule:
            return "double spacing (%s)" % rule
        if rule == "default":
            return "default spacing"
        return rule

    # Compare each group with the layer RC that the stages used for it
    results = []
    every_error = []
    for rule in order:
        values, source = rule_rc.get(rule, (capacitance, args.rc))
        kind = "own" if rule in rule_rc else "flow"
        errors = []
        for row in members.get(rule, []):
            missing = set(row[2]) - set(values)
            if missing:
                fail("net %s has wire on %s, which %s gives no RC" % (row[0], " ".join(sorted(missing)), source))
            estimate = sum(length * values[layer] for layer, length in row[2].items())
            errors.append(100.0 * (estimate - row[6]) / row[6])
        every_error += errors
        results.append((rule, label(rule), errors, "%s, %s" % (kind, source)))
    results.append(("all", "all nets", every_error, "each group's own" if rule_rc else "flow, " + args.rc))

    # Judge each group that has enough nets
    print("rc_correlation: by spacing rule (nets over %g um, a group judged from %d nets)"
          % (args.min_length, args.min_group))
    print("  %-28s %6s %9s %9s  %-10s  %s" % ("group", "nets", "median_%", "p90_abs_%", "verdict", "layer RC"))
    lines = ["group,rule,nets,median_pct,p90_abs_pct,verdict,layer_rc"]
    verdicts = {}
    for rule, name, errors, source in results:
        if errors:
            median = statistics.median(errors)
            p90 = percentile([abs(error) for error in errors], 0.9)
            figures = ("%9.1f %9.1f" % (median, p90), "%.1f,%.1f" % (median, p90))
        else:
            median = p90 = None
            figures = ("%9s %9s" % ("-", "-"), ",")
        if len(errors) < args.min_group:
            verdict = "not judged"
        elif abs(median) <= args.median_limit and p90 <= args.p90_limit:
            verdict = "PASS"
        else:
            verdict = "FAIL"
        verdicts[rule] = (verdict, median, p90, len(errors))
        print("  %-28s %6d %s  %-10s  %s" % (name, len(errors), figures[0], verdict, source))
        lines.append("%s,%s,%d,%s,%s,%s" % (name, "none" if rule == "default" else rule, len(errors), figures[1],
                                            verdict, source.split(", ", 1)[-1]))

    # Report the failed groups and those too small to judge
    for rule, name, errors, source in results:
        verdict, median, p90, count = verdicts[rule]
        if verdict == "PASS":
            continue
        if verdict == "FAIL":
            print("FAIL rc_correlation: %s, median %+.1f%% (limit %g%%), p90 %.1f%% (limit %g%%), %d nets"
                  % (name if rule == "all" else name + " group", median, args.median_limit, p90, args.p90_limit, count))
        elif rule == args.spaced_rule and count == 0:
            print("FAIL rc_correlation: no net over %g um carries the %s rule" % (args.min_length, rule))
        elif rule in (args.spaced_rule, "all"):
            print("FAIL rc_correlation: %s has %d nets, too few to judge (at least %d)"
                  % (name if rule == "all" else name + " group", count, args.min_group))
        else:
            print("rc_correlation: %s group not judged, %d nets (at least %d)" % (name, count, args.min_group))
    if args.groups:
        with open(args.groups, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("rc_correlation: spacing table in %s" % args.groups)

    judged = [rule for rule in verdicts if verdicts[rule][0] != "not judged" and rule != "all"]
    failed = [rule for rule in judged if verdicts[rule][0] == "FAIL"]
    verdict = (not failed and verdicts[args.spaced_rule][0] == "PASS" and verdicts["all"][0] == "PASS")
    summary = "%d spacing groups, %d judged, %d failed" % (len(order), len(judged), len(failed))
    return verdict, verdicts["all"][1], verdicts["all"][2], summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--median-limit", type=float, default=10.0)
    parser.add_argument("--p90-limit", type=float, default=20.0)
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--fit")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--strip", type=float, default=20.0)
    parser.add_argument("--classes")
    parser.add_argument("--by-spacing", action="store_true")
    parser.add_argument("--spaced-rule", default="long_net")
    parser.add_argument("--rule-rc", action="append", default=[])
    parser.add_argument("--min-group", type=int, default=20)
    parser.add_argument("--groups")
    args = parser.parse_args()
    if (args.rule_rc or args.groups) and not args.by_spacing:
        parser.error("--rule-rc and --groups need --by-spacing")

    # Read the three inputs
    for path in (args.rc, args.def_file, args.spef):
        if not os.path.isfile(path):
            fail("no file " + path)
    print("rc_correlation: layer RC from %s" % args.rc)
    capacitance = read_layer_rc(args.rc)
    if args.scale != 1.0:
        capacitance = {layer: value * args.scale for layer, value in capacitance.items()}
        print("rc_correlation: layer capacitance scaled by %g" % args.scale)
    print("rc_correlation: routed wires from %s" % args.def_file)
    wires, segments, port_nets, macros, rules = read_def_wires(args.def_file, capacitance)
    sizes = read_macro_sizes(args.lefs)
    print("rc_correlation: extracted totals from %s" % args.spef)
    extracted = read_spef_totals(args.spef)
    rule_rc = read_rule_rc(args.rule_rc, args.scale)
    for rule, (values, path) in sorted(rule_rc.items()):
        print("rc_correlation: layer RC of %s nets from %s" % (rule, path))

    # Pick the long nets
    long_nets = sorted(name for name, lengths in wires.items() if sum(lengths.values()) > args.min_length)
    missing = [name for name in long_nets if name not in extracted]
    if missing:
        fail("%d of %d long nets not in the SPEF, such as %s" % (len(missing), len(long_nets), missing[0]))
    if not long_nets:
        fail("no routed net over %g um" % args.min_length)
    print("rc_correlation: %d routed nets, %d over %g um" % (len(wires), len(long_nets), args.min_length))

    # Compare each net's estimate with its extraction
    layers = sorted(capacitance, key=lambda name: (len(name), name))
    rows = []
    for name in long_nets:
        lengths = wires[name]
        estimate = sum(length * capacitance[layer] for layer, length in lengths.items())
        error = 100.0 * (estimate - extracted[name]) / extracted[name]
        main_layer = max(lengths, key=lengths.get)
        rows.append((name, sum(lengths.values()), lengths, main_layer, lengths[main_layer] / sum(lengths.values()),
                     estimate, extracted[name], error))

    # Write the table
    with open(args.table, "w") as handle:
        handle.write("net,length_um,%s,main_layer,estimate_ff,extracted_ff,error_pct\n"
                     % ",".join(layer + "_um" for layer in layers))
        for name, length, lengths, main_layer, share, estimate, actual, error in rows:
            handle.write("%s,%.2f,%s,%s,%.3f,%.3f,%.2f\n" % (
                name, length, ",".join("%.2f" % lengths.get(layer, 0.0) for layer in layers),
                main_layer, estimate, actual, error))

    # Fit each layer's capacitance to the extraction
    # Each net's row is divided by its extracted total, so the fit weighs the
    # relative error that the targets judge, and long nets do not dominate.
    matrix = numpy.array([[row[2].get(layer, 0.0) / row[6] for layer in layers] for row in rows])
    used = [column for column, layer in enumerate(layers) if matrix[:, column].sum() > 0.01 * matrix.sum()]
    fitted = dict.fromkeys(layers)
    solution = numpy.linalg.lstsq(matrix[:, used], numpy.ones(len(rows)), rcond=None)[0]
    for column, value in zip(used, solution):
        fitted[layers[column]] = value
    if args.fit:
        with open(args.fit, "w") as handle:
            handle.write("layer,capacitance_ff_per_um,wire_um\n")
            for column in used:
                handle.write("%s,%.5f,%.0f\n" % (layers[column], fitted[layers[column]],
                                                   sum(row[2].get(layers[column], 0.0) for row in rows)))
        print("rc_correlation: fitted layer capacitance in %s" % args.fit)

    # Report by layer
    print("rc_correlation: by layer (nets with 60% or more of their wire on the layer)")
    print("  %-8s %10s %12s %12s %6s %9s %9s" % ("layer", "wire_um", "flow_fF/um", "fit_fF/um", "nets", "median_%", "p90_abs_%"))
    for layer in layers:
        total = sum(row[2].get(layer, 0.0) for row in rows)
        errors = [row[7] for row in rows if row[3] == layer and row[4] >= 0.6]
        fit = "%.4f" % fitted[layer] if fitted[layer] is not None else "-"
        if errors:
            print("  %-8s %10.0f %12.4f %12s %6d %9.1f %9.1f" % (layer, total, capacitance[layer], fit, len(errors),
                  statistics.median(errors), percentile([abs(e) for e in errors], 0.9)))
        else:
            print("  %-8s %10.0f %12.4f %12s %6d %9s %9s" % (layer, total, capacitance[layer], fit, 0, "-", "-"))

    # Report by class and by crowding
    classes = classify(rows, segments, port_nets, macros, sizes, args.strip)
    groups = []
    for label in ("port net", "over an SRAM", "pin-edge strip", "macro channel", "logic band"):
        groups.append(("place", label, [row for row in rows if classes[row[0]][0] == label]))
    for low, high in ((0.0, 0.05), (0.05, 0.25), (0.25, 0.5), (0.5, 1.01)):
        label = "%d-%d%%" % (100 * low, min(100, 100 * high))
        groups.append(("crowding", label, [row for row in rows if low <= classes[row[0]][1] < high]))
    print("rc_correlation: by place and by crowding (share of wire with another net on the next track)")
    print("  %-9s %-15s %6s %9s %9s %11s" % ("split", "group", "nets", "median_%", "p90_abs_%", "fF/um_ext"))
    lines = ["split,group,nets,median_pct,p90_abs_pct,extracted_ff_per_um"]
    for split, label, members in groups:
        if not members:
            print("  %-9s %-15s %6d %9s %9s %11s" % (split, label, 0, "-", "-", "-"))
            lines.append("%s,%s,0,,," % (split, label))
            continue
        errors = [row[7] for row in members]
        per_um = statistics.median(row[6] / row[1] for row in members)
        median = statistics.median(errors)
        p90 = percentile([abs(error) for error in errors], 0.9)
        print("  %-9s %-15s %6d %9.1f %9.1f %11.4f" % (split, label, len(members), median, p90, per_um))
        lines.append("%s,%s,%d,%.1f,%.1f,%.4f" % (split, label, len(members), median, p90, per_um))
    if args.classes:
        with open(args.classes, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("rc_correlation: class table in %s" % args.classes)

    # Show the worst nets
    print("rc_correlation: worst nets")
    for name, length, lengths, main_layer, share, estimate, actual, error in sorted(rows, key=lambda row: -abs(row[7]))[:10]:
        print("  %-50s %8.1f um %-7s estimate %7.2f fF, extracted %7.2f fF, %+6.1f%%"
              % (name, length, main_layer, estimate, actual, error))

    # Judge each spacing rule on its own
    if args.by_spacing:
        spacing_verdict, spacing_median, spacing_p90, summary = judge_by_spacing(args, rows, rules, capacitance, rule_rc)

    # Judge the whole set
    errors = [row[7] for row in rows]
    median = statistics.median(errors)
    p90 = percentile([abs(error) for error in errors], 0.9)
    print("rc_correlation: %d nets%s, median error %+.1f%% (limit %g%%), 90th-percentile absolute error %.1f%% (limit %g%%)"
          % (len(rows), " on the flow's layer RC alone" if rule_rc else "", median, args.median_limit, p90, args.p90_limit))
    print("rc_correlation: table in %s" % args.table)
    if args.by_spacing:
        print("%s rc_correlation: median %+.1f%%, p90 %.1f%%, %d nets, %s" % (
            "PASS" if spacing_verdict else "FAIL", spacing_median, spacing_p90, len(rows), summary))
        sys.exit(0 if spacing_verdict else 1)
    verdict = abs(median) <= args.median_limit and p90 <= args.p90_limit
    print("%s rc_correlation: median %+.1f%%, p90 %.1f%%, %d nets" % ("PASS" if verdict else "FAIL", median, p90, len(rows)))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
