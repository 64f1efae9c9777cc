#!/usr/bin/env python3
# Pins against a release's own pin table

import argparse
import csv
import os
import sys
from fractions import Fraction

COLUMNS = ["pin", "side", "layer", "x_um", "y_um", "width_um", "height_um"]
LANE_BITS = 40


class Failure(Exception):
    pass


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
        raise Failure("no %s section in %s" % (section, path))
    raise Failure("%s ends inside its %s section" % (path, section))


def point(words, index, units):
    if words[index] != "(" or words[index + 3] != ")":
        raise Failure("a point at '%s'" % " ".join(words[index:index + 5]))
    return Fraction(int(words[index + 1]), units), Fraction(int(words[index + 2]), units)


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (Fraction(words[1]), Fraction(words[3]))
    return sizes


class Layout:
    def __init__(self, path, lefs):
        if not os.path.isfile(path):
            raise Failure("no file " + path)
        print("pin_table: reading %s" % path, flush=True)
        self.path = path
        self.units = None
        self.die = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[:1] == ["DIEAREA"] and self.units:
                    if len(words) != 10:
                        raise Failure("DIEAREA is not a box in " + path)
                    self.die = point(words, 1, self.units) + point(words, 5, self.units)
                elif words[:1] in (["COMPONENTS"], ["PINS"]):
                    break
        if self.units is None or self.die is None:
            raise Failure("no UNITS or DIEAREA in " + path)
        self.pins = {}
        for words in statements(path, "PINS"):
            if words:
                self.read_pin(words)
        self.macros_end = self.read_macros(read_macro_sizes(lefs))
        print("pin_table: %d signal pins, macro rows end at x = %.2f um" % (len(self.pins), self.macros_end), flush=True)

    def read_pin(self, words):
        # Signal pins only: one port, one box, placed N
        name = words[1]
        if "POWER" in words or "GROUND" in words:
            return
        if words.count("LAYER") != 1 or words.count("PORT") > 1:
            raise Failure("pin %s has more than one shape, which the table does not hold" % name)
        layer_at = words.index("LAYER")
        low = point(words, layer_at + 2, self.units)
        high = point(words, layer_at + 6, self.units)
        placed = [index for index, token in enumerate(words) if token in ("FIXED", "PLACED", "COVER")]
        if len(placed) != 1:
            raise Failure("pin %s is not placed" % name)
        origin = point(words, placed[0] + 1, self.units)
        orientation = words[placed[0] + 5]
        if orientation != "N":
            raise Failure("pin %s is placed %s, and only N is read" % (name, orientation))
        if name in self.pins:
            raise Failure("pin %s is given twice" % name)
        x = origin[0] + (low[0] + high[0]) / 2
        y = origin[1] + (low[1] + high[1]) / 2
        self.pins[name] = {"side": self.side(x, y), "layer": words[layer_at + 1], "x": x, "y": y,
                           "width": abs(high[0] - low[0]), "height": abs(high[1] - low[1])}

    def side(self, x, y):
        x0, y0, x1, y1 = self.die
        distances = [(x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north")]
        return min(distances)[1]

    def read_macros(self, sizes):
        end = None
        for words in statements(self.path, "COMPONENTS"):
            if len(words) < 3 or not words[2].startswith("RM_IHPSG13_"):
                continue
            if words[2] not in sizes:
                raise Failure("no LEF size for %s" % words[2])
            placed = [index for index, token in enumerate(words) if token in ("FIXED", "PLACED")]
            if len(placed) != 1:
                raise Failure("macro %s is not placed" % words[1])
            x, _ = point(words, placed[0] + 1, self.units)
            width, height = sizes[words[2]]
            if words[placed[0] + 5] in ("E", "W", "FE", "FW"):
                width = height
            end = max(end, x + width) if end is not None else x + width
        if end is None:
            raise Failure("no SRAM macro in " + self.path)
        return end


def microns(value):
    return "%.3f" % value


def bus(layout, name):
    # A bus's bits from 0 up, or the single pin
    bits = sorted((int(pin[len(name) + 1:-1]), pin) for pin in layout.pins if pin.startswith(name + "[") and pin.endswith("]"))
    if bits:
        return [pin for _, pin in bits]
    return [name] if name in layout.pins else []


def lane_group(layout, buses, sideband, lanes):
    # South lanes, sideband, north lanes, as the floorplan places them
    south = []
    north = []
    for lane in range(lanes):
        bits = []
        for name in buses:
            pins = bus(layout, name)
            width = len(pins) // lanes
            bits += pins[lane * width:(lane + 1) * width]
        (south if lane < (lanes + 1) // 2 else north).extend(bits)
    return south + [pin for name in sideband for pin in bus(layout, name)] + north


def architecture(layout, fail):
    # Sides and order of the pin groups
    lanes = len(bus(layout, "s_axis_tdata")) // LANE_BITS
    middle = (layout.die[1] + layout.die[3]) / 2
    groups = {
        "west": lane_group(layout, ["s_axis_tdata"], ["s_axis_tuser", "s_axis_tvalid", "s_axis_tready"], lanes),
        "east": lane_group(layout, ["m_axis_tdata", "m_axis_tkeep"], ["m_axis_tuser", "m_axis_tvalid", "m_axis_tready"], lanes),
        "north": [pin for name in ["clk", "rst_n", "cr_valid", "cr_frame_phase", "cr_doppler_phase", "apb_pclk",
                                   "apb_presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
                                   "apb_prdata", "apb_pready", "apb_pslverr"] for pin in bus(layout, name)],
        "south": [pin for name in ["scan_en", "scan_mode", "scan_in", "scan_out"] for pin in bus(layout, name)],
    }
    grouped = [pin for pins in groups.values() for pin in pins]
    for pin in sorted(set(layout.pins) - set(grouped)):
        fail("pin " + pin, "belongs to no pin group of the architecture")
    if lanes < 1 or len(grouped) != len(set(grouped)):
        fail("architecture", "%d lanes of s_axis_tdata, %d pins grouped, %d of them once" % (lanes, len(grouped), len(set(grouped))))
        return
    for side, pins in groups.items():
        problems = []
        wrong = [pin for pin in pins if layout.pins[pin]["side"] != side]
        if wrong:
            problems.append("%d of %d pins on another side (%s)" % (len(wrong), len(pins), ", ".join(wrong[:3])))
        along = "y" if side in ("west", "east") else "x"
        places = [layout.pins[pin][along] for pin in pins]
        if any(later <= earlier for earlier, later in zip(places, places[1:])):
            turn = next(index for index in range(1, len(places)) if places[index] <= places[index - 1])
            problems.append("out of order at %s after %s" % (pins[turn], pins[turn - 1]))
        detail = "%d pins %s in order" % (len(pins), "south to north" if along == "y" else "west to east")
        if side in ("west", "east"):
            # The group's middle must lie within one pin pitch of the band's middle
            gaps = sorted(later - earlier for earlier, later in zip(sorted(places), sorted(places)[1:]))
            pitch = gaps[len(gaps) // 2] if gaps else 0
            centre = (min(places) + max(places)) / 2
            if abs(centre - middle) > pitch:
                problems.append("centred at y = %s um, the band's middle is %s um" % (microns(centre), microns(middle)))
            detail += ", centred at y = %s um (band %s um)" % (microns(centre), microns(middle))
            if lanes > 1:
                width = len(bus(layout, "s_axis_tdata" if side == "west" else "m_axis_tdata")) // lanes
                data = bus(layout, "s_axis_tdata" if side == "west" else "m_axis_tdata")
                first, last = data[:width], data[-width:]
                if max(layout.pins[pin]["y"] for pin in first) >= middle or min(layout.pins[pin]["y"] for pin in last) <= middle:
                    problems.append("lane 0's data is not wholly in the south half, or lane %d's in the north half" % (lanes - 1))
                detail += ", lane 0's data south and lane %d's north" % (lanes - 1)
        else:
            if min(places) <= layout.macros_end:
                problems.append("first pin at x = %s um, over the macro rows, which end at %s um" % (microns(min(places)), microns(layout.macros_end)))
            detail += ", east of the macro rows (from x = %s um)" % microns(min(places))
        if problems:
            fail(side, "; ".join(problems))
        else:
            print("PASS %s: %s" % (side, detail))


def read_table(path):
    if not os.path.isfile(path):
        raise Failure("no table " + path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# generated by "):
        raise Failure("%s does not begin with its generated-by line" % path)
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != COLUMNS:
        raise Failure("%s has columns %s, not %s" % (path, rows[0] if rows else "none", COLUMNS))
    table = {}
    for number, row in enumerate(rows[1:], 3):
        if len(row) != len(COLUMNS):
            raise Failure("%s:%d: row not read" % (path, number))
        try:
            values = [Fraction(value) for value in row[3:]]
        except ValueError:
            raise Failure("%s:%d: row not read" % (path, number))
        if row[0] in table:
            raise Failure("%s:%d: pin %s is given twice" % (path, number, row[0]))
        table[row[0]] = dict(zip(["side", "layer", "x", "y", "width", "height"], row[1:3] + values))
    if not table:
        raise Failure("%s holds no pins" % path)
    print("pin_table: %d pins in %s" % (len(table), path), flush=True)
    return table


def compare(table, layout, fail):
    bad = set()
    for name in sorted(set(table) | set(layout.pins)):
        item = "pin " + name
        if name not in layout.pins:
            fail(item, "missing; the table has it on the %s side at (%s, %s)" % (table[name]["side"], microns(table[name]["x"]), microns(table[name]["y"])))
            bad.add(name)
            continue
        pin = layout.pins[name]
        if name not in table:
            fail(item, "not in the table, placed on the %s side at (%s, %s)" % (pin["side"], microns(pin["x"]), microns(pin["y"])))
            bad.add(name)
            continue
        row = table[name]
        for key in ("side", "layer"):
            if pin[key] != row[key]:
                fail(item, "on %s %s, the table has %s" % (key, pin[key], row[key]))
                bad.add(name)
        if (microns(pin["x"]), microns(pin["y"])) != (microns(row["x"]), microns(row["y"])):
            fail(item, "at (%s, %s), the table has (%s, %s), moved %s um" % (
                microns(pin["x"]), microns(pin["y"]), microns(row["x"]), microns(row["y"]),
                microns(abs(pin["x"] - row["x"]) + abs(pin["y"] - row["y"]))))
            bad.add(name)
        if (microns(pin["width"]), microns(pin["height"])) != (microns(row["width"]), microns(row["height"])):
            fail(item, "shape %s x %s um, the table has %s x %s um" % (
                microns(pin["width"]), microns(pin["height"]), microns(row["width"]), microns(row["height"])))
            bad.add(name)
    if not bad:
        print("PASS pins: all %d pins on the table's sides, layers, places and shapes" % len(table))


def write_table(path, layout, source):
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = sorted(layout.pins.items(), key=lambda item: (order[item[1]["side"]], item[1]["x"] + item[1]["y"]))
    with open(path, "w", newline="") as handle:
        handle.write("# generated by checks/pin_table.py from %s\n" % source)
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for name, pin in rows:
            writer.writerow([name, pin["side"], pin["layer"]] + [microns(pin[key]) for key in ("x", "y", "width", "height")])
    print("pin_table: %d pins written to %s" % (len(rows), path))


def main():
    parser = argparse.ArgumentParser(description="Pins of a routed layout against a pin table")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that size the SRAM macros")
    parser.add_argument("--table", help="pin table to hold the layout to")
    parser.add_argument("--write", help="pin table to write from the layout")
    parser.add_argument("--source", help="run named in the written table's first line")
    arguments = parser.parse_args()
    if bool(arguments.table) == bool(arguments.write) or (arguments.write and not arguments.source):
        parser.error("give --table, or --write with --source")

    failures = []

    def fail(item, detail):
        print("FAIL %s: %s" % (item, detail))
        failures.append(item)

    try:
        layout = Layout(arguments.layout, arguments.lef)
        architecture(layout, fail)
        if arguments.write:
            if failures:
                print("PIN TABLE FAIL: %s breaks the architecture's pin order, so no table is written" % arguments.layout)
                return 1
            write_table(arguments.write, layout, arguments.source)
            return 0
        compare(read_table(arguments.table), layout, fail)
    except (Failure, OSError, IndexError, ValueError) as error:
        fail("parse", str(error))
        print("PIN TABLE FAIL: the layout or the table could not be read")
        return 1
    if failures:
        print("PIN TABLE FAIL: %d %s against %s" % (len(failures), "failure" if len(failures) == 1 else "failures", arguments.table))
        return 1
    print("PIN TABLE PASS: %s keeps the pins of %s and the architecture's sides and order" % (arguments.layout, arguments.table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
