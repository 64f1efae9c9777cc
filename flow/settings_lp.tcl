# XPIC two-lane derivative at lower power, settings

# Floorplan
# Release 2.2 takes the place of release 2.1 in the chip, so it keeps release
# 2.0's outline: 3,611 sites by 306 rows of core, a die of 1,789.92 x
# 1,194.48 um, with the same pins, SRAM rows and grid.
set core_sites 3611
set core_rows 306

# Canceller lane stripes
# As in release 2.0.
set lane_stripe_west 240.0
set lane_stripe_density 0.5

# Global placement
# As in release 2.0. The gated groups leave about 18,000 um2 fewer cells.
set place_density 0.42

# Spare cells
# Every logic cell must have a group within 150 um along the routes. Tiles of
# 150 um gave 12 x 8 tiles of 144.4 x 144.6 um here, and legalization left
# the farthest cell 151.9 um from its group, so the tiles are cut at 140 um
# (13 x 9 tiles of 133.3 x 128.5 um). The reach stays 150 um.
set spare_tile 140.0
set spare_reach 150.0
set spare_apb_groups 4
set spare_buffer sg13g2_buf_8
set spare_flop sg13g2_sdfrbp_1

# Routed ECO
# Nets whose wire closes a loop at a driver's pin are routed again.
set reroute_loops 1

# The wires of the averager's sine-table decode detour round the crowded area
# near (1,300, 590) um, which global routing reports as the tightest, and the
# path into sine_low[3] lost 1.01 ns against the clock tree stage's estimate,
# over that stage's 1.0 ns margin. Two NAND gates on it drove nets that grew
# by about 20 fF each, and the one that the kit has in a stronger size is
# sized up on the routed database.
set eco_resize {_33338_ sg13g2_nand2_2}
