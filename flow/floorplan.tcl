# XPIC floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
load_libraries
read_verilog $::env(FLOW_NETLIST)
link_design xpic
source $flow_dir/settings.tcl
read_constraints
check_constraints

# Make the die, core, rows and tracks
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tech_dir/xpic_sg13g2_tracks.tcl
apply_routing_settings
puts [format "floorplan: die %.2f x %.2f um (%.4f : 1), core %.2f x %.2f um (%.4f : 1)" \
    $die_x1 $die_y1 [expr {$die_x1 / $die_y1}] $core_width $core_height [expr {$core_width / $core_height}]]

# Find a macro by its master and instance name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc find_macro {master_pattern name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]] \
                && [string map {\\ ""} [$inst getName]] eq $name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        flow_fail "macro $name of $master_pattern: [llength $found] found"
    }
    return [lindex $found 0]
}

# Snap a coordinate up to the site grid of the core
proc snap_to_sites {x} {
    set steps [expr {ceil(($x - $::core_x0) / $::site_width - 1e-6)}]
    return [expr {$::core_x0 + $steps * $::site_width}]
}

# Place the macro rows from the west edge
# The north row stands in R0 with its pins facing south into the core, the
# south row in MX with its pins facing north.
set pilot RM_IHPSG13_1P_512x16_c2_bm_bist
set segment RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_rows [list \
    north R0 [list $pilot u_pilot0/u_macro $segment g_segment\[0\].u_segment/u_macro $segment g_segment\[1\].u_segment/u_macro] \
    south MX [list $pilot u_pilot1/u_macro $segment g_segment\[2\].u_segment/u_macro $segment g_segment\[3\].u_segment/u_macro]]
set row_starts {}

# Find the macros by master where the settings give a plan
# Each plan entry names a master and the index of its instance in name
# order. A row starts at the west edge, or under the macro that its start
# entry names.
if {[info exists macro_plan]} {
    set placed_macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict lappend placed_macros [[$inst getMaster] getName] [string map {\\ ""} [$inst getName]]
        }
    }
    set found [llength [concat {*}[dict values $placed_macros]]]
    if {$found != $macro_count} {
        flow_fail "$found macros in the netlist, $macro_count planned"
    }
    set macro_rows {}
    foreach {row orientation start members} $macro_plan {
        set names {}
        foreach {master index} $members {
            if {![dict exists $placed_macros $master] || $index >= [llength [dict get $placed_macros $master]]} {
                flow_fail "no macro $index of $master in the netlist"
            }
            lappend names $master [lindex [lsort -dictionary [dict get $placed_macros $master]] $index]
        }
        lappend macro_rows $row $orientation $names
        if {$start ne "west"} {
            lassign $start master index
            dict set row_starts $row [lindex [lsort -dictionary [dict get $placed_macros $master]] $index]
        }
    }
}
set macros {}
set rows_end 0.0
foreach {row orientation members} $macro_rows {
    set x $core_x0
    if {[dict exists $row_starts $row]} {
        set x [expr {[lindex [[find_macro * [dict get $row_starts $row]] getLocation] 0] / double($dbu)}]
    }
    foreach {master name} $members {
        set inst [find_macro $master $name]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set y [expr {$row eq "north" ? $core_y1 - $height : $core_y0}]
        $inst setOrient $orientation
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        puts [format "macro %-34s %s at (%.2f, %.2f)" $name $orientation $x $y]
        lappend macros $inst
        set rows_end [expr {max($rows_end, $x + $width)}]
        set x [snap_to_sites [expr {$x + $width + $macro_channel}]]
    }
}

