#!/usr/bin/env python3
"""Lock-step model of two releases of the XPIC RTL"""

import argparse
import re
import sys
from pathlib import Path

TOP = "xpic"
GATE_MODULE = "xpic_clock_gate"

# Reset of each clock domain inside the top
DOMAIN_RESETS = {"clk": "core_rst_n", "apb_pclk": "apb_rst_n"}

# Planted faults, each a gate whose enable arrives a cycle late
# Each names the file, the generate block holding the gate (or None) and the
# gate instance.
GATE_FAULTS = {
    "phase": ("xpic_averager.v", "g_phase", "u_gate"),
    "frame": ("xpic_despreader.v", None, "u_frame_gate"),
}

# Planted faults, each the first register of a name group loaded a cycle late
REGISTER_FAULTS = {
    "partial": ("xpic_canceller_lane.v", "partial_"),
}

# Planted faults, each a store input whose two halves are swapped
# Each names the file, the store instance, its port and the port's width.
SWAP_FAULTS = {
    "halves": ("xpic.v", "u_segment", "din", 64),
    "pilot": ("xpic.v", "u_pilot", "din", 32),
}

FAULTS = sorted(GATE_FAULTS) + sorted(REGISTER_FAULTS) + sorted(SWAP_FAULTS)


def fail(message):
    print(f"lockstep: {message}", file=sys.stderr)
    sys.exit(1)


def read_sources(folder):
    sources = {path.name: path.read_text() for path in sorted(Path(folder).glob("*.v"))}
    if f"{TOP}.v" not in sources:
        fail(f"{folder} has no {TOP}.v")
    return sources


def module_names(sources):
    names = []
    for text in sources.values():
        names += re.findall(r"^\s*module\s+(\w+)", text, re.M)
    return names


def rename(sources, names, prefix):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return {name: pattern.sub(lambda match: prefix + match.group(1), text) for name, text in sources.items()}


def plant_fault(sources, fault):
    if fault in REGISTER_FAULTS:
        plant_late_register(sources, fault)
        return
    if fault in SWAP_FAULTS:
        plant_swapped_halves(sources, fault)
        return
    file_name, scope, instance = GATE_FAULTS[fault]
    text = sources[file_name]
    start = 0
    if scope:
        found = re.search(r"begin\s*:\s*" + scope + r"\b", text)
        if not found:
            fail(f"fault {fault}: no block {scope} in {file_name}")
        start = found.end()
    found = re.compile(r"^([ \t]*)" + GATE_MODULE + r"\s+" + instance + r"\s*\(", re.M).search(text, start)
    if not found:
        fail(f"fault {fault}: no gate {instance} in {file_name}")
    end = text.index(");", found.end())
    body = text[found.end():end]
    clock = re.search(r"\.clk\s*\((.*)\)\s*,", body)
    enable = re.search(r"\.enable\s*\((.*)\)\s*,", body)
    if not clock or not enable:
        fail(f"fault {fault}: cannot read the pins of {instance}")

    # Register the enable and drive the gate from the copy
    indent = found.group(1)
    late = f"{indent}reg late_enable;\n\n{indent}always @(posedge {clock.group(1)}) begin\n" \
           f"{indent}    late_enable <= {enable.group(1)};\n{indent}end\n\n"
    body = body[:enable.start(1)] + "late_enable" + body[enable.end(1):]
    sources[file_name] = text[:found.start()] + late + text[found.start():found.end()] + body + text[end:]
    print(f"lockstep: fault {fault}, {instance} in {file_name} opens a cycle late")


def blank_comments(text):
    """The text with its comments as spaces, so that offsets still match"""
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def register_declarations(text, start):
    """Names declared as reg or logic from start on, in order, with their type and unpacked range"""
    found = []
    declaration = re.compile(r"\b(?:reg|logic)\b\s*(signed\b)?\s*(\[[^\]]*\])?([^;]*);")
    for match in declaration.finditer(text, start):
        for item in match.group(3).split(","):
            name = re.fullmatch(r"\s*(\w+)\s*((?:\[[^\]]*\]\s*)*)(?:=.*)?", item, re.S)
            if name:
                kind = " ".join(part for part in (match.group(1), match.group(2)) if part)
                found.append((name.group(1), kind, name.group(2).strip(), match))
    return found


def nonblocking_targets(text, name):
    """Offsets of the statements that assign name with <=, alone or in a concatenation"""
    target = re.compile(r"(?:^|(?<=[;)])|(?<=\bbegin)|(?<=\belse)|(?<=:))(\s*)(" + name +
                        r")\b(?=(?:\s*\[[^\]]*\])*\s*<=)", re.M)
    member = re.compile(r"\{[^{}<;]*?\b(" + name + r")\b[^{}<;]*\}(?=\s*<=)")
    offsets = [match.start(2) for match in target.finditer(text)]
    return sorted(offsets + [match.start(1) for match in member.finditer(text)])


