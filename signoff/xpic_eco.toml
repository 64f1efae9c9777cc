# Release 1.1: the saturated-symbol count, added by a functional ECO on the
# routed 1.0 database
include = "signoff/xpic.limits.toml"
name = "xpic_eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/xpic_eco/synth/xpic.v"
def = "build/xpic_eco/change/xpic.def"
gds = "build/xpic_eco/gds/xpic.gds"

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

# The ECO changes the routed 1.0 layout and nothing else
# Excepted, each for its own reason:
# - eco_*: every cell that the ECO adds carries the prefix (copied logic, ties,
#   new clock leaf and scan enable buffers, repair buffers);
# - the 17 new flops keep their register names, and they are new sinks of the
#   clock tree;
# - the swept gates drive nothing once the changed registers take their new
#   logic; the list is the ECO stage's swept_cells.rpt.
[frozen]
start = "build/xpic/eco/xpic.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO's cells carry its prefix, its new flops are new clock sinks, and the swept gates drive nothing after the change"
except = [
    "eco_*",
    "u_output.saturated*",
    "g_lane[0].u_lane.out_clipped*",
    "_35223_", "_35312_", "_35320_", "_35321_", "_35326_", "_35329_", "_35330_", "_35333_",
    "_35334_", "_35335_", "_35336_", "_35337_", "_35340_", "_35344_", "_35345_", "_35346_",
    "_35347_", "_35349_", "_35352_", "_35353_", "_35354_", "_35359_", "_35360_", "_35361_",
    "_35362_", "_35363_", "_35365_", "_35367_", "_35368_", "_35369_", "_35370_", "_35376_",
    "_35379_", "_35380_", "_35382_", "_35383_", "_35386_", "_35388_", "_35389_", "_35390_",
    "_35391_", "_35398_", "_35399_", "_35400_", "_35402_", "_35403_", "_35407_", "_35408_",
    "_35409_", "_35411_", "_35412_", "_35415_", "_35417_", "_35418_", "_35420_", "_35421_",
    "_35424_", "_35425_", "_35426_", "_35427_", "_35428_", "_35431_", "_35432_", "_35433_",
    "_35434_", "_35435_", "_35438_", "_35439_", "_35440_", "_35441_", "_35442_", "_35444_",
    "_35446_", "_35447_", "_35449_", "_35450_", "_35451_", "_35453_", "_35454_", "_35455_",
    "_35456_", "_35457_", "_37733_", "_37735_", "_37736_", "_37738_", "_37739_", "_37742_",
    "_37743_", "_37744_", "_37745_", "_37746_", "_37747_", "_37750_", "_37751_", "_37752_",
    "_37753_", "_37754_", "_37755_", "_37757_", "_37758_", "_37760_", "_37761_", "_37762_",
    "_37763_", "_37764_", "_37765_", "_37766_", "_37767_", "_37769_", "_37770_", "_37771_",
    "_37772_", "_37773_", "_37774_", "_37777_", "_37778_", "_37780_", "_37781_", "_37782_",
    "_37783_", "_37784_", "_37785_", "_37787_", "_37788_", "_37789_", "_37790_", "_37791_",
    "_37792_", "_37793_", "_37794_", "_37795_", "_37796_", "_37797_", "_37798_", "_37799_",
    "_37800_", "_37801_", "_37802_", "_37803_", "_37804_", "_37805_", "_37806_", "_37807_",
    "_37808_", "_37809_", "_37810_", "_37811_", "_37812_", "_37813_", "_37814_", "_37815_",
    "_37816_", "_37817_", "_37818_", "_37819_", "_37820_", "_37821_", "_37822_", "_37823_",
    "_37824_", "_37825_", "_37826_", "_37827_", "_37828_", "_37829_", "_37830_", "_48803_",
    "_48804_", "_48805_", "_48806_", "_48807_", "_48808_", "_48813_", "_48814_", "_48975_",
    "_48976_", "_48989_", "_48990_", "_49057_", "rebuffer106", "rebuffer109", "rebuffer110", "rebuffer128",
    "rebuffer1401", "rebuffer1402", "rebuffer1918", "rebuffer1919", "rebuffer2069", "rebuffer2070", "rebuffer2075", "rebuffer2247",
    "rebuffer2250", "rebuffer2251", "rebuffer2254", "rebuffer2256", "rebuffer2257", "rebuffer2258", "rebuffer2259", "rebuffer2260",
    "rebuffer2261", "rebuffer3338", "rebuffer3339", "rebuffer3340", "rebuffer3687", "rebuffer40", "rebuffer41", "rebuffer4996",
    "rebuffer57", "rebuffer59", "rebuffer61", "rebuffer62", "rebuffer76", "rebuffer78", "rebuffer79", "rebuffer81",
]

# Size of the ECO, from its change list: 283 cells copied, 17 flops and their
# 17 ties, with tree and repair buffers on top, and the 216 gates swept
[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_removed"
max = 216

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
