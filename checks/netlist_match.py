#!/usr/bin/env python3
# Hand-off netlists against the routed layout

import argparse
import os
import re
import sys

failures = []


def stop(message):
    print("FAIL parse: " + message)
    print("NETLIST FAIL: the inputs could not be read")
    sys.exit(1)


def report(name, good, detail):
    print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
    if not good:
        failures.append(name)


def read_text(path):
    if not os.path.isfile(path):
        stop("no file " + path)
    with open(path) as handle:
        return handle.read()


def def_name(name):
    return name.replace("\\", "")


def section(text, name, path):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        stop("no %s section in %s" % (name, path))
    return found.group(1)


def read_layout(path):
    text = read_text(path)

    # Instances and their cells
    instances = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            stop("%s: COMPONENTS statement '%s'" % (path, " ".join(tokens[:6])))
        instances[def_name(tokens[1])] = tokens[2]

    # Nets and the pins on them, up to the first property
    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        head = statement.split(" + ", 1)[0].split("\n+", 1)[0]
        tokens = head.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2 or (len(tokens) - 2) % 4:
            stop("%s: NETS statement '%s'" % (path, " ".join(tokens[:8])))
        pins = set()
        for index in range(2, len(tokens), 4):
            opening, owner, pin, closing = tokens[index:index + 4]
            if opening != "(" or closing != ")":
                stop("%s: net %s has '%s'" % (path, tokens[1], " ".join(tokens[index:index + 4])))
            pins.add(("PIN", def_name(pin)) if owner == "PIN" else (def_name(owner), def_name(pin)))
        nets[def_name(tokens[1])] = pins

    # Supply nets and the cell pins they take
    supplies = {}
    for statement in section(text, "SPECIALNETS", path).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        names = set()
        for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ", 1)[0]):
            if found.group(1) == "*":
                names.add(def_name(found.group(2)))
            elif found.group(1) != "PIN":
                stop("%s: supply net %s names one instance pin, %s" % (path, tokens[1], found.group(0)))
        supplies[def_name(tokens[1])] = names
    return instances, nets, supplies


def verilog_tokens(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for found in re.finditer(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=])|(\S)", text):
        escaped, word, constant, number, mark, other = found.groups()
        if other:
            stop("%s: character '%s' at offset %d" % (path, other, found.start()))
        tokens.append(escaped or word or constant or number or mark)
    return tokens


class Module:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.connections = {}
        self.aliases = []


