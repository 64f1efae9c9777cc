#!/usr/bin/env python3
# Abstract against the routed layout

import argparse
import os
import re
import sys

failures = []


def stop(message):
    print("FAIL parse: " + message)
    print("LEF FAIL: the inputs could not be read")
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


def lef_tokens(path):
    # Split a LEF file into (line, token), without comments
    tokens = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            tokens.append((number, token))
    return tokens


class Statements:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.index = 0

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][0]
        return "end"

    def next(self):
        if self.index >= len(self.tokens):
            stop("%s ends inside a statement" % self.path)
        token = self.tokens[self.index][1]
        self.index += 1
        return token

    def statement(self):
        # The words up to the next semicolon
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect_end(self, name):
        found = self.next()
        if found != name:
            stop("%s line %s: END %s where END %s was due" % (self.path, self.line(), found, name))

    def unknown(self, word):
        stop("%s line %s: no rule for '%s'" % (self.path, self.line(), word))


def to_dbu(value, dbu):
    return int(round(float(value) * dbu))


def read_abstract(path, dbu):
    lef = Statements(path)
    macros = {}
    while lef.index < len(lef.tokens):
        word = lef.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            lef.statement()
        elif word == "UNITS":
            while lef.next() != "END":
                pass
            lef.expect_end("UNITS")
        elif word == "MACRO":
            name = lef.next()
            macros[name] = read_macro(lef, name, dbu)
        elif word == "END":
            lef.expect_end("LIBRARY")
        else:
            lef.unknown(word)
    return macros


def read_macro(lef, name, dbu):
    macro = {"pins": {}, "obs": [], "origin": (0, 0), "foreign": None, "size": None}
    while True:
        word = lef.next()
        if word == "END":
            lef.expect_end(name)
            return macro
        if word in ("CLASS", "SYMMETRY", "SITE"):
            lef.statement()
        elif word == "FOREIGN":
            words = lef.statement()
            macro["foreign"] = tuple(to_dbu(value, dbu) for value in words[1:3]) if len(words) >= 3 else (0, 0)
        elif word == "ORIGIN":
            words = lef.statement()
            macro["origin"] = (to_dbu(words[0], dbu), to_dbu(words[1], dbu))
        elif word == "SIZE":
            words = lef.statement()
            if len(words) != 3 or words[1] != "BY":
                lef.unknown("SIZE " + " ".join(words))
            macro["size"] = (to_dbu(words[0], dbu), to_dbu(words[2], dbu))
        elif word == "PIN":
            pin = lef.next()
            macro["pins"][pin] = read_pin(lef, pin, dbu)
        elif word == "OBS":
            macro["obs"] = read_shapes(lef, dbu)
        else:
            lef.unknown(word)


def read_pin(lef, name, dbu):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = lef.next()
        if word == "END":
            lef.expect_end(name)
            return pin
        if word == "DIRECTION":
            pin["direction"] = lef.statement()[0]
        elif word == "USE":
            pin["use"] = lef.statement()[0]
        elif word == "SHAPE" or word.startswith("ANTENNA"):
            lef.statement()
        elif word == "PORT":
            pin["shapes"].extend(read_shapes(lef, dbu))
        else:
            lef.unknown(word)


def read_shapes(lef, dbu):
    # LAYER and RECT statements up to END, as (layer, x1, y1, x2, y2)
    shapes = []
    layer = None
    while True:
        word = lef.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            layer = lef.statement()[0]
        elif word == "RECT":
            words = lef.statement()
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4 or layer is None:
                lef.unknown("RECT " + " ".join(words))
            x1, y1, x2, y2 = (to_dbu(value, dbu) for value in words)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word == "CLASS":
            lef.statement()
        else:
            lef.unknown(word)


