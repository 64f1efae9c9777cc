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
# Release 2.0's density of 0.42 left the averager's table and pass logic the
# tightest area of the global route (85 to 87% of what detailed routing can
# fill), and nets there whose cells lie within 60 um detoured by up to 70 fF
# in detailed routing, losing more than the stage margins at the clock tree
# and global route. A density of 0.40 spreads that area.
set place_density 0.40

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

