# Release 2.2: power over the workload's stream window
# The released power figure is the whole workload run's. This configuration
# judges power alone, from the workload's first input beat to its last output
# beat, without the register set-up before it and the read-back after it.
include = "signoff/xpic_l2_lp.limits.toml"
name = "xpic_l2_lp_stream"
design = "lowpower/design.json"
patience = 3

[files]
synth = "build/xpic_l2_lp/synth/xpic.v"
def = "build/xpic_l2_lp/eco/xpic.def"
gds = "build/xpic_l2_lp/gds/xpic.gds"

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

[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
