#!/usr/bin/env python3
"""Copy release 3.0's RTL with one planted fault for the held-term checker.

write_in_hold moves one correlator write of both segment stores into the
cycle between store 0's read of entry 1 and the take of its term 1: the
write is raised in the cycle of read index 5, so the stores are written at
the edge between that read and the take. write_at_read raises it in the cycle
of read index 4 instead, so store 0's read of entry 1 is lost to the write
while the pass goes on to deliver its result. A fault whose text is not found
exactly once stops the script, so no copy stands without its fault.
"""

import argparse
import shutil
import sys
from pathlib import Path

ANCHOR = "    // Drive the store ports, correlator writes first\n"
INDEX = {"write_in_hold": 5, "write_at_read": 4}
DRIVES = (
    "seg_men[i] <= seg_wr_valid | (reading & (read_index[1:0] == 2 * i));",
    "seg_wen[i] <= seg_wr_valid;",
    "seg_ren[i] <= ~seg_wr_valid & reading & (read_index[1:0] == 2 * i);",
    "if (seg_wr_valid)\n                seg_addr[9*i +: 9] <= seg_wr_addr;",
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="folder of the release's patched RTL")
    parser.add_argument("--fault", required=True, choices=sorted(INDEX))
    parser.add_argument("--out", required=True, help="new folder for the copy")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.rtl, out)
    averager = out / "xpic_averager.v"
    text = averager.read_text()

    def replace_once(old, new):
        nonlocal text
        if text.count(old) != 1:
            raise SystemExit(f"plant: {args.fault}: {old.splitlines()[0].strip()!r} found {text.count(old)} times")
        text = text.replace(old, new)

    replace_once(ANCHOR, f"    // Planted fault {args.fault}: one more write\n"
                         f"    wire moved_write = reading & (read_index == 11'd{INDEX[args.fault]});\n\n" + ANCHOR)
    for drive in DRIVES:
        replace_once(drive, drive.replace("seg_wr_valid", "(seg_wr_valid | moved_write)"))
    averager.write_text(text)
    print(f"plant: fault {args.fault} in {averager}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
