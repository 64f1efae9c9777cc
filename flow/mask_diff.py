#!/usr/bin/env python3
# Masks that differ between two GDS files of one block

import argparse
import collections
import csv
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def mask_names(path):
    """Map each layer/datatype of the kit's layer properties to its mask name."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        found = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if found and name:
            names[(int(found[1]), int(found[2]))] = name.split(".")[0]
    if not names:
        sys.exit(f"mask_diff: no layers in {path}")
    return names


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def cell_layers(layout, cell):
    """Layers on which a cell or its children hold shapes."""
    layers = set()
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            layers.add(layer_key(layout, index))
    return layers


def cell_shapes(layout, cell):
    """A cell's own shapes, by layer, as sorted text."""
    shapes = {}
    for index in layout.layer_indexes():
        found = sorted(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[layer_key(layout, index)] = found
    return shapes


def top_instances(cell):
    return collections.Counter((inst.cell.name, str(inst.cplx_trans), inst.na, inst.nb,
                                str(inst.a), str(inst.b)) for inst in cell.each_inst())


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="GDS of the released layout")
parser.add_argument("--changed", required=True, help="GDS of the changed layout")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties file")
parser.add_argument("--allowed", required=True, help="masks that may differ, separated by spaces")
parser.add_argument("--plant", help="add a box on this mask's first layer of the changed layout, to see the check fail")
parser.add_argument("--out", required=True)
args = parser.parse_args()

names = mask_names(args.layers)
allowed = set(args.allowed.split())
layouts = {}
for role, path in (("start", args.start), ("changed", args.changed)):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(args.top)
    if cell is None:
        sys.exit(f"mask_diff: no cell {args.top} in {path}")
    layouts[role] = (layout, cell)
    print(f"mask_diff: read {path}, {layout.cells()} cells")
start, start_top = layouts["start"]
changed, changed_top = layouts["changed"]

# Plant a fault in the changed layout
if args.plant:
    layer = min(key for key, name in names.items() if name == args.plant)
    changed_top.shapes(changed.layer(*layer)).insert(db.Box(0, 0, 1000, 1000))
    print(f"mask_diff: planted a box on {args.plant} {layer[0]}/{layer[1]}")

# Compare the cells below the top, which come from the libraries
differing = {}
for cell in changed.each_cell():
    if cell.cell_index() == changed_top.cell_index():
        continue
    other = start.cell(cell.name)
    if other is not None and cell_shapes(changed, cell) != cell_shapes(start, other):
        differing[cell.name] = cell_layers(changed, cell) | cell_layers(start, other)
print(f"mask_diff: {len(differing)} cells below the top differ")

# Compare the top's instances, and take the layers of each one added or removed
start_instances = top_instances(start_top)
changed_instances = top_instances(changed_top)
added = changed_instances - start_instances
removed = start_instances - changed_instances
touched = collections.Counter()
for instances, layout in ((added, changed), (removed, start)):
    for (name, *_), count in instances.items():
        for key in cell_layers(layout, layout.cell(name)) | differing.get(name, set()):
            touched[key] += count
for name, layers in differing.items():
    if changed_instances.get(name) or start_instances.get(name):
        for key in layers:
            touched[key] += 1
print(f"mask_diff: {sum(added.values())} instances added and {sum(removed.values())} removed in {args.top}")

# Compare the top's own shapes on every layer
keys = {layer_key(start, index) for index in start.layer_indexes()} | \
       {layer_key(changed, index) for index in changed.layer_indexes()}
rows = []
for key in sorted(keys):
    regions = []
    for layout, cell in ((start, start_top), (changed, changed_top)):
        index = layout.find_layer(*key)
        region = db.Region()
        if index is not None:
            region.insert(cell.shapes(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() / 1e6
    mask = names.get(key, f"layer {key[0]}/{key[1]}")
    rows.append((mask, key, area, touched.get(key, 0)))

# Judge each mask
masks = collections.OrderedDict()
for mask, key, area, instances in rows:
    entry = masks.setdefault(mask, {"layers": [], "area": 0.0, "instances": 0})
    entry["layers"].append(f"{key[0]}/{key[1]}")
    entry["area"] += area
    entry["instances"] += instances
failed = 0
with open(args.out, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["mask", "layers", "differs", "top_shapes_area_um2", "instances_changed", "allowed"])
    for mask, entry in masks.items():
        differs = entry["area"] > 0 or entry["instances"] > 0
        may = mask in allowed
        writer.writerow([mask, " ".join(entry["layers"]), int(differs), f"{entry['area']:.4f}", entry["instances"], int(may)])
        if differs:
            verdict = "PASS" if may else "FAIL"
            failed += not may
            print(f"{verdict} {mask}: differs ({entry['area']:.3f} um2 of top shapes, {entry['instances']} instances)")
changed_masks = [mask for mask, entry in masks.items() if entry["area"] > 0 or entry["instances"] > 0]
print(f"mask_diff: {len(changed_masks)} of {len(masks)} masks differ ({', '.join(changed_masks) or 'none'}), "
      f"{failed} outside {', '.join(sorted(allowed))}; table in {args.out}")
sys.exit(1 if failed else 0)
