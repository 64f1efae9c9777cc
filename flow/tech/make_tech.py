#!/usr/bin/env python3
# Technology set-up for XPIC on SG13G2

import argparse
import os
import re
import sys


def parse_layers(text):
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        entry = {"name": name}
        for key, pattern in (
            ("type", r"^\s*TYPE\s+(\S+)\s*;"),
            ("direction", r"^\s*DIRECTION\s+(\S+)\s*;"),
            ("pitch", r"^\s*PITCH\s+([\d.]+)\s*;"),
            ("width", r"^\s*WIDTH\s+([\d.]+)\s*;"),
            ("rpersq", r"^\s*RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)\s*;"),
            ("cut_resistance", r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;"),
            ("area_cap", r"^\s*CAPACITANCE\s+CPERSQDIST\s+([\d.eE+-]+)\s*;"),
            ("edge_cap", r"^\s*EDGECAPACITANCE\s+([\d.eE+-]+)\s*;"),
        ):
            found = re.search(pattern, body, re.M)
            if found:
                entry[key] = found.group(1) if key in ("type", "direction") else float(found.group(1))
        layers[name] = entry
    return layers


def parse_site(text, name):
    found = re.search(r"^SITE\s+%s\s*\n(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not found:
        sys.exit("make_tech: site %s not in the cell LEF" % name)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(1))
    return float(size.group(1)), float(size.group(2))


def liberty_cells(path):
    with open(path) as handle:
        return sorted(set(re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', handle.read(), re.M)))


def fail(message):
    sys.exit("make_tech: " + message)


# Slow-corner wire capacitance per layer, in fF/um
# Each value is a least-squares fit, by relative error, to the slow-corner
# extraction that the sign-off runs on the routed layout of run rc-layout
# (checks/rc_correlation.py --fit), over its 5,000 nets longer than 100 um.
# That layout has the port buffers at the pins and double spacing on long
# nets, which the fit assumes. Redo the fit when the kit's rules, the routing
# layers or those routing rules change.
SLOW_WIRE_CAPACITANCE = {
    "Metal1": 0.1301,
    "Metal2": 0.1401,
    "Metal3": 0.1254,
    "Metal4": 0.1240,
    "Metal5": 0.1170,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", nargs="+", default=["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"])
    args = parser.parse_args()

    # Take the standard cells' views from the installed flow's copy of the kit,
    # which the sign-off reads too (its top via rules carry other names than
    # the PDK's), and the SRAM views from the PDK.
    views = args.views
    sram = os.path.join(args.kit, "libs.ref", "sg13g2_sram")
    tech_lef = os.path.join(views, "lef", "sg13g2_tech.lef")
    cell_lef = os.path.join(views, "lef", "sg13g2_stdcell.lef")
    cell_gds = os.path.join(views, "gds", "sg13g2_stdcell.gds")
    corner_names = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
    macro_corner_names = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
    cell_libs = {corner: os.path.join(views, "lib", "sg13g2_stdcell_%s.lib" % name) for corner, name in corner_names.items()}
    slow_lib = cell_libs["slow"]
    macros = args.macros
    macro_lefs = [os.path.join(sram, "lef", m + ".lef") for m in macros]
    macro_gds = [os.path.join(sram, "gds", m + ".gds") for m in macros]
    corner_libs = {corner: [cell_libs[corner]] + [os.path.join(sram, "lib", "%s_%s.lib" % (m, macro_corner_names[corner])) for m in macros]
                   for corner in corner_names}
    macro_libs = corner_libs["slow"][1:]
    for path in [tech_lef, cell_lef, cell_gds] + macro_lefs + macro_gds + sum(corner_libs.values(), []):
        if not os.path.isfile(path):
            fail("missing kit file " + path)

    with open(tech_lef) as handle:
        tech_text = handle.read()
    with open(cell_lef) as handle:
        cell_text = handle.read()
    layers = parse_layers(tech_text)
    grid = float(re.search(r"MANUFACTURINGGRID\s+([\d.]+)", tech_text).group(1))
    site_width, row_height = parse_site(cell_text, "CoreSite")
    routing = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
    for name in routing + vias:
        if name not in layers:
            fail("layer %s not in the technology LEF" % name)

    # Track pitches. The vertical layers take the site width (0.48 um) in x
    # and the horizontal ones the Metal1 pitch (0.42 um) in y, which divides
    # the row height of 3.78 um into nine tracks. The cells centre their pins
    # on multiples of both, so the tracks start at 0 and the core corner must
    # lie on the same grid.
    x_pitch = site_width
    y_pitch = layers["Metal1"]["pitch"]
    if abs(row_height / y_pitch - round(row_height / y_pitch)) > 1e-6:
        fail("Metal1 pitch %.3f does not divide the row height %.3f" % (y_pitch, row_height))
    track_lines = []
    for name in routing:
        track_lines.append("make_tracks %s -x_offset 0 -x_pitch %.3f -y_offset 0 -y_pitch %.3f"
                           % (name, x_pitch, y_pitch))
    for name in ("TopMetal1", "TopMetal2"):
        pitch = layers[name]["pitch"]
        track_lines.append("make_tracks %s -x_offset %.3f -x_pitch %.3f -y_offset %.3f -y_pitch %.3f"
                           % (name, pitch / 2, pitch, pitch / 2, pitch))

    # Per-layer RC, in kOhm and pF per um
    # R = RPERSQ / WIDTH of the technology LEF, at the minimum width. The
    # LEF's plate and edge capacitance leave out the coupling to neighbouring
    # wires, so C is taken from the sign-off's slow extraction instead (see
    # SLOW_WIRE_CAPACITANCE), the corner at which every stage times setup. A
    # via cut takes its RESISTANCE.
    rc_lines = ["# capacitance: fit to the sign-off's slow-corner extraction"]
    signal_r = []
    signal_c = []
    for name in routing:
        layer = layers[name]
        resistance = layer["rpersq"] / layer["width"] / 1000.0
        capacitance = SLOW_WIRE_CAPACITANCE[name] / 1000.0
        rc_lines.append("# %s: %.4g ohm/sq / %.3f um, %.4f fF/um at the slow corner"
                        % (name, layer["rpersq"], layer["width"], SLOW_WIRE_CAPACITANCE[name]))
        rc_lines.append("set_layer_rc -layer %s -resistance %.6e -capacitance %.6e" % (name, resistance, capacitance))
        if name in ("Metal2", "Metal3"):
            signal_r.append(resistance)
            signal_c.append(capacitance)
    for name in vias:
        rc_lines.append("set_layer_rc -via %s -resistance %.6e" % (name, layers[name]["cut_resistance"] / 1000.0))

    # Signal and clock wires run mostly on Metal2 and Metal3, so estimates
    # before routing take the mean of those two layers.
    rc_lines.append("set_wire_rc -signal -resistance %.6e -capacitance %.6e"
                    % (sum(signal_r) / 2, sum(signal_c) / 2))
    rc_lines.append("set_wire_rc -clock -resistance %.6e -capacitance %.6e"
                    % (sum(signal_r) / 2, sum(signal_c) / 2))

    # Cell lists from the slow Liberty
    cells = liberty_cells(slow_lib)
    unusable = re.compile(r"^sg13g2_(dly|dlygate|fill|decap|antenna|sighold|ebufn|einvn|lgcp|IOPad|Filler)")
    dont_use = [c for c in cells if unusable.match(c) or c in ("sg13g2_buf_1", "sg13g2_inv_1")]
    dont_use_synthesis = dont_use + [c for c in cells if re.match(r"^sg13g2_sdf", c)]
    clock = [c for c in cells if re.match(r"^sg13g2_(buf|inv)_(\d+)$", c) and int(c.rsplit("_", 1)[1]) >= 2]
    clock.append("sg13g2_slgcp_1")
    for name in ("sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_dlygate4sd3_1"):
        if name not in dont_use:
            fail("expected %s in the dont-use list" % name)

    os.makedirs(args.out, exist_ok=True)
    prefix = os.path.join(args.out, "xpic_sg13g2")
    with open(prefix + "_tracks.tcl", "w") as handle:
        handle.write("# Routing tracks of the XPIC set-up\n\n" + "\n".join(track_lines) + "\n")
    with open(prefix + "_rc.tcl", "w") as handle:
        handle.write("# Wire and via RC of the XPIC set-up\n\n" + "\n".join(rc_lines) + "\n")
    with open(prefix + "_dont_use.txt", "w") as handle:
        handle.write("\n".join(dont_use) + "\n")
    with open(prefix + "_dont_use_synthesis.txt", "w") as handle:
        handle.write("\n".join(dont_use_synthesis) + "\n")
    with open(prefix + "_clock_cells.txt", "w") as handle:
        handle.write("\n".join(clock) + "\n")
    with open(prefix + "_lefs.txt", "w") as handle:
        handle.write("\n".join([tech_lef, cell_lef] + macro_lefs) + "\n")
    with open(prefix + ".tcl", "w") as handle:
        handle.write("# Kit files and grid of the XPIC set-up\n\n")
        handle.write("set tech_dir %s\n" % os.path.abspath(args.out))
        handle.write("set tech_lef %s\n" % tech_lef)
        handle.write("set cell_lef %s\n" % cell_lef)
        handle.write("set macro_lefs {%s}\n" % " ".join(macro_lefs))
        handle.write("set slow_libs {%s}\n" % " ".join(corner_libs["slow"]))
        handle.write("set typ_libs {%s}\n" % " ".join(corner_libs["typ"]))
        handle.write("set fast_libs {%s}\n" % " ".join(corner_libs["fast"]))
        handle.write("set cell_gds %s\n" % cell_gds)
        handle.write("set macro_gds {%s}\n" % " ".join(macro_gds))
        handle.write("set site CoreSite\n")
        handle.write("set site_width %.3f\n" % site_width)
        handle.write("set row_height %.3f\n" % row_height)
        handle.write("set manufacturing_grid %.3f\n" % grid)
        handle.write("set track_x_pitch %.3f\n" % x_pitch)
        handle.write("set track_y_pitch %.3f\n" % y_pitch)
        handle.write("set signal_layers {%s}\n" % " ".join(routing))
        handle.write("set dont_use_cells [split [string trim [read [open %s_dont_use.txt]]]]\n" % os.path.abspath(prefix))
        handle.write("set clock_cells [split [string trim [read [open %s_clock_cells.txt]]]]\n" % os.path.abspath(prefix))
    print("make_tech: %d dont-use cells (%d for synthesis), %d clock cells, tracks %.2f x %.2f um"
          % (len(dont_use), len(dont_use_synthesis), len(clock), x_pitch, y_pitch))


if __name__ == "__main__":
    main()
