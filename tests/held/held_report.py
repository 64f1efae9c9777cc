#!/usr/bin/env python3
"""Report the held-term checker's runs of release 3.0's bench.

Reads the log of every bench run of the design file below --runs. With
--expect pass, every run must pass with the bench's PASS line and the
checker's count line and no failure of the checker, and the runs together
must have watched at least one take of each held term. With --expect fault,
at least one run must fail with the checker's own message, and the make call
must have failed. A run whose log is missing or unreadable fails either way.
"""

import argparse
import json
import re
import sys
from pathlib import Path

COUNT = re.compile(r"^HELD: (\d+) takes of term 1 and (\d+) of term 3 watched, (\d+) segment reads lost to a write$")
FAIL = re.compile(r"^HELD FAIL: ")
PASS = re.compile(r"^BENCH PASS$")


def run_names(design):
    names = []
    for plusargs in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        first = plusargs.split()[0]
        if not first.startswith("+test="):
            raise SystemExit(f"held: run {plusargs!r} has no +test= first")
        names.append(first[len("+test="):])
    return names


def read_run(log):
    """Return (passed, counts or None, failure lines) of one run's log."""
    lines = log.read_text(errors="replace").splitlines()
    counts = None
    for line in lines:
        match = COUNT.match(line)
        if match:
            if counts is not None:
                raise ValueError("two count lines")
            counts = tuple(int(group) for group in match.groups())
    failures = [line for line in lines if FAIL.match(line)]
    passed = any(PASS.match(line) for line in lines)
    return passed, counts, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file whose bench runs were run")
    parser.add_argument("--runs", required=True, help="folder holding bench_RUN/sim.log")
    parser.add_argument("--status", type=int, required=True, help="exit status of the make call")
    parser.add_argument("--expect", choices=("pass", "fault"), required=True)
    args = parser.parse_args()

    names = run_names(args.design)
    problems = []
    caught = []
    totals = [0, 0, 0]
    print(f"{'run':<14} {'result':<8} {'term 1':>7} {'term 3':>7} {'lost':>5}")
    for name in names:
        log = Path(args.runs) / f"bench_{name}" / "sim.log"
        if not log.is_file():
            problems.append(f"{name}: no log {log}")
            print(f"{name:<14} {'no log':<8}")
            continue
        try:
            passed, counts, failures = read_run(log)
        except ValueError as error:
            problems.append(f"{name}: {error} in {log}")
            continue
        if failures:
            caught.append(name)
            print(f"{name:<14} {'caught':<8}  {failures[0]}")
            continue
        if counts is None:
            problems.append(f"{name}: no count line of the checker in {log}")
            print(f"{name:<14} {'no count':<8}")
            continue
        for position, value in enumerate(counts):
            totals[position] += value
        result = "pass" if passed else "fail"
        if not passed and args.expect == "pass":
            problems.append(f"{name}: the bench failed, see {log}")
        print(f"{name:<14} {result:<8} {counts[0]:>7} {counts[1]:>7} {counts[2]:>5}")
    print(f"{'total':<14} {'':<8} {totals[0]:>7} {totals[1]:>7} {totals[2]:>5}")

    if args.expect == "pass":
        if caught:
            problems.append(f"the checker failed in {', '.join(caught)}")
        if args.status != 0:
            problems.append(f"the make call ended with status {args.status}")
        if totals[0] == 0 or totals[1] == 0:
            problems.append("the runs watched no take of term 1 or of term 3")
    else:
        if not caught:
            problems.append("no run failed with the checker's own message")
        if args.status == 0:
            problems.append("the make call passed")
    for problem in problems:
        print(f"held: {problem}")
    if problems:
        print(f"held: FAIL ({args.expect} expected)")
        return 1
    if args.expect == "pass":
        print(f"held: PASS, {len(names)} runs, {totals[0]} + {totals[1]} held takes watched, "
              f"{totals[2]} reads lost to a write")
    else:
        print(f"held: fault caught in {len(caught)} of {len(names)} runs: {', '.join(caught)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
