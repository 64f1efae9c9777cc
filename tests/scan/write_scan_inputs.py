#!/usr/bin/env python3
# Scan shift inputs

import argparse
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^chain (\d+): (\S+), (\d+) flops")
MACRO_LINE = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
SCAN_FLOP_LINE = re.compile(r"^\s*sg13g2_sdf\w+\s")
CLOCKS = {"clk": 0, "apb_pclk": 1}


def fail(message):
    print(f"write_scan_inputs: FAIL, {message}")
    sys.exit(1)


def read_chains(report):
    chains = {}
    for line in report.read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            index, clock, length = int(match[1]), match[2], int(match[3])
            if clock not in CLOCKS:
                fail(f"chain {index} is on {clock}, which is neither clk nor apb_pclk")
            chains[index] = (clock, length)
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"{report} lists chains {sorted(chains)}")
    return [chains[index] for index in range(len(chains))]


def read_netlist(netlist):
    macros = []
    scan_flops = 0
    ports = ""
    for line in netlist.read_text().splitlines():
        match = MACRO_LINE.match(line)
        if match:
            macros.append(match[2])
        elif SCAN_FLOP_LINE.match(line):
            scan_flops += 1
        elif re.match(r"^\s*(input|output)\s", line):
            ports += line + "\n"
    return macros, scan_flops, ports


def reference(name):
    # Escaped names need the trailing space before the next dot
    return f"dut.{name} .A_MEN" if name.startswith("\\") else f"dut.{name}.A_MEN"


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench's inputs.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="chain report of the stitching stage")
    parser.add_argument("--models", type=Path, nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--testbench", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.testbench, *args.models]:
        if not path.is_file():
            fail(f"{path} is missing")

    # Read the intended chains and the netlist
    chains = read_chains(args.chains)
    macros, scan_flops, ports = read_netlist(args.netlist)
    print(f"write_scan_inputs: {len(chains)} chains in {args.chains}")
    print(f"write_scan_inputs: {scan_flops} scan flip-flops and {len(macros)} SRAMs in {args.netlist}")

    # Check that every scan flip-flop is on a chain
    total = sum(length for _, length in chains)
    if total != scan_flops:
        fail(f"the chains hold {total} flip-flops, the netlist has {scan_flops}")
    if not macros:
        fail("the netlist has no SRAM")
    width = len(chains) - 1
    for port in ("scan_in", "scan_out"):
        if not re.search(rf"\[{width}:0\] {port};", ports):
            fail(f"the netlist has no {port}[{width}:0]")

    # Take the lane count from the width of the input stream
    match = re.search(r"input \[(\d+):0\] s_axis_tdata;", ports)
    if not match or (int(match[1]) + 1) % 40:
        fail("the netlist has no s_axis_tdata of 40 bits a lane")
    lanes = (int(match[1]) + 1) // 40

    # Write the chain table and the SRAM enables
    lengths = ", ".join(str(length) for _, length in chains)
    domains = ", ".join(str(CLOCKS[clock]) for clock, _ in chains)
    names = ",\n    ".join(f'"{name.lstrip(chr(92))}"' for name in macros)
    enables = ",\n    ".join(reference(name) for name in reversed(macros))
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "scan_chains.svh").write_text(
        f"localparam int LANES = {lanes};\n"
        f"localparam int CHAIN_COUNT = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_ON_APB [CHAIN_COUNT] = '{{{domains}}};\n"
        f"localparam int MACRO_COUNT = {len(macros)};\n"
        f"localparam string MACRO_NAME [MACRO_COUNT] = '{{\n    {names}}};\n"
        f"wire [MACRO_COUNT-1:0] macro_enable = {{\n    {enables}}};\n"
    )

    # Write the source list, models first
    sources = [*args.models, args.netlist, args.testbench]
    (args.out / "sources.f").write_text("".join(f"{path.resolve()}\n" for path in sources))
    print(f"write_scan_inputs: {lanes} lanes")
    for index, (clock, length) in enumerate(chains):
        print(f"write_scan_inputs: chain {index} on {clock}, {length} flip-flops")
    print(f"write_scan_inputs: wrote {args.out}/scan_chains.svh and {args.out}/sources.f")


if __name__ == "__main__":
    main()
