# XPIC two-lane block with three wide SRAMs, settings

# Floorplan
# The outline is fixed at RTL freeze from the first full pass (run
# wide1-8b3c4e1): 683,512 um2 of cells with the spares and the three SRAMs'
# 379,925 um2 need a core of 1,969,328 um2 at 54%. At 1.5 : 1 that is 303
# rows of 3.78 um and 3,579 sites (1,717.92 x 1,145.34 um, 54.05%), with the
# margins of release 1.0, so the die is 1,774.56 x 1,183.14 um
# (2,099,553 um2). The estimate from release 2.3's cells gave the same outline.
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
# Each SRAM leads the flip-flops by 0.4 ns at the fast corner, against 0.3 ns
# in release 2.3. The 512x64's data hold is up to 0.48 ns at the fast corner
# and the pilot store's read is 0.13 ns slower than the 512x16's. At 0.3 ns the
# first full pass read segment store 0 at +0.372 ns after the tree and took
# 512 hold buffers; at 0.4 ns the tree stage ended at +0.645 ns with 280.
set sram_clock_lead 0.4
set sram_lead_tolerance 0.05

# The lead takes each SRAM buffer's input near the root, so the buffer drives
# a wire of up to about 1,100 um to its macro. In run wide2-2c39d79 the
# placement estimate held segment store 1's clock pin under three quarters of
# the 0.595 ns limit and the routed pin slewed 0.67 ns, so the estimate is
# held to half the limit.
set sram_slew_share 0.5

# Detailed route
# The router drew Metal1 wire along a driver's own Metal1 pin to reach it at a
# second point, and the pin's metal closed a ring of redundant wire (release
# 2.3 kept three such loops, which its wiring check counts as faults). With
# signal wires on Metal2 and above, every pin is reached by a Via1 from
# Metal2 and no Metal1 wire can close a ring. Release 2.3's global route
# routed so in detail with no loop, no violation and +0.563 ns against
# +0.500 ns. Vias kept inside the Metal1 pins moved a loop to another net.
set route_bottom_layer Metal2

# Clock tree repair
# The timing is met after the tree, and a free repair there took buffers out
# of met paths and strung them again: the output stage's advance reached its
# loads through 16 buffers in a row, and u_output/out_beat[94] lost 2.5 ns
# from placement to the final layout in run wide3-240c139. The repair after
# the tree only sizes cells.
set cts_setup_repair_options {-skip_buffering -skip_buffer_removal -skip_pin_swap}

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
