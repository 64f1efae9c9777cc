#!/usr/bin/env python3
# Pins, outline and top supply straps against a released layout

import argparse
import collections
import os
import sys
from fractions import Fraction

STRAP_LAYER = "TopMetal2"
WIRING_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")


def stop(message):
    print("FAIL parse: " + message)
    print("PINS FAIL: the layouts could not be read")
    sys.exit(1)


def statements(path, section):
    # Token lists of each statement in one section of a DEF file
    words = []
    inside = False
    with open(path) as handle:
        for line in handle:
            start = line.lstrip()
            if not inside:
                if start.startswith(section + " "):
                    inside = True
                continue
            if start.startswith("END " + section):
                return
            for token in line.split():
                if token == ";":
                    yield words
                    words = []
                elif token.endswith(";"):
                    words.append(token[:-1])
                    yield words
                    words = []
                else:
                    words.append(token)
    if not inside:
        stop("no %s section in %s" % (section, path))
    stop("%s ends inside its %s section" % (path, section))


def header(path):
    # Units and die outline from the lines before the first section
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [token for token in words[1:] if token not in ("(", ")", ";")]
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    if units is None or not die or len(die) % 2:
        stop("no UNITS or DIEAREA in " + path)
    return units, tuple(zip(die[0::2], die[1::2]))


class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            stop("no file " + path)
        self.path = path
        print("pin_positions: reading %s" % path, flush=True)
        self.units, die = header(path)
        self.die = tuple(self.point(x, y) for x, y in die)
        self.pins = {}
        for words in statements(path, "PINS"):
            if words:
                self.read_pin(words)
        self.straps = {}
        for words in statements(path, "SPECIALNETS"):
            if words:
                self.read_supply(words)
        print("pin_positions: %d pins, %d %s supply shapes" % (
            len(self.pins), sum(len(shapes) for shapes in self.straps.values()), STRAP_LAYER), flush=True)

    def point(self, x, y):
        return (Fraction(int(x), self.units), Fraction(int(y), self.units))

    def read_pin(self, words):
        if words[0] != "-" or len(words) < 2:
            stop("%s: PINS statement '%s'" % (self.path, " ".join(words[:6])))
        name = words[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
        port = None
        index = 2
        while index < len(words):
            token = words[index]
            if token == "+":
                index += 1
            elif token in ("NET", "DIRECTION", "USE"):
                pin[token.lower()] = words[index + 1]
                index += 2
            elif token == "SPECIAL":
                pin["special"] = True
                index += 1
            elif token == "PORT" or port is None and token in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
                index += token == "PORT"
            elif token in ("LAYER", "POLYGON"):
                layer = words[index + 1]
                index += 2
                rule = []
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rule.extend(words[index:index + 2])
                    index += 2
                points, index = self.points(words, index)
                if token == "LAYER":
                    if len(points) != 2:
                        stop("%s: pin %s has a LAYER shape that is not a box" % (self.path, name))
                    (x1, y1), (x2, y2) = points
                    points = ((min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2)))
                port["shapes"].append((token, layer, tuple(rule), points))
            elif token == "VIA":
                points, after = self.points(words, index + 2)
                port["shapes"].append(("VIA", words[index + 1], (), points))
                index = after
            elif token in ("PLACED", "FIXED", "COVER"):
                points, after = self.points(words, index + 1, limit=1)
                port["place"] = (token, points[0], words[after])
                index = after + 1
            else:
                stop("%s: pin %s has '%s', which this check does not read" % (self.path, name, token))
        for port in pin["ports"]:
            port["shapes"].sort()
        if name in self.pins:
            stop("%s: pin %s is given twice" % (self.path, name))
        self.pins[name] = pin

    def points(self, words, index, limit=None):
        # Points in parentheses from index on, and the index after them
        found = []
        while index < len(words) and words[index] == "(" and (limit is None or len(found) < limit):
            if index + 3 >= len(words) or words[index + 3] != ")":
                stop("%s: a point at '%s'" % (self.path, " ".join(words[index:index + 5])))
            found.append(self.point(words[index + 1], words[index + 2]))
            index += 4
        if not found:
            stop("%s: no point at '%s'" % (self.path, " ".join(words[index:index + 5])))
        return tuple(found), index

    def read_supply(self, words):
        # Wires, boxes and polygons on the strap layer, whatever their order
        net = words[1]
        index = 2
        while index < len(words):
            token = words[index]
            if token in WIRING_STARTS:
                index += 2 if token == "SHIELD" else 1
                index = self.read_wire(net, words, index)
            elif token in ("RECT", "POLYGON"):
                layer = words[index + 1]
                index += 2
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                points, index = self.points(words, index)
                if layer == STRAP_LAYER:
                    self.straps.setdefault(net, []).append((token, points))
            else:
                index += 1

    def read_wire(self, net, words, index):
        layer = words[index]
        width = words[index + 1]
        index += 2
        shape = ""
        while words[index] == "+":
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            index += 3
        points = []
        previous = None
        via = []
        while index < len(words):
            token = words[index]
            if token == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else values[0]
                y = previous[1] if values[1] == "*" else values[1]
                previous = (x, y)
                points.append(self.point(x, y) + tuple(values[2:]))
                index = close + 1
            elif token in WIRING_STARTS or token in ("+", "RECT", "POLYGON"):
                break
            else:
                via.append(token)
                index += 1
        if layer == STRAP_LAYER:
            self.straps.setdefault(net, []).append(("WIRE %s %s" % (width, shape), tuple(points), " ".join(via)))
        return index