def read_netlist(path, top):
    tokens = verilog_tokens(path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            stop("%s ends early" % path)
        token = tokens[index]
        index += 1
        if expected is not None and token != expected:
            stop("%s: '%s' where '%s' was due, near token %d" % (path, token, expected, index))
        return token

    def bits(name, width):
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def expression():
        # One net or constant, or a concatenation of them, MSB first
        token = take()
        if token == "{":
            parts = []
            while True:
                parts.extend(expression())
                if take() == "}":
                    return parts
        if re.match(r"^\d+'", token):
            return ["constant " + token]
        if index < len(tokens) and tokens[index] == "[":
            take("[")
            bit = take()
            take("]")
            return ["%s[%s]" % (token, bit)]
        return [token]

    module = None
    while index < len(tokens):
        word = take()
        if word == "module":
            name = take()
            module = Module() if name == top else None
            if module is None:
                stop("%s: module %s is not %s" % (path, name, top))
            take("(")
            while take() != ")":
                pass
            take(";")
        elif word in ("input", "output", "inout", "wire"):
            width = None
            if tokens[index] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = take()
                if word != "wire":
                    for bit in bits(name, width):
                        module.ports[bit] = word
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    stop("%s: '%s' in the declaration of %s" % (path, separator, name))
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                stop("%s: assign of %d bits from %d" % (path, len(left), len(right)))
            module.aliases.extend(zip(left, right))
        elif word == "endmodule":
            return module
        else:
            cell = word
            name = take()
            if name in module.instances:
                stop("%s: instance %s twice" % (path, name))
            module.instances[name] = cell
            take("(")
            while True:
                mark = take()
                if mark == ")":
                    break
                if mark == ",":
                    continue
                if mark != ".":
                    stop("%s: instance %s has '%s' where a pin was due" % (path, name, mark))
                pin = take()
                take("(")
                if tokens[index] == ")":
                    take(")")
                    continue
                parts = expression()
                take(")")
                if len(parts) == 1:
                    module.connections[(name, pin)] = parts[0]
                else:
                    for bit, net in enumerate(reversed(parts)):
                        module.connections[(name, "%s[%d]" % (pin, bit))] = net
            take(";")
    stop("%s has no endmodule" % path)


def net_pins(module):
    # Pins by net, with assigned nets joined
    joined = {}

    def root(net):
        while joined.get(net, net) != net:
            net = joined[net]
        return net

    for left, right in module.aliases:
        joined[root(left)] = root(right)
    nets = {}
    for (instance, pin), net in module.connections.items():
        nets.setdefault(root(net), set()).add((instance, pin))
    for port in module.ports:
        nets.setdefault(root(port), set()).add(("PIN", port))
    return nets


def read_spacers(path):
    spacers = set()
    current = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            current = words[1]
        elif current and words[:3] == ["CLASS", "CORE", "SPACER"]:
            spacers.add(current)
    return spacers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--pg-verilog", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--top", default="xpic")
    args = parser.parse_args()

    # Read the layout and both netlists
    instances, nets, supplies = read_layout(args.layout)
    spacers = read_spacers(args.cell_lef)
    plain = read_netlist(args.verilog, args.top)
    powered = read_netlist(args.pg_verilog, args.top)
    print("read %s: %d instances, %d nets; %s: %d instances; %s: %d instances" % (
        args.layout, len(instances), len(nets), args.verilog, len(plain.instances), args.pg_verilog, len(powered.instances)))

    # Compare the instances, leaving out the fill
    fill = {name for name, cell in instances.items() if cell in spacers}
    expected = {name: cell for name, cell in instances.items() if name not in fill}
    missing = sorted(set(expected) - set(plain.instances))
    extra = sorted(set(plain.instances) - set(expected))
    recelled = sorted(name for name in set(expected) & set(plain.instances) if expected[name] != plain.instances[name])
    for name in (missing + extra + recelled)[:10]:
        print("  %s: layout %s, netlist %s" % (name, expected.get(name, "none"), plain.instances.get(name, "none")))
    report("instances", not (missing or extra or recelled),
           "%d of %d placed instances with the same cell, %d fill cells left out (%s), %d missing, %d extra, %d other cells" % (
               len(expected) - len(missing) - len(recelled), len(expected), len(fill),
               ", ".join(sorted({instances[name] for name in fill})), len(missing), len(extra), len(recelled)))

    # Compare the nets pin by pin
    found = net_pins(plain)
    layout_nets = {name: pins for name, pins in nets.items() if pins}
    unlike = sorted(name for name in set(layout_nets) | set(found) if layout_nets.get(name) != found.get(name))
    for name in unlike[:10]:
        only_layout = sorted(layout_nets.get(name, set()) - found.get(name, set()))[:3]
        only_netlist = sorted(found.get(name, set()) - layout_nets.get(name, set()))[:3]
        print("  %s: layout only %s, netlist only %s" % (name, only_layout, only_netlist))
    connections = sum(len(pins) for pins in layout_nets.values())
    report("nets", not unlike, "%d of %d connected nets with the same %d pins, %d differ, %d assigns" % (
        len(layout_nets) - len([name for name in unlike if name in layout_nets]), len(layout_nets), connections,
        len(unlike), len(plain.aliases)))

    # Compare the netlist with supplies to the plain one
    supply_pins = {}
    differ = []
    for (instance, pin), net in powered.connections.items():
        if plain.connections.get((instance, pin)) == net:
            continue
        if (instance, pin) in plain.connections:
            differ.append("%s/%s on %s, %s in the plain netlist" % (instance, pin, net, plain.connections[(instance, pin)]))
        elif net not in supplies or pin not in supplies[net]:
            differ.append("%s/%s on %s, which the layout's supply nets do not take" % (instance, pin, net))
        else:
            supply_pins.setdefault(instance, set()).add(net)
    lost = [key for key in plain.connections if key not in powered.connections]
    if powered.instances != plain.instances:
        differ.append("the instances differ")
    unfed = sorted(name for name in powered.instances if supply_pins.get(name) != set(supplies))
    for line in (differ + ["%s lacks a supply" % name for name in unfed] + ["%s/%s is lost" % key for key in lost])[:10]:
        print("  " + line)
    report("supplies", not (differ or unfed or lost),
           "%d of %d instances on %s by the layout's pins (%s); %d other connections differ from the plain netlist, %d are lost" % (
               len(powered.instances) - len(unfed), len(powered.instances), " and ".join(sorted(supplies)),
               "; ".join("%s: %s" % (net, " ".join(sorted(pins))) for net, pins in sorted(supplies.items())),
               len(differ), len(lost)))
    ports = sorted(name for name in powered.ports if name in supplies)
    report("supply ports", ports == sorted(supplies) and all(powered.ports[name] == "inout" for name in ports),
           "%s declared %s" % (", ".join(ports) or "no supply port", "/".join(sorted({powered.ports[name] for name in ports})) or "-"))

    if failures:
        print("NETLIST FAIL: %d checks failed (%s)" % (len(failures), ", ".join(failures)))
        sys.exit(1)
    print("NETLIST PASS")


if __name__ == "__main__":
    main()
