#!/usr/bin/env python3
# Setup margin per stage and mode

import argparse
import csv
import math
import os
import re
import sys

# Reference endpoints that a stage may lack, with the reason
# Before the chains are stitched, every scan data pin is tied and the scan
# outputs are driven by no flip-flop, so none of them ends a path.
EXPECTED_MISSING = [
    ("place_global", re.compile(r"/SCD$"), "scan data pins, tied until the chains are stitched"),
    ("place_global", re.compile(r"^scan_out\[\d+\]$"), "scan outputs, driven by no chain until stitching"),
]

# Margin from the worst loss: a quarter more, rounded up to 0.1 ns
ALLOWANCE = 0.25
STEP_NS = 0.1


def fail(message):
    print("FAIL stage_margins: " + message)
    sys.exit(1)


def read_slack(path):
    if not os.path.isfile(path):
        fail("no endpoint slack file " + path)
    slack = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["endpoint", "slack_ns"]:
            fail("%s does not start with endpoint,slack_ns" % path)
        for row in reader:
            try:
                pin, value = row
                value = float(value)
            except ValueError:
                fail("cannot read line %d of %s: %s" % (reader.line_num, path, ",".join(row)))
            if not pin or not math.isfinite(value):
                fail("cannot read line %d of %s: %s" % (reader.line_num, path, ",".join(row)))
            if pin in slack:
                fail("%s appears twice in %s" % (pin, path))
            slack[pin] = value
    if not slack:
        fail("no endpoints in " + path)
    return slack


def read_margins(path):
    if not os.path.isfile(path):
        fail("no margin table " + path)
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    margins = []
    for row in csv.DictReader(lines):
        try:
            key = (row["stage"].strip(), row["mode"].strip())
            margin = float(row["margin_ns"])
        except (AttributeError, KeyError, TypeError, ValueError):
            fail("bad row in %s: %s" % (path, row))
        if not all(key) or not math.isfinite(margin) or margin < 0:
            fail("bad row in %s: %s" % (path, row))
        if not (row.get("reason") or "").strip():
            fail("%s %s has no reason in %s" % (key[0], key[1], path))
        if key in [item[0] for item in margins]:
            fail("%s %s is listed twice in %s" % (key[0], key[1], path))
        margins.append((key, margin))
    if not margins:
        fail("no stages in " + path)
    keys = [key for key, margin in margins]
    for stage in dict.fromkeys(key[0] for key in keys):
        for mode in dict.fromkeys(key[1] for key in keys):
            if (stage, mode) not in keys:
                fail("%s has no margin for mode %s in %s" % (stage, mode, path))
    return margins


def compare(stage, slack, reference):
    common = [pin for pin in slack if pin in reference]
    if not common:
        return None
    losses = sorted(((slack[pin] - reference[pin], pin) for pin in common), reverse=True)
    explained = {}
    unexplained = []
    for pin in sorted(set(reference) - set(slack)):
        reasons = [reason for where, pattern, reason in EXPECTED_MISSING if where == stage and pattern.search(pin)]
        if reasons:
            explained[reasons[0]] = explained.get(reasons[0], 0) + 1
        else:
            unexplained.append(pin)
    extra = len(slack) - len(common)
    return losses, explained, unexplained, extra


def derived_margin(loss):
    return math.ceil(round(max(loss, 0.0) * (1 + ALLOWANCE) / STEP_NS, 6)) * STEP_NS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--reference", default="reference")
    parser.add_argument("--table")
    args = parser.parse_args()

    margins = read_margins(args.margins)
    print("stage_margins: %d stages and modes in %s, %d runs" % (len(margins), args.margins, len(args.runs)))

    # Compare each stage and mode with the run's reference
    results = {}
    errors = []
    for run in args.runs:
        references = {}
        for (stage, mode), margin in margins:
            if mode not in references:
                path = os.path.join(run, args.reference, "endpoint_slack_%s.csv" % mode)
                references[mode] = read_slack(path)
                print("stage_margins: %s: reference %s, %d endpoints" % (run, path, len(references[mode])))
            reference = references[mode]
            path = os.path.join(run, stage, "endpoint_slack_%s.csv" % mode)
            found = compare(stage, read_slack(path), reference)
            if found is None:
                fail("%s shares no endpoint with the reference %s" % (path, mode))
            losses, explained, unexplained, extra = found
            over = [item for item in losses if item[0] > margin]
            print("stage_margins: %s: %-12s %-5s worst loss %.3f ns at %s, %d endpoints compared, margin %.2f ns, %d over"
                  % (run, stage, mode, losses[0][0], losses[0][1], len(losses), margin, len(over)))
            for reason, count in sorted(explained.items()):
                print("  %s %s: %d reference endpoints not yet present (%s)" % (stage, mode, count, reason))
            if extra:
                print("  %s %s: %d endpoints that the reference lacks, not compared" % (stage, mode, extra))
            for loss, pin in over[:5]:
                print("  %s %s: %s loses %.3f ns" % (stage, mode, pin, loss))
            if unexplained:
                errors.append("%s: %d reference endpoints are missing at %s %s without a reason, such as %s"
                              % (run, len(unexplained), stage, mode, unexplained[0]))
            if over:
                errors.append("%s: %d endpoints lose more than %.2f ns at %s %s" % (run, len(over), margin, stage, mode))
            row = results.setdefault((stage, mode), {"margin": margin, "over": 0, "worst": None})
            row["over"] += len(over)
            if row["worst"] is None or losses[0][0] > row["worst"][0]:
                row["worst"] = (losses[0][0], losses[0][1], run, len(losses), sum(explained.values()))

    # Write the table, worst over the runs
    rows = []
    for (stage, mode), margin in margins:
        row = results[(stage, mode)]
        loss, pin, run, compared, explained = row["worst"]
        rows.append((stage, mode, loss, pin, run, compared, explained, margin, derived_margin(loss),
                     "fail" if row["over"] else "pass"))
    print("stage_margins: worst loss over %d runs, and the margin it gives with %d%% more, rounded up to %.1f ns"
          % (len(args.runs), round(100 * ALLOWANCE), STEP_NS))
    print("  %-12s %-5s %10s  %-44s %8s %8s %8s  %-6s %s" % ("stage", "mode", "loss (ns)", "endpoint", "compared",
                                                            "margin", "derived", "result", "run"))
    for stage, mode, loss, pin, run, compared, explained, margin, derived, result in rows:
        print("  %-12s %-5s %10.3f  %-44s %8d %8.2f %8.1f  %-6s %s" % (stage, mode, loss, pin, compared, margin, derived,
                                                                      result, run))
    if args.table:
        with open(args.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["stage", "mode", "worst_loss_ns", "worst_endpoint", "run", "endpoints_compared",
                             "missing_with_reason", "margin_ns", "derived_margin_ns", "result"])
            for stage, mode, loss, pin, run, compared, explained, margin, derived, result in rows:
                writer.writerow([stage, mode, "%.4f" % loss, pin, run, compared, explained, "%.2f" % margin,
                                 "%.1f" % derived, result])
        print("stage_margins: table in %s" % args.table)

    # Judge every stage and mode
    if errors:
        for error in errors:
            print("FAIL stage_margins: " + error)
        sys.exit(1)
    print("PASS stage_margins: %d stages and modes within their margins in %d runs" % (len(margins), len(args.runs)))


if __name__ == "__main__":
    main()
