# XPIC two-lane derivative settings

# Floorplan
# The outline is fixed from the derivative's first full pass (run
# l2-pass1-b8a6fe0): 672,121 um2 of cells with the spares and 409,498 um2 of
# macros need a core of 2,002,998 um2 at 54%. The core is 3,611 sites by 306
# rows (1,733.28 x 1,156.68 um, 1.4985 : 1), with the margins of one lane, so
# the die is 1,789.92 x 1,194.48 um.
set core_sites 3611
set core_rows 306

# Canceller lane stripes
# Each lane's stripe starts east of the despreader and is as tall as its cells
# need at the stripe density.
set lane_stripe_west 240.0
set lane_stripe_density 0.5

# Global placement
# About 560,000 um2 of placed cells over the 1,560,000 um2 left by the SRAMs,
# their channels and strips.
set place_density 0.42

# Spare cells
# One group for each tile of the core that holds free rows; tiles are at most
# 150 um on a side, so every cell is within about 150 um of a group along the
# routes. Groups over the APB register file take apb_pclk flops.
set spare_tile 150.0
set spare_apb_groups 4
set spare_buffer sg13g2_buf_8
set spare_flop sg13g2_sdfrbp_1

# Routed ECO
# Nets whose wire closes a loop at a driver's pin are routed again.
set reroute_loops 1
