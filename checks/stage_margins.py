#!/usr/bin/env python3
# Setup margin per stage

import argparse
import csv
import os
import sys


def fail(message):
    print("FAIL stage_margins: " + message)
    sys.exit(1)


def read_slack(path):
    if not os.path.isfile(path):
        fail("no endpoint slack file " + path)
    slack = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["endpoint", "slack_ns"]:
            fail("%s does not start with endpoint,slack_ns" % path)
        for row in reader:
            try:
                slack[row["endpoint"]] = float(row["slack_ns"])
            except (TypeError, ValueError):
                fail("bad slack in %s: %s" % (path, row))
    if not slack:
        fail("no endpoints in " + path)
    return slack


def read_margins(path):
    if not os.path.isfile(path):
        fail("no margin table " + path)
    margins = []
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    for row in csv.DictReader(lines):
        try:
            margin = float(row["margin_ns"])
        except (KeyError, TypeError, ValueError):
            fail("bad row in %s: %s" % (path, row))
        if not (row.get("reason") or "").strip():
            fail("stage %s has no reason in %s" % (row["stage"], path))
        margins.append((row["stage"], margin))
    if not margins:
        fail("no stages in " + path)
    return margins


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--reference", default="finish")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    # Read the routed, extracted slack
    reference_file = os.path.join(args.run, args.reference, "endpoint_slack.csv")
    print("stage_margins: reference %s" % reference_file)
    reference = read_slack(reference_file)
    margins = read_margins(args.margins)
    print("stage_margins: %d endpoints in the reference, %d stages in %s" % (len(reference), len(margins), args.margins))

    # Compare each stage with the reference
    results = []
    for stage, margin in margins:
        slack = read_slack(os.path.join(args.run, stage, "endpoint_slack.csv"))
        common = [pin for pin in slack if pin in reference]
        if not common:
            fail("%s shares no endpoint with %s" % (stage, args.reference))
        losses = sorted(((slack[pin] - reference[pin], pin) for pin in common), reverse=True)
        over = [item for item in losses if item[0] > margin]
        results.append((stage, margin, len(common), len(slack) - len(common), losses, over))
        print("stage_margins: %-13s %6d endpoints (%d not in the reference), worst loss %.3f ns at %s, margin %.3f ns, %d over"
              % (stage, len(common), len(slack) - len(common), losses[0][0], losses[0][1], margin, len(over)))
        for loss, pin in over[:5]:
            print("  %s: %s loses %.3f ns (%.3f to %.3f)" % (stage, pin, loss, slack[pin], reference[pin]))
    missing = set(reference)
    for stage, margin in margins:
        missing -= set(read_slack(os.path.join(args.run, stage, "endpoint_slack.csv")))
    if missing:
        print("stage_margins: %d reference endpoints are in no stage, such as %s" % (len(missing), sorted(missing)[0]))

    # Write the table
    with open(args.table, "w") as handle:
        handle.write("stage,margin_ns,endpoints,worst_loss_ns,worst_endpoint,p99_loss_ns,median_loss_ns,over_margin\n")
        for stage, margin, count, extra, losses, over in results:
            values = [item[0] for item in losses]
            handle.write("%s,%.3f,%d,%.4f,%s,%.4f,%.4f,%d\n" % (stage, margin, count, losses[0][0], losses[0][1],
                                                                percentile(values, 0.99), percentile(values, 0.5), len(over)))
    print("stage_margins: table in %s" % args.table)

    # Judge every stage
    failed = [stage for stage, margin, count, extra, losses, over in results if over]
    if failed:
        print("FAIL stage_margins: endpoints lose more than the margin after %s" % " ".join(failed))
        sys.exit(1)
    print("PASS stage_margins: %d stages within their margins" % len(results))


if __name__ == "__main__":
    main()
