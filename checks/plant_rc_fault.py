#!/usr/bin/env python3
# Spaced-net capacitance fault

import argparse
import os
import re
import sys


def fail(message):
    print("FAIL plant_rc_fault: " + message)
    sys.exit(1)


def read_rule_nets(path, rule):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail("no NETS section in " + path)
    nets = set()
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        found = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", statement)
        if found and found.group(1) == rule:
            nets.add(tokens[1].replace("\\", ""))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rule", default="long_net")
    parser.add_argument("--factor", type=float, default=1.3)
    args = parser.parse_args()
    for path in (args.def_file, args.spef):
        if not os.path.isfile(path):
            fail("no file " + path)

    # Find the nets that carry the rule
    spaced = read_rule_nets(args.def_file, args.rule)
    if not spaced:
        fail("no net carries the %s rule in %s" % (args.rule, args.def_file))
    print("plant_rc_fault: %d nets carry the %s rule in %s" % (len(spaced), args.rule, args.def_file))

    # Copy the SPEF with those nets' capacitance scaled
    # Only the numbers change, so every value stays in the SPEF's own C_UNIT.
    # A coupling capacitor to an unspaced net is scaled in the spaced net's
    # section alone, so the copy suits a check of net totals and not timing.
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    names = {}
    scaled = 0
    nets = 0
    in_spaced = False
    in_cap = False
    with open(args.spef) as source, open(args.out, "w") as copy:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                nets += 1
                in_spaced = names.get(fields[1], fields[1]).replace("\\", "") in spaced
                in_cap = False
                if in_spaced:
                    scaled += 1
                    line = "*D_NET %s %.6g\n" % (fields[1], float(fields[2]) * args.factor)
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
                found = re.match(r"^(\*\d+)\s+(\S+)", line)
                if found and not nets:
                    names[found.group(1)] = found.group(2)
            elif in_spaced and in_cap and line.strip():
                fields = line.split()
                fields[-1] = "%.6g" % (float(fields[-1]) * args.factor)
                line = " ".join(fields) + "\n"
            copy.write(line)

    if not scaled:
        fail("none of the %d nets of the %s rule is in %s" % (len(spaced), args.rule, args.spef))
    print("plant_rc_fault: capacitance of %d of %d SPEF nets scaled by %g in %s"
          % (scaled, nets, args.factor, args.out))


if __name__ == "__main__":
    main()
