# XPIC two-lane derivative at 135 MHz, settings

# Floorplan
# Release 2.3 takes the place of release 2.2 in the chip, so it keeps release
# 2.0's outline: 3,611 sites by 306 rows of core, a die of 1,789.92 x
# 1,194.48 um, with the same pins, SRAM rows and grid.
set core_sites 3611
set core_rows 306

# Canceller lane stripes
set lane_stripe_west 240.0
set lane_stripe_density 0.5

# Global placement
# Release 2.2's density is kept until placement is tuned on release 2.3's
# own runs.
set place_density 0.40

# Spare cells
# Tiles of 140 um keep every logic cell within the reach of 150 um, as in
# release 2.2.
set spare_tile 140.0
set spare_reach 150.0
set spare_apb_groups 4
set spare_buffer sg13g2_buf_8
set spare_flop sg13g2_sdfrbp_1

# Routed ECO
# Looped nets keep their redundant Metal1 ring, as in release 1.0. Routing the
# three loops of run fast1-65256d2 again moved a neighbouring long net (the
# APB read data of bit 4 gained 30% of its capacitance) and cost 64 endpoints
# more than the routed stages' 0.1 ns margin; a loop is no open or short.
set reroute_loops 0