def clocked_block(text, offset):
    """Offset and clock of the always block around offset, or None where it is not clocked"""
    blocks = list(re.finditer(r"\b(always|always_ff|initial|function|task)\b", text[:offset]))
    if not blocks or not blocks[-1].group(1).startswith("always"):
        return None
    event = re.compile(r"\s*@\s*\(\s*(?:posedge|negedge)\s+(\w+)").match(text, blocks[-1].end())
    if not event:
        return None
    return blocks[-1].start(), event.group(1)


def plant_late_register(sources, fault):
    file_name, stem = REGISTER_FAULTS[fault]
    if file_name not in sources:
        fail(f"fault {fault}: no {file_name}")
    text = sources[file_name]
    plain = blank_comments(text)
    header = re.search(r"\bmodule\b.*?\);", plain, re.S)
    if not header:
        fail(f"fault {fault}: cannot read the module header of {file_name}")

    # Take the first declared name of the group that a clocked block loads
    names = [entry for entry in register_declarations(plain, header.end()) if entry[0].startswith(stem)]
    if not names:
        fail(f"fault {fault}: no register named {stem}* in {file_name}")
    chosen = None
    for name, kind, dimensions, declaration in names:
        targets = nonblocking_targets(plain, name)
        blocks = {clocked_block(plain, offset) for offset in targets}
        if targets and None not in blocks:
            if len(blocks) != 1:
                fail(f"fault {fault}: {name} is loaded in more than one block")
            chosen = (name, kind, dimensions, declaration, targets, blocks.pop())
            break
    if not chosen:
        fail(f"fault {fault}: {', '.join(entry[0] for entry in names)} in {file_name}, none loaded on a clock edge")
    name, kind, dimensions, declaration, targets, (block, clock) = chosen
    early = f"early_{name}"
    if re.search(r"\b" + early + r"\b", plain):
        fail(f"fault {fault}: {file_name} already has {early}")

    # Load a new register in its place and copy that into it on the next edge
    # Edits go from the end of the file back, so that earlier offsets hold.
    line_start = plain.rfind("\n", 0, declaration.start()) + 1
    indent = re.match(r"[ \t]*", text[line_start:]).group(0)
    block_start = plain.rfind("\n", 0, block) + 1
    block_indent = re.match(r"[ \t]*", text[block_start:]).group(0)
    edits = [(offset, len(name), early) for offset in targets]
    edits.append((block_start, 0, f"{block_indent}always @(posedge {clock}) begin\n"
                                  f"{block_indent}    {name} <= {early};\n{block_indent}end\n\n"))
    edits.append((declaration.end(), 0, f"\n{indent}reg {kind + ' ' if kind else ''}{early}"
                                        f"{' ' + dimensions if dimensions else ''};"))
    for offset, length, new in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:offset] + new + text[offset + length:]
    sources[file_name] = text
    print(f"lockstep: fault {fault}, {name} in {file_name} loads a cycle late on {clock}")


def plant_swapped_halves(sources, fault):
    file_name, instance, port, width = SWAP_FAULTS[fault]
    if file_name not in sources:
        fail(f"fault {fault}: no {file_name}")
    text = sources[file_name]
    found = re.compile(r"^([ \t]*)(\w+)\s+" + instance + r"\s*\(", re.M).search(text)
    if not found:
        fail(f"fault {fault}: no instance {instance} in {file_name}")
    end = text.index(");", found.end())
    body = text[found.end():end]
    connection = re.search(r"\." + port + r"\s*\((.*)\)", body)
    if not connection:
        fail(f"fault {fault}: cannot read the pin {port} of {instance}")
    module = found.group(2)
    declared = [re.search(r"\b(?:input|output)\s+(?:wire|reg)?\s*\[(\d+):0\]\s*" + port + r"\b", other)
                for other in sources.values() if re.search(r"^\s*module\s+" + module + r"\b", other, re.M)]
    if not declared or not declared[0]:
        fail(f"fault {fault}: cannot read the width of {module}.{port}")
    if int(declared[0].group(1)) + 1 != width:
        fail(f"fault {fault}: {module}.{port} is {int(declared[0].group(1)) + 1} bits wide, not {width}")
    word = f"swapped_{port}"
    if re.search(r"\b" + word + r"\b", text):
        fail(f"fault {fault}: {file_name} already has {word}")

    # Take the connection through a wire and swap its halves at the pin
    indent = found.group(1)
    half = width // 2
    body = body[:connection.start(1)] + f"{{{word}[{half - 1}:0], {word}[{width - 1}:{half}]}}" + \
        body[connection.end(1):]
    declaration = f"{indent}wire [{width - 1}:0] {word} = {connection.group(1)};\n\n"
    sources[file_name] = text[:found.start()] + declaration + text[found.start():found.end()] + body + text[end:]
    print(f"lockstep: fault {fault}, {instance} in {file_name} takes {port} with its halves swapped")