# Check the macro placement
set grid [expr {round($manufacturing_grid * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [string map {\\ ""} [$inst getName]]
    if {[$box xMin] < round($core_x0 * $dbu) || [$box xMax] > round($core_x1 * $dbu) \
            || [$box yMin] < round($core_y0 * $dbu) || [$box yMax] > round($core_y1 * $dbu)} {
        flow_fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        flow_fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            flow_fail "macro $name overlaps [$other getName]"
        }
    }
}
puts [format "macros: %d placed, rows end at x = %.2f um" [llength $macros] $rows_end]

# Remove the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the channels between macros free
# Soft blockages keep global placement out of the 40 um channels, whose
# mouths would otherwise crowd with logic, while repair may still use them.
foreach {row orientation members} $macro_rows {
    set placed [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lmap {master name} $members {find_macro $master $name}]]
    for {set i 0} {$i < [llength $placed] - 1} {incr i} {
        set left [[lindex $placed $i] getBBox]
        set right [[lindex $placed [expr {$i + 1}]] getBBox]
        create_blockage -soft -region [list \
            [expr {[$left xMax] / double($dbu)}] [expr {[$left yMin] / double($dbu)}] \
            [expr {[$right xMin] / double($dbu)}] [expr {[$left yMax] / double($dbu)}]]
    }
}

# Reserve the pin-edge strips
# A soft blockage of 20 um along each macro's pin edge keeps global placement
# out, so the strip is left to the read flip-flops, which legalization draws
# to the pins, and to the hold buffers of repair.
foreach inst $macros {
    set box [$inst getBBox]
    set strip [expr {round($pin_edge_strip * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {[$box yMin] - $strip}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + $strip}]
    }
    create_blockage -soft -region [list [expr {[$box xMin] / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Place a row of pins in order along one edge
proc place_pin_row {ports edge layer start step} {
    set pitch [expr {$edge in {west east} ? $::track_y_pitch : $::track_x_pitch}]
    set position [expr {round($start / $pitch) * $pitch}]
    foreach port $ports {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $::die_x1 $position] }
            south { set location [list $position 0] }
            north { set location [list $position $::die_y1] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# List a bus's bits from 0 up
proc bus_bits {name} {
    set bits [lmap port [get_ports -quiet $name\[*\]] {get_full_name $port}]
    return [lsort -dictionary $bits]
}

# Cut a lane bus into its lanes' bits, lane 0 first
proc lane_bits {name lanes} {
    set bits [bus_bits $name]
    set width [expr {[llength $bits] / $lanes}]
    set cut {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend cut [lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
    }
    return $cut
}

# Order a pin group: the south lanes, the sideband, then the north lanes
# Each lane's data and keep bits stay together and in bit order, so that with
# two lanes lane 0 takes the south half of the group and lane 1 the north half.
proc lane_group {buses sideband lanes} {
    set south {}
    set north {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set bits {}
        foreach bus $buses {
            lappend bits {*}[lindex [lane_bits $bus $lanes] $lane]
        }
        if {$lane < ($lanes + 1) / 2} {
            lappend south {*}$bits
        } else {
            lappend north {*}$bits
        }
    }
    return [concat $south $sideband $north]
}

# Centre the streaming pins in the logic band
set band_centre [expr {($core_y0 + $core_y1) / 2.0}]
set lanes [expr {[llength [bus_bits s_axis_tdata]] / 40}]
set west [lane_group s_axis_tdata [concat [bus_bits s_axis_tuser] s_axis_tvalid s_axis_tready] $lanes]
set east [lane_group {m_axis_tdata m_axis_tkeep} [concat [bus_bits m_axis_tuser] m_axis_tvalid m_axis_tready] $lanes]
foreach {edge ports} [list west $west east $east] {
    set start [expr {$band_centre - ([llength $ports] - 1) * $pin_spacing_west_east / 2.0}]
    place_pin_row $ports $edge $pin_layer_west_east $start $pin_spacing_west_east
}

# Put control pins in the macro-free east part
set east_part [expr {$rows_end + $macro_channel}]
set north [concat clk rst_n cr_valid [bus_bits cr_frame_phase] [bus_bits cr_doppler_phase] \
    apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr] [bus_bits apb_pwdata] \
    [bus_bits apb_prdata] apb_pready apb_pslverr]
set south [concat scan_en scan_mode [bus_bits scan_in] [bus_bits scan_out]]
place_pin_row $north north $pin_layer_north_south $east_part $pin_spacing_north_south
place_pin_row $south south $pin_layer_north_south $east_part $pin_spacing_north_south

# Check that every port has a pin
set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        flow_fail "port [$bterm getName] has no pin"
    }
    incr placed_pins
}
puts "pins: $placed_pins placed"

report_utilization floorplan
write_stage