def read_tech(path):
    # Routing layers in order, and the layers of each via
    layers = []
    vias = {}
    current = None
    for line in read_text(path).splitlines():
        words = line.split("#", 1)[0].split()
        keyword = words[0].upper() if words else ""
        if current is None:
            if keyword == "PROPERTYDEFINITIONS":
                current = ("skip", "PROPERTYDEFINITIONS")
            elif keyword == "LAYER" and len(words) == 2:
                current = ("layer", words[1])
            elif keyword == "VIA" and len(words) in (2, 3):
                current = ("via", words[1])
                vias[words[1]] = []
        elif keyword == "END" and words[1:2] == [current[1]]:
            current = None
        elif current[0] == "layer" and keyword == "TYPE" and words[1:2] == ["ROUTING"]:
            layers.append(current[1])
        elif current[0] == "via" and keyword == "LAYER" and len(words) >= 2:
            vias[current[1]].append(words[1])
    if not layers:
        stop("no routing layers in " + path)
    return layers, vias


def section(text, name, path):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        stop("no %s section in %s" % (name, path))
    return found.group(1)


ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def read_def_pins(text, path):
    pins = {}
    for statement in section(text, "PINS", path).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            stop("%s: PINS statement '%s'" % (path, " ".join(tokens[:6])))
        name = tokens[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        local = []
        place = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                index += 1
                continue
            if token in ("NET", "DIRECTION", "USE"):
                if token != "NET":
                    pin[token.lower()] = tokens[index + 1]
                index += 2
            elif token in ("SPECIAL", "PORT"):
                index += 1
            elif token == "LAYER":
                layer = tokens[index + 1]
                index += 2
                if tokens[index] == "MASK":
                    index += 2
                coordinates = tokens[index:index + 8]
                if coordinates[0] != "(" or coordinates[3] != ")" or coordinates[4] != "(" or coordinates[7] != ")":
                    stop("%s: pin %s has a LAYER shape that is not a box" % (path, name))
                local.append((layer, int(coordinates[1]), int(coordinates[2]), int(coordinates[5]), int(coordinates[6])))
                index += 8
            elif token in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    stop("%s: pin %s has a bad placement" % (path, name))
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                # Each PORT has its own placement; shapes read so far belong to it
                pin["shapes"].extend(place_shapes(local, place, name, path))
                local = []
                index += 6
            else:
                stop("%s: pin %s has '%s', which this check does not read" % (path, name, token))
        if local:
            stop("%s: pin %s has shapes without a placement" % (path, name))
        pins[name] = pin
    return pins


def place_shapes(local, place, name, path):
    x, y, orientation = place
    if orientation not in ORIENTATIONS:
        stop("%s: pin %s has orientation %s, which this check does not read" % (path, name, orientation))
    turn = ORIENTATIONS[orientation]
    placed = []
    for layer, x1, y1, x2, y2 in local:
        ax, ay = turn(x1, y1)
        bx, by = turn(x2, y2)
        placed.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return placed


def read_def(path, tech_vias):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        stop("no UNITS or rectangular DIEAREA in " + path)
    layout = {
        "dbu": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "pins": read_def_pins(text, path),
        "vias": dict(tech_vias),
    }

    # Layers of the design's own vias
    vias_text = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if vias_text:
        for statement in vias_text.group(1).split(";"):
            found = re.search(r"-\s+(\S+).*?\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement, re.S)
            if found:
                layout["vias"][found.group(1)] = [found.group(2), found.group(3), found.group(4)]

    # Layers in use by the signal routing
    routed = set()
    for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\S+)", section(text, "NETS", path)):
        routed.add(layer)
    for name in re.findall(r"\)\s+([A-Za-z]\w*)", section(text, "NETS", path)):
        if name in layout["vias"]:
            routed.update(layout["vias"][name])
    layout["signal_layers"] = routed

    # Supply wiring, by layer, as points
    special = {}
    for statement in section(text, "SPECIALNETS", path).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        layers = []
        previous = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("+", "NEW"):
                if token == "NEW":
                    layers = [tokens[index + 1]]
                    index += 1
                index += 1
            elif token in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                layers = [tokens[index + 1]]
                index += 2
            elif token in ("USE", "SHAPE", "STYLE", "MASK", "SOURCE", "WEIGHT", "VOLTAGE"):
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                point = tokens[index + 1:close]
                if not layers:
                    if len(point) != 2:
                        stop("%s: supply net connection (%s)" % (path, " ".join(point)))
                elif len(point) not in (2, 3):
                    stop("%s: supply wire point (%s)" % (path, " ".join(point)))
                else:
                    x = previous[0] if point[0] == "*" else int(point[0])
                    y = previous[1] if point[1] == "*" else int(point[1])
                    previous = (x, y)
                    for layer in layers:
                        special.setdefault(layer, []).append(previous)
                index = close + 1
            elif re.match(r"^\d+$", token) and layers and index >= 1 and tokens[index - 1] in layers:
                index += 1
            elif token in layout["vias"] and previous is not None:
                for layer in layout["vias"][token]:
                    special.setdefault(layer, []).append(previous)
                index += 1
            else:
                stop("%s: supply net %s has '%s', which this check does not read" % (path, tokens[1], token))
    if not special:
        stop("no supply wiring in " + path)
    layout["special"] = special
    return layout


def sides(shape, outline):
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = outline
    found = []
    if x1 <= left:
        found.append("W")
    if x2 >= right:
        found.append("E")
    if y1 <= bottom:
        found.append("S")
    if y2 >= top:
        found.append("N")
    return "".join(found) or "inside"


def overlaps(shape, other):
    return shape[0] == other[0] and shape[1] < other[3] and other[1] < shape[3] and shape[2] < other[4] and other[2] < shape[4]


def covers(shapes, layer, box):
    # Whether one obstruction on the layer holds the whole box
    return any(shape[0] == layer and shape[1] <= box[0] and shape[2] <= box[1] and shape[3] >= box[2] and shape[4] >= box[3]
               for shape in shapes)


def inside(point, shapes, layer):
    return any(shape[0] == layer and shape[1] <= point[0] <= shape[3] and shape[2] <= point[1] <= shape[4] for shape in shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", default="xpic")
    args = parser.parse_args()

    # Read the layout and the abstract
    order, tech_vias = read_tech(args.tech_lef)
    layout = read_def(args.layout, tech_vias)
    dbu = layout["dbu"]
    macros = read_abstract(args.lef, dbu)
    if args.top not in macros:
        stop("no MACRO %s in %s" % (args.top, args.lef))
    macro = macros[args.top]
    print("read %s: %d pins; %s: %d pins, %d obstruction shapes" % (
        args.layout, len(layout["pins"]), args.lef, len(macro["pins"]), len(macro["obs"])))

    # Check the outline
    left, bottom, right, top = layout["die"]
    width, height = right - left, top - bottom
    report("size", macro["size"] == (width, height),
           "LEF %s, die %.3f x %.3f um" % (
               "none" if macro["size"] is None else "%.3f x %.3f um" % (macro["size"][0] / dbu, macro["size"][1] / dbu),
               width / dbu, height / dbu))
    report("origin", macro["origin"] == (0, 0) and macro["foreign"] in (None, (0, 0)),
           "ORIGIN %s, FOREIGN %s" % (macro["origin"], macro["foreign"]))
    outline = (0, 0, width, height)

    # Compare every port, with the layout moved to the abstract's origin
    mismatches = []
    by_side = {}
    for name, pin in sorted(layout["pins"].items()):
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            mismatches.append("%s is not in the LEF" % name)
            continue
        expected = sorted((layer, x1 - left, y1 - bottom, x2 - left, y2 - bottom) for layer, x1, y1, x2, y2 in pin["shapes"])
        found = sorted(lef_pin["shapes"])
        if pin["direction"] != lef_pin["direction"]:
            mismatches.append("%s is %s in the DEF and %s in the LEF" % (name, pin["direction"], lef_pin["direction"]))
        if pin["use"] != lef_pin["use"]:
            mismatches.append("%s has USE %s in the DEF and %s in the LEF" % (name, pin["use"], lef_pin["use"]))
        expected_sides = sorted({sides(shape, outline) for shape in expected})
        found_sides = sorted({sides(shape, outline) for shape in found})
        if expected_sides != found_sides:
            mismatches.append("%s is on side %s in the DEF and %s in the LEF" % (name, "/".join(expected_sides), "/".join(found_sides)))
        elif {shape[0] for shape in expected} != {shape[0] for shape in found}:
            mismatches.append("%s is on %s in the DEF and %s in the LEF" % (
                name, "/".join(sorted({shape[0] for shape in expected})), "/".join(sorted({shape[0] for shape in found}))))
        elif expected != found:
            mismatches.append("%s has %d shapes in the DEF and %d in the LEF, not in the same places" % (name, len(expected), len(found)))
        for side in found_sides:
            by_side[side] = by_side.get(side, 0) + 1
    extra = sorted(set(macro["pins"]) - set(layout["pins"]))
    for name in extra:
        mismatches.append("%s is in the LEF only" % name)
    for line in mismatches[:20]:
        print("  " + line)
    bad = {line.split()[0] for line in mismatches}
    report("pins", not mismatches, "%d of %d ports with the same direction, use, layer, side and shapes, %d LEF pins more (%s)" % (
        len(set(layout["pins"]) - bad), len(layout["pins"]), len(extra),
        ", ".join("%s %d" % item for item in sorted(by_side.items()))))

    # Check the supply pins against the grid's top layer
    top_layer = max((layer for layer in layout["special"] if layer in order), key=order.index)
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef_pin = macro["pins"].get(name)
        layers = sorted({shape[0] for shape in lef_pin["shapes"]}) if lef_pin else []
        report("supply %s" % name, lef_pin is not None and lef_pin["use"] == use and layers == [top_layer],
               "USE %s on %s, %d shapes; the grid's top layer is %s" % (
                   lef_pin["use"] if lef_pin else "none", "/".join(layers) or "no layer",
                   len(lef_pin["shapes"]) if lef_pin else 0, top_layer))

    # Check the obstructions layer by layer
    supply_shapes = [shape for name in ("VDD", "VSS") if name in macro["pins"] for shape in macro["pins"][name]["shapes"]]
    obstructed = [layer for layer in order if covers(macro["obs"], layer, outline)]
    occupied = set(layout["signal_layers"])
    for layer, points in layout["special"].items():
        if layer in order and not all(inside((x - left, y - bottom), supply_shapes, layer) for x, y in points):
            occupied.add(layer)
    unblocked = [layer for layer in order if layer in occupied and layer not in obstructed]
    pins_only = [layer for layer in order if layer in layout["special"] and layer not in occupied]
    report("obstructions", not unblocked,
           "whole die blocked on %s; %s; %s" % (
               ", ".join(obstructed) or "no layer",
               "every layer with wires is blocked" if not unblocked else "not blocked: " + ", ".join(unblocked),
               "only supply pins on %s" % ", ".join(pins_only) if pins_only else "no layer with only supply pins"))
    for layer in order:
        partial = [shape for shape in macro["obs"] if shape[0] == layer]
        if partial and layer not in obstructed:
            print("  note: %s has %d obstruction shapes that do not cover the die" % (layer, len(partial)))

    # Check that every pin under an obstruction can be reached from the edge
    buried = []
    edge = 0
    for name, pin in sorted(macro["pins"].items()):
        for shape in pin["shapes"]:
            if any(overlaps(shape, block) for block in macro["obs"]):
                if sides(shape, outline) == "inside":
                    buried.append("%s on %s" % (name, shape[0]))
                    break
                edge += 1
    report("pin access", not buried,
           "%d edge pin shapes lie under their layer's obstruction and are reached from the edge; %s" % (
               edge, "no inner pin is covered" if not buried else "covered inner pins: " + ", ".join(buried)))

    if failures:
        print("LEF FAIL: %d checks failed (%s)" % (len(failures), ", ".join(failures)))
        sys.exit(1)
    print("LEF PASS")


if __name__ == "__main__":
    main()
