# XPIC flow settings

# Floorplan
# The outline is fixed from the first full pass at one lane (run final-l1-d):
# 491,539 um2 of cells and 409,498 um2 of macros need a core of 1,668,587 um2
# at 54%. The core is 3,296 sites by 279 rows (1,582.08 x 1,054.62 um,
# 1.5001 : 1). The margins are 59 sites and 5 rows, so the core corner stays
# on the site and track grid, and they make the die 1,638.72 x 1,092.42 um
# (1.5001 : 1).
set core_sites 3296
set core_rows 279
set core_margin_x 28.32
set core_margin_y 18.90

# Macro rows
set macro_channel 40.0
set macro_halo 2.0
set pin_edge_strip 20.0

# Pins
set pin_layer_west_east Metal3
set pin_layer_north_south Metal2
set pin_spacing_west_east 2.52
set pin_spacing_north_south 2.88

# Routing
# Each stage applies these once the tracks exist.
proc apply_routing_settings {} {
    set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal1 0.9
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Lowest layer of the detailed router's signal wires
# A release that sets route_bottom_layer keeps the detailed router's signal
# wires above Metal1, so that every pin is reached by a via from above.
proc pin_access_options {} {
    if {[info exists ::route_bottom_layer]} {
        return [list -bottom_routing_layer $::route_bottom_layer]
    }
    return {}
}

# Power grid
# Sized in the specification (Power grid). Metal5 pairs sit on a VSS and the
# VDD rail above it, so the offset is an even number of rows from the core
# edge, and the spacing puts the VDD strap one row above the VSS one.
set rail_width 0.44
set metal5_strap_width 1.2
set metal5_strap_pitch 60.48
set metal5_strap_offset 30.24
set metal5_strap_spacing [expr {$row_height - $metal5_strap_width}]
set metal5_via_pitch 4.8
set top1_strap_width 2.2
set top1_strap_pitch 60.0
set top2_strap_width 5.0
set top2_strap_pitch 60.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Global placement
# The target density is that of the logic band, so the cells spread evenly
# over it: about 440,000 um2 of placed cells over the 1,050,000 um2 left by
# the SRAMs, their channels and strips. At 0.55 the logic packed into
# clusters with empty land between them, and the wires' loads then spread
# with the uneven crowding (record "RC correlation").
set place_density 0.42
set place_seed 1

# Scan
set scan_chains 8
set scan_core_chains 7

# A variant's own settings
# The two-lane derivative names its file through make, and it overrides the
# values above.
if {[info exists ::env(FLOW_VARIANT_SETTINGS)] && $::env(FLOW_VARIANT_SETTINGS) ne ""} {
    source $::env(FLOW_VARIANT_SETTINGS)
}