def microns(points):
    return " ".join("(%s %s)" % (float(point[0]), float(point[1])) for point in points)


def describe(shape):
    if shape[0] in ("RECT", "POLYGON"):
        return "%s %s" % (shape[0].lower(), microns(shape[1]))
    wire = "wire %s %s" % (shape[0].split(" ", 1)[1].strip(), microns(shape[1]))
    return wire + (" via " + shape[2] if shape[2] else "")


def place_text(port):
    place = port["place"]
    return "%s %s %s" % (place[0], microns([place[1]]), place[2]) if place else "unplaced"


def shape_text(shape):
    kind, layer, rule, points = shape
    return " ".join([layer, {"LAYER": "box", "POLYGON": "polygon", "VIA": "via"}[kind]] + list(rule)) + " " + microns(points)


def compare(reference, layout):
    failures = []

    def fail(item, detail):
        print("FAIL %s: %s" % (item, detail))
        failures.append(item)

    # Compare the outline
    if layout.die == reference.die:
        print("PASS die: %s, as in the reference" % microns(layout.die))
    else:
        fail("die", "%s, the reference has %s" % (microns(layout.die), microns(reference.die)))

    # Compare every pin
    names = sorted(set(reference.pins) | set(layout.pins))
    for name in names:
        item = "pin " + name
        if name not in layout.pins:
            fail(item, "missing; the reference has it at %s" % place_text(reference.pins[name]["ports"][0]))
            continue
        if name not in reference.pins:
            fail(item, "not in the reference, placed at %s" % place_text(layout.pins[name]["ports"][0]))
            continue
        old = reference.pins[name]
        new = layout.pins[name]
        for key in ("net", "direction", "use", "special"):
            if old[key] != new[key]:
                fail(item, "%s %s, the reference has %s" % (key, new[key], old[key]))
        if len(old["ports"]) != len(new["ports"]):
            fail(item, "%d ports, the reference has %d" % (len(new["ports"]), len(old["ports"])))
            continue
        for number, (old_port, new_port) in enumerate(zip(old["ports"], new["ports"])):
            old_at = place_text(old_port)
            new_at = place_text(new_port)
            label = item if len(old["ports"]) == 1 else "%s port %d" % (item, number)
            if old_port["place"] != new_port["place"]:
                fail(label, "at %s, the reference at %s" % (new_at, old_at))
            old_shapes = collections.Counter(old_port["shapes"])
            new_shapes = collections.Counter(new_port["shapes"])
            for shape in sorted(old_shapes - new_shapes, key=shape_text):
                fail(label, "%s missing" % shape_text(shape))
            for shape in sorted(new_shapes - old_shapes, key=shape_text):
                fail(label, "%s not in the reference" % shape_text(shape))
    pin_failures = sum(1 for item in failures if item.startswith("pin "))
    if not pin_failures:
        print("PASS pins: all %d pins have the reference's names, places, layers and shapes" % len(names))

    # Compare the supply shapes on the strap layer, net by net
    nets = sorted(set(reference.straps) | set(layout.straps))
    for net in nets:
        old = collections.Counter(reference.straps.get(net, []))
        new = collections.Counter(layout.straps.get(net, []))
        for shape in sorted(old - new, key=describe):
            fail("supply " + net, "%s %s missing" % (STRAP_LAYER, describe(shape)))
        for shape in sorted(new - old, key=describe):
            fail("supply " + net, "%s %s not in the reference" % (STRAP_LAYER, describe(shape)))
    if not nets:
        fail("supply", "no %s supply shapes in either layout" % STRAP_LAYER)
    elif not any(item.startswith("supply") for item in failures):
        print("PASS supply: %d %s shapes on %s, as in the reference" % (
            sum(len(shapes) for shapes in layout.straps.values()), STRAP_LAYER, ", ".join(nets)))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF of the released layout")
    parser.add_argument("--def", dest="layout", required=True, help="DEF to check")
    args = parser.parse_args()

    reference = Layout(args.reference)
    layout = Layout(args.layout)
    failures = compare(reference, layout)
    if failures:
        print("PINS FAIL: %d %s from %s" % (len(failures), "difference" if len(failures) == 1 else "differences", args.reference))
        sys.exit(1)
    print("PINS PASS: %s keeps the pins, outline and %s supply shapes of %s" % (args.layout, STRAP_LAYER, args.reference))


if __name__ == "__main__":
    main()
