#!/usr/bin/env python3
"""Lock-step run summary"""

import argparse
import re
import sys
from pathlib import Path

COMPARED = re.compile(r"^lockstep: compared (\d+) clk edges and (\d+) apb_pclk edges, (\d+) edges left out")
GATE = re.compile(r"^lockstep: gate (\S+) opened (\d+) times, (\d+) out of reset")
DIFFERS = re.compile(r"lockstep: ([\d.]+ ?\w*) at (\w+): (\w+) differs, release ([\d.]+) (\S+), release ([\d.]+) (\S+)")
PASS = re.compile(r"^(BENCH PASS|lockstep_tb: PASS)$")


def read_run(log):
    run = {"name": log.parent.name, "compared": None, "gates": {}, "differs": None, "passed": False}
    for line in log.read_text(errors="replace").splitlines():
        found = COMPARED.match(line)
        if found:
            run["compared"] = tuple(int(value) for value in found.groups())
        found = GATE.match(line)
        if found:
            run["gates"][found.group(1)] = (int(found.group(2)), int(found.group(3)))
        found = DIFFERS.search(line)
        if found and not run["differs"]:
            run["differs"] = found.groups()
        if PASS.match(line):
            run["passed"] = True
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="folder of the run folders")
    parser.add_argument("--gates", help="gate list of the model, to check that every gate is counted")
    parser.add_argument("--expect", choices=["pass", "fault"], required=True)
    args = parser.parse_args()

    logs = sorted(Path(args.runs).glob("*/sim.log"))
    if not logs:
        print(f"lockstep: no runs in {args.runs}")
        return 1
    runs = [read_run(log) for log in logs]

    # One line a run
    problems = []
    clk_total = apb_total = 0
    print(f"{'run':<24} {'clk edges':>10} {'apb edges':>10} {'in shift':>9}  result")
    for run in runs:
        if run["differs"]:
            time, clock, port, golden, golden_value, candidate, candidate_value = run["differs"]
            result = f"{port} differs at {time} ({clock}), release {golden} {golden_value}, " \
                     f"release {candidate} {candidate_value}"
        elif run["compared"] is None:
            result = "no comparison reported"
        else:
            result = "PASS" if run["passed"] else "no PASS line"
        clk, apb, shift = run["compared"] or (0, 0, 0)
        clk_total += clk
        apb_total += apb
        print(f"{run['name']:<24} {clk:>10} {apb:>10} {shift:>9}  {result}")
        if args.expect == "pass" and (result != "PASS" or clk == 0 or apb == 0):
            problems.append(f"{run['name']}: {result}")
    print(f"{'all runs':<24} {clk_total:>10} {apb_total:>10}")

    if args.expect == "fault":
        caught = [run["name"] for run in runs if run["differs"]]
        if not caught:
            print("lockstep: the planted fault was caught by no run")
            return 1
        print(f"lockstep: the planted fault was caught by {len(caught)} of {len(runs)} runs: {', '.join(caught)}")
        return 0

    # Gate openings over all runs, out of reset and in total
    names = [line.split()[0] for line in Path(args.gates).read_text().splitlines()] if args.gates else []
    totals = {}
    for run in runs:
        for name, (opens, out_of_reset) in run["gates"].items():
            total = totals.setdefault(name, [0, 0, 0])
            total[0] += opens
            total[1] += out_of_reset
            total[2] += out_of_reset > 0
        missing = [name for name in names if name not in run["gates"]]
        if missing:
            problems.append(f"{run['name']}: {len(missing)} gates not counted, {missing[0]} first")
    if not names and not totals:
        print("\nlockstep: no new clock gates to count")
    else:
        print(f"\n{'gate':<36} {'opened':>9} {'out of reset':>13} {'runs':>5}")
    for name in names or sorted(totals):
        opens, out_of_reset, used = totals.get(name, [0, 0, 0])
        print(f"{name:<36} {opens:>9} {out_of_reset:>13} {used:>5}")
        if out_of_reset == 0:
            problems.append(f"gate {name} never opened out of reset")

    for problem in problems:
        print(f"lockstep: FAIL {problem}")
    if problems:
        return 1
    print(f"lockstep: {len(runs)} runs agree at every compared edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
