# Release 1.2: a core access that waits while the core's reset ends, added by
# a functional ECO on the routed release 1.1 database, with release 1.0's limits
include = "signoff/xpic.limits.toml"
name = "xpic_eco_access"
design = "eco/access12/design.json"
patience = 3

[files]
synth = "build/xpic_eco_access/synth/xpic.v"
def = "build/xpic_eco_access/change/xpic.def"
gds = "build/xpic_eco_access/gds/xpic.gds"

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
reason = "reset pins, each through a two-flop synchronizer of its own domain; rst_n also through one on apb_pclk, which tells the APB side that a core reset is ending"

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
to = ["u_apb_regs.cfg_code", "u_apb_regs.cfg_enable", "u_apb_regs.cfg_floor", "u_apb_regs.cfg_min_slots"]
reason = "configuration held in the APB domain; the core copy loads it whole on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata"]
to = ["u_apb_regs.apb_prdata"]
reason = "read data held in the core domain; the APB side loads it on the synchronized acknowledge toggle"

# The kit's extra DRC rules run on one core and take most of a whole run; a
# release of a block over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# The ECO changes the routed release 1.1 layout and nothing else
# Excepted, each for its own reason:
# - eco2_*: every cell that the ECO adds carries the prefix (copied logic,
#   ties, new clock leaf buffers and repair buffers), which differs from the
#   prefix of release 1.1's own ECO;
# - the two new flops of the pin synchronizer keep their register names, and
#   they are new sinks of the APB clock tree;
# - the eight swept gates, all of them added by release 1.1's ECO, drove the
#   old refusal term alone; the list is the ECO stage's swept_cells.rpt.
[frozen]
start = "build/xpic_eco/change/xpic.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO's cells carry its prefix, its new flops are new clock sinks, and the swept gates drive nothing after the change"
except = [
    "eco2_*",
    "u_apb_regs.u_core_pin_sync*",
    "eco_24665", "eco_35840", "eco_35841", "eco_48876",
    "eco_48877", "eco_48878", "eco_48887", "eco_49063",
]

# Size of the ECO, from its change list: 7 cells copied, 2 flops and their 2
# ties, with at most 8 tree and repair buffers on top, and the 8 gates swept.
# The ECO stage routes 21 nets, and the detailed router's repair of the new
# wires moves the wires of neighbouring nets too: 258 in all by the sign-off's
# count in the ECO stage's run.
[[goal]]
figure = "cells_added"
max = 21

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