def gate_instances(sources):
    """Clock gate instances by module, with generate loops expanded, and their clocks"""
    gates = {}
    for text in sources.values():
        module = None
        loop = None
        gate = None
        for line in text.splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                gates.setdefault(module, [])
            found = re.match(r"\s*for\s*\(\s*\w+\s*=\s*0\s*;\s*\w+\s*<\s*(\w+)\s*;.*begin\s*:\s*(\w+)", line)
            if found:
                loop = (found.group(2), found.group(1))
            if re.match(r"\s*endgenerate", line):
                loop = None
            found = re.match(r"\s*" + GATE_MODULE + r"\s+(\w+)\s*\(", line)
            if found and module:
                gate = (loop, found.group(1))
            found = re.match(r"\s*\.clk\s*\((\w+)\)", line)
            if found and gate:
                gates[module].append(gate + (found.group(1),))
                gate = None
    return gates


def top_instances(top_text):
    """Instance of each unit at the top, outside generate blocks"""
    instances = {}
    depth = 0
    for line in top_text.splitlines():
        if re.match(r"\s*generate\b", line):
            depth += 1
        elif re.match(r"\s*endgenerate\b", line):
            depth -= 1
        found = re.match(r"\s*(xpic_\w+)\s*(?:#\s*\(.*\))?\s*(u_\w+)\s*\(", line)
        if found and depth == 0:
            instances.setdefault(found.group(1), []).append(found.group(2))
    return instances


def new_gates(golden, candidate):
    """Hierarchical names of the candidate's clock gates that the golden lacks"""
    old = gate_instances(golden)
    new = gate_instances(candidate)
    instances = top_instances(candidate[f"{TOP}.v"])
    paths = []
    for module, gates in new.items():
        added = [gate for gate in gates if gate not in old.get(module, [])]
        if not added:
            continue
        if len(instances.get(module, [])) != 1:
            fail(f"{module} has new clock gates ({', '.join(gate[1] for gate in added)}) "
                 f"but is not instantiated once at the top")
        for loop, name, clock in added:
            if clock not in DOMAIN_RESETS:
                fail(f"{module}.{name} runs on {clock}, which has no known reset")
            if loop is None:
                paths.append((f"{instances[module][0]}.{name}", clock))
                continue
            block, count = loop
            if not count.isdigit():
                fail(f"{module}: loop {block} has no fixed count")
            paths += [(f"{instances[module][0]}.{block}[{index}].{name}", clock) for index in range(int(count))]
    return paths


def top_ports(top_text):
    header = re.search(r"module\s+" + TOP + r"\s*#\s*\((.*?)\)\s*\((.*?)\);", top_text, re.S)
    if not header:
        fail(f"cannot read the header of {TOP}")
    parameters = re.findall(r"parameter\s+(\w+)\s*=\s*([^,\s]+)", header.group(1))
    ports = re.findall(r"(input|output)\s+wire\s*(\[[^\]]*\])?\s*(\w+)", header.group(2))
    if not parameters or not ports:
        fail(f"cannot read the parameters and ports of {TOP}")
    return parameters, ports


def prefix(release):
    return "r" + release.replace(".", "")


