# Floorplan check faults

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Turn the first pilot store to MX, which the north row forbids
text, turned = re.subn(r"(- u_pilot0\\/u_macro RM_IHPSG13_1P_512x16_c2_bm_bist \+ FIXED \( \d+ \d+ \)) N ", r"\1 FS ", text, count=1)

# Cut chain 3 after its scan input: drop the first scan data pin after the port's buffer
cut = 0
port_net = re.search(r"- scan_in\[3\] \( PIN scan_in\[3\] \) \( (\S+) A \)", text)
if port_net:
    buffer = re.escape(port_net.group(1))
    text, cut = re.subn(r"(- \S+ \( %s X \)[^;]*?)\( \S+ SCD \)" % buffer, r"\1", text, count=1)

if turned != 1 or cut != 1:
    sys.exit("plant_floorplan_faults: a fault could not be planted (turned %d, cut %d)" % (turned, cut))
open(target, "w").write(text)
print("plant_floorplan_faults: pilot store 0 turned to MX, chain 3 cut at scan_in[3]")
