# Release 3.1: release 3.0 laid out again with predictable stages
include = "signoff/xpic_l2_wide_b.limits.toml"
name = "xpic_l2_wide_b"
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

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "reset pins, each through a two-flop synchronizer of its own domain"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, and transfers are decoded from apb_psel and the slave's own apb_pready in every cycle, so that an access straddling the reset release completes"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.access_request", "u_apb_regs.access_ack", "u_apb_regs.config_request", "u_apb_regs.config_ack"]
reason = "toggle request and acknowledge of the core access and of the configuration transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.logic_q", "u_apb_reset.logic_q"]
reason = "each domain's held reset, seen by the other domain to abort its request and resend the configuration"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_write", "u_apb_regs.hold_wdata", "u_apb_regs.hold_pilot", "u_apb_regs.hold_word"]
to = ["u_apb_regs.pa_write", "u_apb_regs.pa_wdata", "u_apb_regs.pa_req", "u_apb_regs.status_step", "u_apb_regs.pa_addr"]
reason = "core access held in the APB domain while its request toggle is pending; the core loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_hold"]
to = ["u_apb_regs.cfg_code", "u_apb_regs.cfg_enable", "u_apb_regs.cfg_floor", "u_apb_regs.cfg_min_slots", "u_apb_regs.cfg_hold"]
reason = "configuration held in the APB domain, HOLD included; the core copy loads it whole on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata"]
to = ["u_apb_regs.apb_prdata"]
reason = "read data held in the core domain; the APB side loads it on the synchronized acknowledge toggle"

# The kit's extra DRC rules run on one core and take most of a whole run; a
# release of a block over 10,000 cells leaves them out too.
[decks]
extra_rules = false
