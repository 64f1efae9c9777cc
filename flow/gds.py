#!/usr/bin/env python3
# XPIC GDS merge

import argparse
import os
import re
import sys

import klayout.db as kdb


def fail(message):
    sys.exit("gds: " + message)


def tech_setting(text, name):
    found = re.search(r"^set %s (\{[^}]*\}|\S+)" % name, text, re.M)
    if not found:
        fail("no %s in the technology set-up" % name)
    return found.group(1).strip("{}").split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--tech", required=True, help="Tcl file of the technology set-up")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Gather the views of the technology set-up
    with open(args.tech) as handle:
        text = handle.read()
    lefs = tech_setting(text, "tech_lef") + tech_setting(text, "cell_lef") + tech_setting(text, "macro_lefs")
    gds_files = tech_setting(text, "cell_gds") + tech_setting(text, "macro_gds")
    layer_map = os.path.join(args.kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    for path in [layer_map, args.def_file] + lefs + gds_files:
        if not os.path.isfile(path):
            fail("missing " + path)

    # Load the cell and SRAM layouts
    cell_library = []
    for path in gds_files:
        library = kdb.Layout()
        library.read(path)
        cell_library.append(library)
        print("gds: %s, %d cells" % (path, library.cells()))

    # Read the DEF with the kit's layer map
    # Cells are taken from the kit's GDS files, never drawn from their LEF.
    # Pins go to datatype 2 and their labels to 25, as the kit's map and decks
    # expect.
    config = kdb.LEFDEFReaderConfiguration()
    config.map_file = layer_map
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_library
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    print("gds: read %s" % args.def_file)

    # Check the cells and the top
    top = layout.cell(args.top)
    if top is None:
        fail("no cell %s in %s" % (args.top, args.def_file))
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.bbox().empty() and not cell.name.startswith("VIA"):
            empty.append(cell.name)
    if empty:
        fail("%d cells have no layout, %s among them" % (len(empty), sorted(empty)[0]))

    # Check that wires and vias came through
    counts = {}
    for name, (number, datatype) in (("Metal1", (8, 0)), ("Via1", (19, 0)), ("Metal2", (10, 0)), ("Via4", (66, 0)),
                                     ("Metal5", (67, 0)), ("TopMetal2", (134, 0)), ("Metal2 pins", (10, 2)),
                                     ("Metal2 labels", (10, 25))):
        index = layout.find_layer(number, datatype)
        counts[name] = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index))
    print("gds: shapes " + ", ".join("%s %d" % item for item in counts.items()))
    missing = [name for name, count in counts.items() if count == 0]
    if missing:
        fail("no shapes on " + ", ".join(missing))

    # Write the top cell alone
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    if len(result.top_cells()) != 1:
        fail("%d top cells" % len(result.top_cells()))
    result.write(args.output)
    box = result.top_cell().dbbox()
    print("gds: wrote %s, top %s, %.2f x %.2f um, %d cells" % (args.output, args.top, box.width(), box.height(),
                                                                 result.cells()))


if __name__ == "__main__":
    main()
