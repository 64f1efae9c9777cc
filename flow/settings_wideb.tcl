# XPIC three-SRAM block laid out again with predictable stages, settings

# Release 3.0's settings
# Outline, pins, macros, grid, scan, spares and the clock tree's SRAM lead are
# release 3.0's, so release 3.1 starts from its settings and adds its own.
source [file join [file dirname [info script]] settings_wide.tcl]

# Placement seed of a calibration run
if {[info exists ::env(FLOW_PLACE_SEED)]} {
    set place_seed $::env(FLOW_PLACE_SEED)
}

# Clock latency before the tree
# The placement stages and their stage timing read the expected latency of
# every clock gate and SRAM clock pin from this file while the clocks are
# ideal. The tree stage and everything after it read the constraints alone.
set ideal_clock_latency [file join [file dirname [info script]] clock_latency_wideb.tcl]

# Global placement
# Clock gates are placed amid their sinks, where the tree builder would move
# them, before placement ends.
set clock_gates_at_sinks 1

# Clock tree
# The repair after the tree and the stage's timing work on global routes with
# the long nets spaced, not on placement estimates.
set cts_route_estimate 1

# Global route
# The long nets get their double spacing before the routes that the stage
# keeps, so that the router counts the tracks that they take. Spaced after
# global routing, as in release 3.0, they left the detailed router too few
# tracks in the averager, which reached 121 nets by detours of 1.5 to 4.7
# times their global route (run wideb1).
set long_nets_spaced_before_route 1
set long_net_spacing {*2}
