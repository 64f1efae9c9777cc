# XPIC two-lane derivative settings

# Floorplan
# First full pass on the estimate of the architecture: 690,000 um2 of cells
# with spares and 409,500 um2 of macros at 54% need a core of 2,036,000 um2.
# The core is 3,642 sites by 308 rows (1,748.16 x 1,164.24 um, 1.5015 : 1),
# with the margins of one lane.
set core_sites 3642
set core_rows 308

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
