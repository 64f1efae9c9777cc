#!/usr/bin/env python3
# Abstract against a released abstract

import argparse
import math
import os
import re
import sys
from decimal import Decimal, InvalidOperation

failures = []


def stop(message):
    print("FAIL parse: " + message)
    print("LEF COMPARE FAIL: the abstracts could not be read")
    sys.exit(1)


def report(name, good, detail):
    print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
    if not good:
        failures.append(name)


def value(token):
    # Numbers compare by value, so 0.5 and 0.50 are equal
    try:
        return Decimal(token)
    except InvalidOperation:
        return token


def show(words):
    return " ".join(format(word.normalize(), "f") if isinstance(word, Decimal) else word for word in words)


class Statements:
    def __init__(self, path):
        if not os.path.isfile(path):
            stop("no file " + path)
        self.path = path
        self.tokens = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                    self.tokens.append((number, token))
        self.index = 0

    def more(self):
        return self.index < len(self.tokens)

    def next(self):
        if not self.more():
            stop("%s ends inside a statement" % self.path)
        self.index += 1
        return self.tokens[self.index - 1][1]

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return tuple(value(word) for word in words)
            words.append(token)

    def expect_end(self, name):
        line = self.tokens[self.index][0] if self.more() else "end"
        found = self.next()
        if found != name:
            stop("%s line %s: END %s where END %s was due" % (self.path, line, found, name))

    def unknown(self, word):
        line = self.tokens[self.index - 1][0]
        stop("%s line %s: no rule for '%s'" % (self.path, line, word))


def read_abstract(path):
    lef = Statements(path)
    abstract = {"header": [], "macros": {}}
    while lef.more():
        word = lef.next()
        if word in ("UNITS", "PROPERTYDEFINITIONS"):
            while True:
                inner = lef.next()
                if inner == "END":
                    lef.expect_end(word)
                    break
                abstract["header"].append((word, inner) + lef.statement())
        elif word == "MACRO":
            name = lef.next()
            abstract["macros"][name] = read_macro(lef, name)
        elif word == "END":
            lef.expect_end("LIBRARY")
        else:
            abstract["header"].append((word,) + lef.statement())
    return abstract


def read_macro(lef, name):
    macro = {"statements": [], "pins": {}, "obs": []}
    while True:
        word = lef.next()
        if word == "END":
            lef.expect_end(name)
            return macro
        if word == "PIN":
            pin = lef.next()
            if pin in macro["pins"]:
                stop("%s: pin %s appears twice" % (lef.path, pin))
            macro["pins"][pin] = read_pin(lef, pin)
        elif word == "OBS":
            macro["obs"].extend(read_shapes(lef)[1])
        elif word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"):
            macro["statements"].append((word,) + lef.statement())
        else:
            lef.unknown(word)


def read_pin(lef, name):
    pin = {"direction": None, "use": "SIGNAL", "other": [], "antenna": [], "ports": []}
    model = None
    while True:
        word = lef.next()
        if word == "END":
            lef.expect_end(name)
            pin["other"].sort(key=show)
            pin["ports"].sort(key=lambda port: (port[0] or "", [shape_text(shape) for shape in port[1]]))
            return pin
        if word == "PORT":
            port_class, shapes = read_shapes(lef)
            pin["ports"].append((port_class, tuple(sorted(shapes, key=shape_text))))
        elif word == "DIRECTION":
            pin["direction"] = show(lef.statement())
        elif word == "USE":
            pin["use"] = show(lef.statement())
        elif word == "ANTENNAMODEL":
            model = show(lef.statement())
        elif word.startswith("ANTENNA"):
            pin["antenna"].append((model, word, lef.statement()))
        elif word in ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"):
            pin["other"].append((word,) + lef.statement())
        else:
            lef.unknown(word)


