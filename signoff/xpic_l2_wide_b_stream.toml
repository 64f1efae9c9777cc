# Release 3.1: power over the workload's stream window
# The locked power figure is the whole workload run's. This configuration
# judges power alone, between the stream_start_ns and stream_end_ns that the
# workload prints at 7.407 ns, as release 3.0's does.
include = "signoff/xpic_l2_wide_b.limits.toml"
name = "xpic_l2_wide_b_stream"
design = "wide/design.json"
patience = 3

[files]
synth = "build/xpic_l2_wide_b/synth/xpic.v"
def = "build/xpic_l2_wide_b/eco/xpic.def"
gds = "build/xpic_l2_wide_b/gds/xpic.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains after global placement"

[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
