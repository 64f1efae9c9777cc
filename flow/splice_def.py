#!/usr/bin/env python3
# Splice rerouted nets into a DEF

import argparse
import re
import sys


def read_nets(text):
    """Split a DEF into the text before NETS, its statements by name, and the text after."""
    found = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not found:
        sys.exit("splice_def: no NETS section")
    nets = {}
    name = None
    for line in found[2].splitlines(keepends=True):
        if line.startswith("    - "):
            name = line.split()[1]
            if name in nets:
                sys.exit(f"splice_def: net {name} is listed twice")
            nets[name] = line
        elif name is None:
            sys.exit(f"splice_def: cannot read the line '{line.rstrip()}'")
        else:
            nets[name] += line
    if len(nets) != int(found[1]):
        sys.exit(f"splice_def: NETS says {found[1]} nets and holds {len(nets)}")
    return text[:found.start()], nets, text[found.end():]


def components(text):
    found = re.search(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS\n", text, re.M | re.S)
    if not found:
        sys.exit("splice_def: no COMPONENTS section")
    return found[0]


def write_nets(head, nets, tail):
    return f"{head}NETS {len(nets)} ;\n{''.join(nets.values())}END NETS\n{tail}"


def splice(start_text, routed_text, changed):
    """Take the changed nets' statements from the routed DEF into the start."""
    if components(start_text) != components(routed_text):
        sys.exit("splice_def: the routed DEF's cells differ from the start's")
    head, nets, tail = read_nets(start_text)
    _, routed, _ = read_nets(routed_text)
    missing = [name for name in changed if name not in routed]
    if missing:
        sys.exit(f"splice_def: the routed DEF lacks {', '.join(missing)}")
    spliced = {name: routed[name] if name in changed else statement for name, statement in nets.items()}

    # Set each new net after its predecessor in the routed DEF
    order = list(routed)
    for name in changed:
        if name in spliced:
            continue
        before = [other for other in order[:order.index(name)] if other in spliced]
        names = list(spliced)
        names.insert(names.index(before[-1]) + 1 if before else 0, name)
        spliced = {key: routed[key] if key == name else spliced[key] for key in names}
    return write_nets(head, spliced, tail)


def split_statement(statement):
    """(pins, wiring) of one net's statement."""
    pins, _, wiring = statement.partition("+ ROUTED")
    return " ".join(pins.split()), wiring


def compare(start_text, final_text, changed):
    """List the nets that differ, and each difference that the changed nets do not explain."""
    start_head, start_nets, start_tail = read_nets(start_text)
    final_head, final_nets, final_tail = read_nets(final_text)
    faults = []
    if start_head != final_head or start_tail != final_tail:
        faults.append("text outside NETS differs")
    rows = []
    for name in sorted(start_nets.keys() | final_nets.keys()):
        if start_nets.get(name) == final_nets.get(name):
            continue
        if name not in start_nets:
            what = "added"
        elif name not in final_nets:
            what = "removed"
        else:
            was, now = split_statement(start_nets[name]), split_statement(final_nets[name])
            what = " and ".join(word for word, old, new in zip(("pins", "wiring"), was, now) if old != new)
        rows.append((name, what))
        if name not in changed:
            faults.append(f"{name} is not a changed net")
    for name in changed:
        if name not in dict(rows):
            faults.append(f"{name} is unchanged")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Splice rerouted nets into a DEF and list what differs from the start.")
    parser.add_argument("--start", required=True, help="the original DEF")
    parser.add_argument("--routed", help="the trial session's DEF; without it, --out is only compared")
    parser.add_argument("--nets", required=True, help="file with the changed nets' names, one a line")
    parser.add_argument("--out", required=True, help="the spliced DEF")
    parser.add_argument("--report", help="file for the list of nets that differ")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        sys.exit(f"splice_def: no net in {args.nets}")
    with open(args.start) as handle:
        start_text = handle.read()

    if args.routed:
        with open(args.routed) as handle:
            routed_text = handle.read()
        print(f"splice_def: taking {len(changed)} nets from {args.routed}")
        with open(args.out, "w") as handle:
            handle.write(splice(start_text, routed_text, changed))
        print(f"splice_def: wrote {args.out}")

    with open(args.out) as handle:
        final_text = handle.read()
    rows, faults = compare(start_text, final_text, changed)
    lines = [f"net {name}: {what}" for name, what in rows]
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"splice_def: {len(rows)} nets differ from the start, {len(faults)} faults")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
