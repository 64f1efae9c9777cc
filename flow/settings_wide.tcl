# XPIC two-lane block with three wide SRAMs, settings

# Floorplan
# First full pass: release 2.3's 685,332 um2 of cells and the three SRAMs'
# 379,925 um2 need a core of 1,972,698 um2 at 54%. At 1.5 : 1 that is 3,579
# sites by 303 rows (1,717.92 x 1,145.34 um), with the margins of release
# 1.0, so the die is 1,774.56 x 1,183.14 um.
set core_sites 3579
set core_rows 303

# Macro rows
# The north row holds the pilot store at the west edge and segment store 0
# east of it. Segment store 1 stands alone in the south row under segment
# store 0, so the south-west corner is left to the input stage and the
# despreader. The macros are found by their masters, not by name.
set macro_plan {
    north R0 west {RM_IHPSG13_1P_512x32_c2_bm_bist 0 RM_IHPSG13_1P_512x64_c2_bm_bist 0}
    south MX {RM_IHPSG13_1P_512x64_c2_bm_bist 0} {RM_IHPSG13_1P_512x64_c2_bm_bist 1}
}
set macro_count 3

# Canceller lane stripes
set lane_stripe_west 240.0
set lane_stripe_density 0.5

# Global placement
set place_density 0.40

# Clock tree
# Each SRAM leads the flip-flops by more than in release 2.3, because the
# 512x64's data hold at the fast corner is up to 0.48 ns.
set sram_clock_lead 0.3
set sram_lead_tolerance 0.05

# Spare cells
# Tiles of 140 um keep every logic cell within the reach of 150 um, as in
# release 2.2.
set spare_tile 140.0
set spare_reach 150.0
set spare_apb_groups 4
set spare_buffer sg13g2_buf_8
set spare_flop sg13g2_sdfrbp_1

# Routed ECO
set reroute_loops 0
