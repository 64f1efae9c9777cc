#!/usr/bin/env python3
# Picture of a metal-only change: its nets and the spare cells

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the changed layout's DEF")
parser.add_argument("--nets", required=True, help="the changed nets, one a line")
parser.add_argument("--used", required=True, help="the change list, whose third column names the used spares")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
changed = set(open(args.nets).read().split())
rows = csv.DictReader(line for line in open(args.used) if not line.startswith("#"))
used = {row["cell"] for row in rows if row["cell"].startswith("spare_")}

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("change")
layers = {name: layout.layer(number, 0, name) for number, name in enumerate(
    ["spare_free", "spare_used", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"], 1)}

# Draw every spare cell, used ones apart
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)[1]
sizes = {}
for name, master, x, y in re.findall(r"^\s*- (spare_\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
    width = 4000 if "sdf" not in master else 18240
    box = db.Box(int(x), int(y), int(x) + width, int(y) + 3780)
    top.shapes(layers["spare_used" if name in used else "spare_free"]).insert(box)
missing = used - set(re.findall(r"^\s*- (spare_\S+) ", components, re.M))
if missing:
    sys.exit(f"change_picture: no spare {', '.join(sorted(missing))} in the DEF")

# Draw the routed segments of the changed nets
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)[1]
drawn = 0
for statement in re.split(r"\n(?=    - )", nets):
    name = statement.split()[1] if statement.strip() else ""
    if name not in changed:
        continue
    drawn += 1
    for layer, points in re.findall(r"(?:ROUTED|NEW) (Metal[1-5])((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", statement):
        last = None
        path = []
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            path.append(db.Point(x, y))
        if len(path) > 1:
            top.shapes(layers[layer]).insert(db.Path(path, 2000))
if drawn != len(changed):
    sys.exit(f"change_picture: {drawn} of {len(changed)} changed nets found in the DEF")

# Render the middle of the die, where the change lies
view = lay.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
colours = {"spare_free": 0xc0c0c0, "spare_used": 0xff0000, "Metal1": 0x0000ff,
           "Metal2": 0x00a000, "Metal3": 0xa000a0, "Metal4": 0xe07000, "Metal5": 0x008080}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.name = name
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.zoom_box(db.DBox(600, 600, 1320, 1180))
view.save_image(args.out, 1440, 1160)
print(f"change_picture: {drawn} nets and {len(used)} used spares in {args.out}")
