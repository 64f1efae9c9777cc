# Floorplan check faults

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--north-row", action="store_true",
                    help="turn the first macro of the north row, found by master and place, in place of pilot store 0")
arguments = parser.parse_args()
source, target = arguments.source, arguments.target
text = open(source).read()

# Turn the first pilot store to MX, which the north row forbids
if arguments.north_row:
    # Take the SRAM placed N with the largest y, then the smallest x
    placed = [(-int(match.group(3)), int(match.group(2)), match)
              for match in re.finditer(r"- (\S+) RM_IHPSG13_\S+ \+ FIXED \( (\d+) (\d+) \) N ;", text)]
    turned = 0
    if placed:
        match = min(placed, key=lambda entry: entry[:2])[2]
        turned_name = match.group(1).replace("\\", "")
        text = text[:match.end() - len("N ;")] + "FS ;" + text[match.end():]
        turned = 1
else:
    text, turned = re.subn(r"(- u_pilot0\\/u_macro RM_IHPSG13_1P_512x16_c2_bm_bist \+ FIXED \( \d+ \d+ \)) N ", r"\1 FS ", text, count=1)

# Cut chain 3 after its scan input: drop the first scan data pin after the port's buffer
cut = 0
port_net = re.search(r"- scan_in\[3\] \( PIN scan_in\[3\] \) \( (\S+) A \)", text)
if port_net:
    buffer = re.escape(port_net.group(1))
    text, cut = re.subn(r"(- \S+ \( %s X \)[^;]*?)\( \S+ SCD \)" % buffer, r"\1", text, count=1)

# Move the spare groups within 200 um of the core's middle onto another group, where the layout has spares
moved = 0
places = {}
for match in re.finditer(r"- spare_(\d+)_\S+ \S+ \+ PLACED \( (\d+) (\d+) \)", text):
    places.setdefault(int(match.group(1)), (int(match.group(2)), int(match.group(3))))
if places:
    units = int(re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = re.search(r"\nDIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    middle_x = (int(die.group(1)) + int(die.group(3))) / 2
    middle_y = (int(die.group(2)) + int(die.group(4))) / 2
    target_x, target_y = places[min(places)]
    for group, (x, y) in sorted(places.items()):
        if abs(x - middle_x) + abs(y - middle_y) <= 200 * units:
            text, count = re.subn(r"(- spare_%d_\S+ \S+ \+ PLACED \( )\d+ \d+( \))" % group,
                                  r"\g<1>%d %d\2" % (target_x, target_y), text)
            moved += count
    print("plant_floorplan_faults: %d spare cells near the middle moved onto group %d" % (moved, min(places)))

if turned != 1 or cut != 1 or (places and moved == 0):
    sys.exit("plant_floorplan_faults: a fault could not be planted (turned %d, cut %d)" % (turned, cut))
open(target, "w").write(text)
turned_text = "the north row's first macro %s" % turned_name if arguments.north_row else "pilot store 0"
print("plant_floorplan_faults: %s turned to MX, chain 3 cut at scan_in[3]" % turned_text)