def read_shapes(lef):
    # LAYER and geometry statements up to END, each shape with its layer
    port_class = None
    shapes = []
    layer = None
    while True:
        word = lef.next()
        if word == "END":
            return port_class, shapes
        if word == "LAYER":
            layer = lef.statement()
        elif word == "CLASS":
            port_class = show(lef.statement())
        elif word in ("RECT", "POLYGON", "PATH", "WIDTH", "VIA"):
            if layer is None and word != "VIA":
                stop("%s: %s before any LAYER" % (lef.path, word))
            shapes.append((layer if word != "VIA" else (), word) + lef.statement())
        else:
            lef.unknown(word)


def shape_text(shape):
    layer = show(shape[0])
    return ("%s %s" % (layer, show(shape[1:]))).strip()


def shape_difference(reference, found):
    # Shapes of one side that the other lacks, counted with repeats
    left = list(reference)
    only_found = []
    for shape in found:
        if shape in left:
            left.remove(shape)
        else:
            only_found.append(shape)
    return left, only_found


def describe_shapes(reference, found):
    missing, extra = shape_difference(reference, found)
    parts = []
    if missing:
        parts.append("%d shape%s of the reference missing (%s%s)" % (
            len(missing), "" if len(missing) == 1 else "s", shape_text(missing[0]), ", ..." if len(missing) > 1 else ""))
    if extra:
        parts.append("%d shape%s not in the reference (%s%s)" % (
            len(extra), "" if len(extra) == 1 else "s", shape_text(extra[0]), ", ..." if len(extra) > 1 else ""))
    return ", ".join(parts)


def layers(pin):
    return sorted({show(shape[0]) for _, shapes in pin["ports"] for shape in shapes if shape[0]})


def compare_pin(name, reference, found):
    problems = []
    if found["direction"] != reference["direction"]:
        problems.append("direction %s, reference %s" % (found["direction"], reference["direction"]))
    if found["use"] != reference["use"]:
        problems.append("use %s, reference %s" % (found["use"], reference["use"]))
    if found["other"] != reference["other"]:
        problems.append("statements %s, reference %s" % (
            "; ".join(show(words) for words in found["other"]) or "none",
            "; ".join(show(words) for words in reference["other"]) or "none"))
    if layers(found) != layers(reference):
        problems.append("layers %s, reference %s" % (" ".join(layers(found)) or "none", " ".join(layers(reference)) or "none"))
    if found["ports"] != reference["ports"]:
        if len(found["ports"]) != len(reference["ports"]):
            problems.append("%d ports, reference %d" % (len(found["ports"]), len(reference["ports"])))
        if [port[0] for port in found["ports"]] != [port[0] for port in reference["ports"]]:
            problems.append("port classes differ")
        all_reference = [shape for port in reference["ports"] for shape in port[1]]
        all_found = [shape for port in found["ports"] for shape in port[1]]
        detail = describe_shapes(all_reference, all_found)
        problems.append(detail if detail else "shapes grouped into other ports")
    if problems:
        report("pin " + name, False, ", ".join(problems))
    return not problems


def antenna_figures(pin):
    # Each figure keyed by model, keyword and layer, with repeats numbered
    figures = {}
    for model, word, words in pin["antenna"]:
        numbers = [item for item in words if isinstance(item, Decimal)]
        if len(numbers) != 1:
            key = (model, word, show(words))
            number = None
        else:
            key = (model, word, show(item for item in words if not isinstance(item, Decimal)))
            number = numbers[0]
        repeat = 0
        while key + (repeat,) in figures:
            repeat += 1
        figures[key + (repeat,)] = number
    return figures