def wrapper(parameters, ports, gates, releases):
    golden, candidate = releases
    first, second = prefix(golden), prefix(candidate)
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = [f"// Lock-step of release {golden} and release {candidate}", "", f"module {TOP} #("]
    lines += [",\n".join(f"    parameter {name} = {value}" for name, value in parameters), ") ("]
    lines += [",\n".join(f"    {direction:<6} wire {width:<22}{name}" for direction, width, name in ports), ");", ""]
    lines += [f"    wire {width:<22}{first}_{name};" for width, name in outputs]
    lines.append("")

    # Both releases on the same inputs
    overrides = ", ".join(f".{name}({name})" for name, _ in parameters)
    for name_prefix, connect in ((first, f"{first}_"), (second, "")):
        lines.append(f"    {name_prefix}_{TOP} #({overrides}) u_{name_prefix} (")
        lines.append(",\n".join(
            f"        .{name:<17}({connect + name if direction == 'output' else name})"
            for direction, _, name in ports))
        lines += ["    );", ""]

    # Compare every output at each rising edge of both clocks
    # Scan shift is left out, because the requirement holds with scan_en low.
    lines += [
        "    longint clk_edges = 0;",
        "    longint apb_edges = 0;",
        "    longint shift_edges = 0;",
        "",
        "    function automatic bit compare(input string clock);",
        "        if (scan_en !== 1'b0) begin",
        "            shift_edges++;",
        "            return 1'b0;",
        "        end",
    ]
    for width, name in outputs:
        lines += [
            f"        if ({first}_{name} !== {name}) begin",
            f"            $error(\"lockstep: %0t at %0s: {name} differs, release {golden} %h, release {candidate} %h\", "
            f"$realtime, clock, {first}_{name}, {name});",
            "            $finish;",
            "        end",
        ]
    lines += [
        "        return 1'b1;",
        "    endfunction",
        "",
        "    always @(posedge clk) if (compare(\"clk\")) clk_edges++;",
        "    always @(posedge apb_pclk) if (compare(\"apb_pclk\")) apb_edges++;",
        "",
    ]

    # Count the openings of the new clock gates, and those out of reset
    if gates:
        lines += [f"    longint gate_opens [0:{len(gates) - 1}] = '{{default: 0}};",
                  f"    longint gate_runs [0:{len(gates) - 1}] = '{{default: 0}};", ""]
        for index, (path, clock) in enumerate(gates):
            lines += [
                f"    always @(posedge u_{second}.{path}.gated_clk) begin",
                f"        if (u_{second}.{path}.gated_clk === 1'b1 && scan_en === 1'b0) begin",
                f"            gate_opens[{index}]++;",
                f"            if (u_{second}.{DOMAIN_RESETS[clock]} === 1'b1) gate_runs[{index}]++;",
                "        end",
                "    end",
            ]
        lines.append("")
    lines.append("    final begin")
    lines.append("        $display(\"lockstep: compared %0d clk edges and %0d apb_pclk edges, "
                 "%0d edges left out in scan shift\", clk_edges, apb_edges, shift_edges);")
    for index, (path, clock) in enumerate(gates):
        lines.append(f"        $display(\"lockstep: gate {path} opened %0d times, %0d out of reset\", "
                     f"gate_opens[{index}], gate_runs[{index}]);")
    lines += ["    end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True, help="golden RTL folder")
    parser.add_argument("--candidate", required=True, help="candidate RTL folder")
    parser.add_argument("--releases", nargs=2, default=["2.1", "2.2"], metavar=("GOLDEN", "CANDIDATE"),
                        help="release numbers, which give the module prefixes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=FAULTS, help="plant a fault in the candidate")
    parser.add_argument("--dropped", nargs="*", default=[], metavar="MODULE",
                        help="modules of the golden that the candidate may lack")
    args = parser.parse_args()
    golden_release, candidate_release = args.releases
    if prefix(golden_release) == prefix(candidate_release):
        fail("the two releases need different numbers")

    golden = read_sources(args.golden)
    candidate = read_sources(args.candidate)
    golden_names = module_names(golden)
    candidate_names = module_names(candidate)
    missing = sorted(set(golden_names) - set(candidate_names) - set(args.dropped))
    if missing:
        fail(f"release {candidate_release} lacks {', '.join(missing)}")
    dropped = sorted(set(golden_names) - set(candidate_names))
    if dropped:
        print(f"lockstep: modules dropped in release {candidate_release}: {', '.join(dropped)}")
    added = sorted(set(candidate_names) - set(golden_names))
    if added:
        print(f"lockstep: modules new in release {candidate_release}: {', '.join(added)}")
    parameters, ports = top_ports(candidate[f"{TOP}.v"])
    if (parameters, ports) != top_ports(golden[f"{TOP}.v"]):
        fail(f"{TOP} has other parameters or ports in release {candidate_release}")

    gates = new_gates(golden, candidate)
    print(f"lockstep: {len(gates)} new clock gates in release {candidate_release}")
    if args.fault:
        plant_fault(candidate, args.fault)

    # Write the renamed copies and the wrapper
    out = Path(args.out)
    files = []
    for release, sources, names in ((golden_release, golden, golden_names),
                                    (candidate_release, candidate, candidate_names)):
        folder = out / prefix(release)
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.v"):
            old.unlink()
        for name, text in rename(sources, names, prefix(release) + "_").items():
            (folder / name).write_text(text)
            files.append(folder / name)
    (out / "xpic_lockstep.v").write_text(wrapper(parameters, ports, gates, args.releases))
    files.append(out / "xpic_lockstep.v")
    (out / "rtl.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    (out / "gates.txt").write_text("".join(f"{path} {clock}\n" for path, clock in gates))
    print(f"lockstep: {len(files)} files in {out}")


if __name__ == "__main__":
    main()
