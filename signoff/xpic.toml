include = "signoff/xpic.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/xpic/synth/xpic.v"
def = "build/xpic/eco/xpic.def"
gds = "build/xpic/gds/xpic.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "reset pins, each through a two-flop synchronizer of its own domain"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, and transfers are decoded from apb_psel and the slave's own apb_pready in every cycle, so that an access straddling the reset release completes"
