#!/usr/bin/env python3
"""Functional ECO change list from two synthesized netlists"""

import argparse
import random
import re
import sys

sys.setrecursionlimit(100000)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

# Output pins of the kit's cells and SRAMs
OUTPUT_PINS = re.compile(r"^(Y|X|Q|Q_N|GCLK|L_HI|L_LO|A_DOUT(\[\d+\])?)$")

# Cells whose outputs start and end a cone
BOUNDARY = re.compile(r"^(sg13g2_(s?dfr|dfb|dll|dlh|slgcp|sdf)|RM_IHPSG13)")
TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
CLOCK_PINS = {"CLK", "A_CLK"}
BUS_BIT = re.compile(r"^(.*)\[(\d+)\](\$.*)?$")

# Scan twins of the synthesized flops
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def clean(name):
    if name.startswith("\\"):
        return name[1:]
    return name


class Netlist:
    """One flat module: ports, nets and instances, each pin as a list of bits"""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]
        self.tokens = tokens
        self.position = 0
        self.parse()
        self.connect()

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SystemExit(f"eco_netlist: {self.path}: expected '{expected}', read '{token}'")
        self.position += 1
        return token

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits_of(self, name, bit_range):
        if bit_range is None:
            return [name]
        msb, lsb = bit_range
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        """Return the bits of an expression, most significant first"""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise SystemExit(f"eco_netlist: {self.path}: bad concatenation at '{token}'")
        match = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)$", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
            return ["1'b%d" % ((value >> index) & 1) for index in range(width - 1, -1, -1)]
        name = clean(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return self.bits_of(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in self.widths and self.widths[name] is not None:
            return self.bits_of(name, self.widths[name])
        return [name]

    def parse(self):
        while self.take() != "module":
            pass
        self.name = clean(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                bit_range = self.parse_range()
                while True:
                    name = clean(self.take())
                    self.widths[name] = bit_range
                    if token != "wire":
                        for bit in self.bits_of(name, bit_range):
                            self.ports[bit] = token
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                for target, source in zip(left, right):
                    self.instances[f"assign {target}"] = ("assign", {"A": [source], "Y": [target]})
                continue
            master = token
            name = clean(self.take())
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = self.parse_expression() if self.peek() != ")" else []
                self.take(")")
                pins[pin] = bits
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.instances[name] = (master, pins)

    def pin_bits(self, pins):
        """Name each connected bit of each pin as the cell's pin"""
        for pin, bits in pins.items():
            if len(bits) == 1:
                yield pin, bits[0]
            else:
                for index, bit in enumerate(bits):
                    yield f"{pin}[{len(bits) - 1 - index}]", bit

    def connect(self):
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
        for name, (master, pins) in self.instances.items():
            for pin, bit in self.pin_bits(pins):
                output = pin == "Y" if master == "assign" else bool(OUTPUT_PINS.match(pin))
                if output:
                    if bit in self.driver:
                        raise SystemExit(f"eco_netlist: {self.path}: {bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))

    def inputs(self, name):
        master, pins = self.instances[name]
        return [(pin, bit) for pin, bit in self.pin_bits(pins)
                if not (pin == "Y" if master == "assign" else OUTPUT_PINS.match(pin))]


class Library:
    """Boolean functions of the kit's combinational cells, from Liberty"""

    def __init__(self, paths):
        self.functions = {}
        for path in paths:
            cell = None
            pin = None
            for line in open(path):
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    self.functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")

    def function(self, master, pin):
        try:
            return self.functions[master][pin]
        except KeyError:
            raise SystemExit(f"eco_netlist: no Liberty function for {master}/{pin}")


class Simulation:
    """Values of every net on the same random patterns, in parallel bits"""

    def __init__(self, library, width, seed, held):
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.leaves = {}
        self.buses = {}
        self.held = held

    def leaf(self, key):
        """Random bits of a port or register output

        Decoders compare buses with small constants, which uniform patterns
        seldom hit. Each bus therefore holds a value below 64 in a quarter of
        the patterns and one within 64 of its top in an eighth of them.
        """
        if key not in self.leaves:
            value = self.random.getrandbits(self.width)
            match = BUS_BIT.match(key[1])
            if match:
                bus = (key[0], match.group(1))
                if bus not in self.buses:
                    small = self.random.getrandbits(self.width) & self.random.getrandbits(self.width)
                    high = self.random.getrandbits(self.width) & self.random.getrandbits(self.width) \
                        & self.random.getrandbits(self.width) & ~small
                    self.buses[bus] = (small, high)
                small, high = self.buses[bus]
                if int(match.group(2)) >= 6:
                    value = (value & ~small & ~high) | high
            self.leaves[key] = value & self.mask
        return self.leaves[key]

    def values(self, netlist):
        memo = {}

        def visit(bit):
            if bit in memo:
                return memo[bit]
            if bit.startswith("1'b"):
                result = self.mask if bit[3] == "1" else 0
            elif bit not in netlist.driver:
                raise SystemExit(f"eco_netlist: {netlist.path}: {bit} is undriven")
            else:
                name, pin = netlist.driver[bit]
                if name == "port":
                    result = 0 if bit in self.held else self.leaf(("port", bit))
                else:
                    master = netlist.instances[name][0]
                    if master in TIES:
                        result = self.mask if TIES[master] == "1" else 0
                    elif master == "assign":
                        result = visit(netlist.instances[name][1]["A"][0])
                    elif BOUNDARY.match(master):
                        if pin == "Q_N":
                            result = ~self.leaf(("pin", name, "Q")) & self.mask
                        else:
                            result = self.leaf(("pin", name, pin))
                    else:
                        inputs = {input_pin: visit(input_bit) for input_pin, input_bit in netlist.inputs(name)}
                        result = eval(self.library.function(master, pin), {}, inputs) & self.mask
            memo[bit] = result
            return result

        for bit in list(netlist.driver):
            visit(bit)
        return memo


def endpoints(netlist):
    """Data inputs of boundary cells and output ports, each with its net"""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if master != "assign" and BOUNDARY.match(master):
            for pin, bit in netlist.inputs(name):
                if pin not in CLOCK_PINS:
                    found[(name, pin)] = bit
    for bit, direction in netlist.ports.items():
        if direction == "output":
            found[("port", bit)] = bit
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed released layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--held", default="scan_en scan_mode", help="ports held at 0 in functional use")
    parser.add_argument("--patterns", type=int, default=262144, help="random patterns")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="change list for the layout script")
    parser.add_argument("--report", required=True, help="readable summary")
    args = parser.parse_args()

    # Read both netlists
    print(f"eco_netlist: reading {args.new} and {args.layout}", flush=True)
    library = Library(args.lib)
    new = Netlist(args.new)
    layout = Netlist(args.layout)
    held = set(args.held.split())
    held |= {bit for bit in new.ports if bit.split("[")[0] in held}

    # Simulate both on the same patterns, each register output a free input
    simulation = Simulation(library, args.patterns, 1, held)
    new_value = simulation.values(new)
    layout_value = simulation.values(layout)
    print(f"eco_netlist: {len(new_value)} and {len(layout_value)} nets simulated on {args.patterns} patterns", flush=True)

    # Find the endpoints whose function changed, and the new ones
    new_ends = endpoints(new)
    layout_ends = endpoints(layout)
    changed = []
    for end, bit in sorted(new_ends.items()):
        if end not in layout_ends:
            changed.append((end, "new"))
        elif new_value[bit] != layout_value[layout_ends[end]]:
            changed.append((end, "changed"))
    new_instances = sorted({end[0] for end, why in changed if why == "new" and end[0] != "port"})
    for name in new_instances:
        if name in layout.instances:
            raise SystemExit(f"eco_netlist: {name} has new pins but is not new")
        master = new.instances[name][0]
        if master not in SCAN_TWINS:
            raise SystemExit(f"eco_netlist: new cell {name} is a {master}, which the ECO cannot add")
    gone = sorted({end[0] for end in new_ends} - {end[0] for end in layout_ends} - set(new_instances))
    missing = sorted({name for name, (master, _) in new.instances.items()
                      if master != "assign" and BOUNDARY.match(master) and name not in layout.instances}
                     - set(new_instances))
    if missing:
        raise SystemExit(f"eco_netlist: {len(missing)} registers of the patched netlist are not in the layout: {missing[:5]}")
    print(f"eco_netlist: {len(changed)} endpoints changed or new, on {len(new_instances)} new flops", flush=True)

    # Index the layout's nets by value, sources ahead of buffers
    # A net that is nearly constant on the patterns proves little, so it is
    # never taken in place of a new one.
    margin = args.patterns // 256
    reusable = {}
    for bit, value in layout_value.items():
        source = layout.driver[bit]
        if source[0] == "port" or bit.startswith("1'b"):
            continue
        master = layout.instances[source[0]][0]
        if master == "assign" or BOUNDARY.match(master) or master in TIES:
            continue
        ones = bin(value).count("1")
        if ones < margin or ones > args.patterns - margin:
            continue
        rank = 1 if re.match(r"sg13g2_(buf|dlygate)", master) else 0
        if value not in reusable or rank < reusable[value][0]:
            reusable[value] = (rank, bit)

    # Copy each changed cone back to nets that the layout has
    copied = {}
    cells = []
    new_nets = {}

    def reference(bit):
        if bit.startswith("1'b"):
            return ("const", bit[3])
        name, pin = new.driver[bit]
        if name == "port":
            return ("port", bit)
        master = new.instances[name][0]
        if master in TIES:
            return ("const", TIES[master])
        if master == "assign":
            return reference(new.instances[name][1]["A"][0])
        if BOUNDARY.match(master):
            return ("pin", name, pin)
        if new_value[bit] in reusable:
            return ("net", reusable[new_value[bit]][1])
        if bit not in new_nets:
            copy(name)
        return ("new", new_nets[bit])

    def copy(name):
        if name in copied:
            return
        copied[name] = f"{args.prefix}{clean(name).strip('_')}"
        master, pins = new.instances[name]
        connections = []
        for pin, bit in new.pin_bits(pins):
            if OUTPUT_PINS.match(pin):
                new_nets.setdefault(bit, f"{args.prefix}net_{len(new_nets)}")
                connections.append((pin, ("new", new_nets[bit])))
        for pin, bit in new.inputs(name):
            connections.append((pin, reference(bit)))
        cells.append((copied[name], master, connections))

    reconnections = []
    for (name, pin), why in changed:
        reconnections.append((name, pin, why, reference(new_ends[(name, pin)])))
    for name in new_instances:
        for pin, bit in new.inputs(name):
            if pin in CLOCK_PINS:
                reconnections.append((name, pin, "new", reference(bit)))

    # Write the change list
    def tcl_ref(ref):
        return "{" + " ".join("{%s}" % item for item in ref) + "}"

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by flow/eco_netlist.py from {args.new} and {args.layout}\n")
        out.write("set eco_flops {\n")
        for name in new_instances:
            out.write(f"    {{{{{name}}} {SCAN_TWINS[new.instances[name][0]]}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, master, connections in cells:
            pins = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in connections)
            out.write(f"    {{{name} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for name, pin, why, ref in reconnections:
            out.write(f"    {{{{{name}}} {{{pin}}} {why} {tcl_ref(ref)}}}\n")
        out.write("}\n")

    # Write the summary
    reused = sorted({ref[1] for _, _, connections in cells for _, ref in connections if ref[0] == "net"}
                    | {ref[1] for *_, ref in reconnections if ref[0] == "net"})
    masters = {}
    for _, master, _ in cells:
        masters[master] = masters.get(master, 0) + 1
    with open(args.report, "w") as out:
        out.write(f"ECO change list of {args.new} against {args.layout}\n")
        out.write(f"Functions compared on {args.patterns} random patterns, with {' '.join(sorted(args.held.split()))} at 0\n\n")
        out.write(f"new flops: {len(new_instances)}\n")
        out.write(f"endpoints changed: {sum(1 for _, why in changed if why == 'changed')}\n")
        out.write(f"endpoints of new flops: {sum(1 for _, why in changed if why == 'new')}\n")
        out.write(f"cells copied from the patched netlist: {len(cells)}\n")
        out.write(f"new nets: {len(new_nets)}\n")
        out.write(f"layout nets reused: {len(reused)}\n\n")
        out.write("endpoints:\n")
        for name, pin, why, ref in reconnections:
            out.write(f"  {why:8s} {name}/{pin} <- {' '.join(ref)}\n")
        out.write("\ncopied cells by master:\n")
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            out.write(f"  {master:24s} {count}\n")
    print(f"eco_netlist: {len(new_instances)} new flops, {len(changed)} endpoints, {len(cells)} cells to copy, "
          f"{len(reused)} layout nets reused; change list in {args.tcl}", flush=True)


if __name__ == "__main__":
    main()