def compare_antennas(reference, found):
    # The antenna figures come from each layout's own routing, so they are
    # counted and shown, and never fail the comparison
    common = sorted(set(reference["pins"]) & set(found["pins"]))
    changed = 0
    one_side = 0
    from_zero = 0
    largest = None
    for name in common:
        before = antenna_figures(reference["pins"][name])
        after = antenna_figures(found["pins"][name])
        if before != after:
            changed += 1
        one_side += len(set(before) ^ set(after))
        for key in set(before) & set(after):
            old, new = before[key], after[key]
            if old is None or new is None or old == new:
                continue
            if old == 0 or new == 0:
                from_zero += 1
                continue
            ratio = float(new / old)
            if largest is None or abs(math.log(ratio)) > abs(math.log(largest[0])):
                largest = (ratio, name, key, old, new)
    detail = "%d of %d pins differ in their antenna figures" % (changed, len(common))
    if largest:
        ratio, name, key, old, new = largest
        detail += ", largest ratio %.3f (pin %s, %s%s, %s to %s)" % (
            ratio, name, key[1], " " + key[2] if key[2] else "", show([old]), show([new]))
    if one_side:
        detail += ", %d figure%s in one abstract only" % (one_side, "" if one_side == 1 else "s")
    if from_zero:
        detail += ", %d figure%s to or from zero" % (from_zero, "" if from_zero == 1 else "s")
    print("INFO antenna: " + detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the released abstract")
    parser.add_argument("--lef", required=True, help="the abstract that must replace it")
    args = parser.parse_args()

    # Read both abstracts
    print("lef_compare: reading %s" % args.reference, flush=True)
    reference = read_abstract(args.reference)
    print("lef_compare: reading %s" % args.lef, flush=True)
    found = read_abstract(args.lef)
    if not reference["macros"] or not any(macro["pins"] for macro in reference["macros"].values()):
        stop("%s holds no macro with pins" % args.reference)

    # Compare the header
    report("header", found["header"] == reference["header"],
           "equal" if found["header"] == reference["header"] else "%s, reference %s" % (
               "; ".join(show(words) for words in found["header"]),
               "; ".join(show(words) for words in reference["header"])))

    # Compare each macro
    for name in sorted(set(reference["macros"]) | set(found["macros"])):
        if name not in found["macros"]:
            report("macro " + name, False, "missing")
            continue
        if name not in reference["macros"]:
            report("macro " + name, False, "not in the reference")
            continue
        before = reference["macros"][name]
        after = found["macros"][name]
        print("lef_compare: macro %s, %d and %d pins" % (name, len(before["pins"]), len(after["pins"])), flush=True)

        # Compare size, class, origin and the other macro statements
        keywords = sorted({words[0] for words in before["statements"] + after["statements"]})
        for keyword in keywords:
            old = [show(words[1:]) for words in before["statements"] if words[0] == keyword]
            new = [show(words[1:]) for words in after["statements"] if words[0] == keyword]
            detail = "; ".join(new) or "none"
            report(keyword.lower(), old == new, detail if old == new else "%s, reference %s" % (detail, "; ".join(old) or "none"))

        # Compare the pins by name
        equal = 0
        for pin in sorted(set(before["pins"]) | set(after["pins"])):
            if pin not in after["pins"]:
                report("pin " + pin, False, "missing")
            elif pin not in before["pins"]:
                report("pin " + pin, False, "not in the reference")
            elif compare_pin(pin, before["pins"][pin], after["pins"][pin]):
                equal += 1
        report("pins", equal == len(before["pins"]) == len(after["pins"]),
               "%d of %d pins equal in direction, use, layers and shapes" % (equal, len(before["pins"])))

        # Compare the obstructions
        if sorted(before["obs"], key=shape_text) == sorted(after["obs"], key=shape_text):
            report("obstructions", True, "%d shapes equal on %s" % (
                len(before["obs"]), " ".join(sorted({show(shape[0]) for shape in before["obs"]})) or "no layer"))
        else:
            report("obstructions", False, describe_shapes(before["obs"], after["obs"]))

        compare_antennas(before, after)

    if failures:
        print("LEF COMPARE FAIL: %s differs from %s in %d item%s" % (
            args.lef, args.reference, len(failures), "" if len(failures) == 1 else "s"))
        sys.exit(1)
    print("LEF COMPARE PASS: %s equals %s but for the antenna figures" % (args.lef, args.reference))


if __name__ == "__main__":
    try:
        main()
    except (OSError, UnicodeDecodeError) as error:
        stop(str(error))
