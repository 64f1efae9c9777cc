# XPIC spare cells

source [file join [file dirname [info script]] common.tcl]
load_stage
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Remove the lane stripes
# They guided global placement only. Legalization, the clock tree and repair
# may then use every row.
set stripes 0
foreach region [$block getRegions] {
    if {[string match lane_* [$region getName]]} {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        incr stripes
    }
}
puts "spares: $stripes lane stripes removed"

# Choose the gates that the netlist uses most, one of each kind
set kinds {
    nand {^sg13g2_nand2_[0-9]+$}
    nor {^sg13g2_nor2_[0-9]+$}
    inverter {^sg13g2_inv_[0-9]+$}
    aoi {^sg13g2_a21oi_[0-9]+$}
    xor {^sg13g2_xor2_[0-9]+$}
    mux {^sg13g2_mux2_[0-9]+$}
}
set usage [dict create]
foreach inst [$block getInsts] {
    dict incr usage [[$inst getMaster] getName]
}
set group_masters {}
foreach {kind pattern} $kinds {
    set best ""
    set most 0
    dict for {master count} $usage {
        if {[regexp $pattern $master] && $count > $most} {
            set best $master
            set most $count
        }
    }
    if {$best eq ""} {
        flow_fail "the netlist has no $kind gate"
    }
    lappend group_masters $kind $best
    puts "spares: $kind is $best, used $most times"
}
lappend group_masters buffer $spare_buffer flop0 $spare_flop flop1 $spare_flop
foreach {kind master} $group_masters {
    if {[$db findMaster $master] eq "NULL"} {
        flow_fail "spare cell $master is not in the libraries"
    }
}

# List the free places: rows outside the pin-edge strips
# Rows under the macros are already cut. The strips are left to the read
# flops and hold buffers.
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set strip [expr {round($pin_edge_strip * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        lappend strips [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]]
    } else {
        lappend strips [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]]
    }
}
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set inside_strip 0
    foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] < $x1 && [$box xMax] > $x0} {
            set inside_strip 1
        }
    }
    if {!$inside_strip} {
        lappend row_segments [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
    }
}

# Cut the core into tiles of at most the spare pitch
set core [$block getCoreArea]
set columns [expr {int(ceil(([$core dx] / double($dbu)) / $spare_tile))}]
set tile_rows [expr {int(ceil(([$core dy] / double($dbu)) / $spare_tile))}]
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($tile_rows)}]
puts [format "spares: %d x %d tiles of %.1f x %.1f um" $columns $tile_rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}]]

# Find each tile's group place: the free row point nearest its middle
set places {}
for {set row_index 0} {$row_index < $tile_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $tile_width}]
        set y0 [expr {[$core yMin] + $row_index * $tile_height}]
        set x1 [expr {$x0 + $tile_width}]
        set y1 [expr {$y0 + $tile_height}]
        set middle_x [expr {($x0 + $x1) / 2.0}]
        set middle_y [expr {($y0 + $y1) / 2.0}]
        set best ""
        set nearest 1e18
        foreach segment $row_segments {
            lassign $segment sx0 sy sx1 orient
            if {$sy < $y0 || $sy >= $y1 || $sx1 <= $x0 || $sx0 >= $x1} {
                continue
            }
            set x [expr {min(max($middle_x, max($sx0, $x0)), min($sx1, $x1))}]
            set distance [expr {abs($x - $middle_x) + abs($sy - $middle_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best [list $x $sy $orient $x0 $y0 $x1 $y1]
            }
        }
        if {$best ne ""} {
            lappend places $best
        }
    }
}

# Count the APB flip-flops in each tile
# Groups in the tiles that hold the most APB flops, and in every tile where
# they outnumber the core's, take apb_pclk flops.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        flow_fail "port $name has no net"
    }
    return [$bterm getNet]
}
set apb_net [port_net apb_pclk]
set clk_net [port_net clk]
set ranked {}
set index 0
foreach place $places {
    lassign $place x y orient x0 y0 x1 y1
    set apb 0
    set core_flops 0
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] ix iy
        if {$ix < $x0 || $ix >= $x1 || $iy < $y0 || $iy >= $y1} {
            continue
        }
        if {[$clock_pin getNet] eq $apb_net} {
            incr apb
        } else {
            incr core_flops
        }
    }
    lappend ranked [list $index $apb $core_flops]
    incr index
}
set apb_groups [dict create]
set count 0
foreach entry [lsort -integer -decreasing -index 1 $ranked] {
    lassign $entry index apb core_flops
    if {$apb > 0 && ($count < $spare_apb_groups || $apb > $core_flops)} {
        dict set apb_groups $index 1
        incr count
    }
}
if {$count < $spare_apb_groups} {
    flow_fail "only $count tiles hold APB flops, for $spare_apb_groups groups"
}

# Make the groups
# Gate inputs and flop data are tied low and the flops' resets high, by tie
# cells of at most eight loads each. A tie's net never takes the tie's own
# name, which netlist readers refuse. The gates and ties are kept from repair;
# the flops are left free for the tree builder, which refuses fixed sinks.
# Find the scan enable net at the nearest functional flop
# Global placement has already buffered scan_en, so a spare flop takes the
# leaf net of its neighbour and the port keeps its one load.
set enable_pins {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend enable_pins [concat [$inst getLocation] [list [$pin getNet]]]
    }
}
proc nearest_enable {x y} {
    set nearest 1e18
    foreach entry $::enable_pins {
        lassign $entry px py net
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set found $net
        }
    }
    return $found
}

set scan_tie [$block findNet scan_tie_low]
$scan_tie setDoNotTouch 0
set report [open $stage_dir/spares.rpt w]
set total_cells 0
set total_area 0.0
set index 0
foreach place $places {
    lassign $place x y orient
    set clock_net [expr {[dict exists $apb_groups $index] ? $apb_net : $clk_net}]
    set low_pins {}
    set high_pins {}
    set cells {}
    foreach {kind master} $group_masters {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$kind]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch [$mterm getName] {
                CLK { $iterm connect $clock_net }
                SCE { $iterm connect [nearest_enable $x $y] }
                SCD { $iterm connect $scan_tie }
                RESET_B { lappend high_pins $iterm }
                default { lappend low_pins $iterm }
            }
        }
    }
    foreach {value pins} [list low $low_pins high $high_pins] {
        set tie_master [expr {$value eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        set tie_pin [expr {$value eq "low" ? "L_LO" : "L_HI"}]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set number [expr {$first / 8}]
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${index}_tie_${value}_$number]
            set net [odb::dbNet_create $block spare_${index}_${value}_$number]
            [$tie findITerm $tie_pin] connect $net
            foreach iterm [lrange $pins $first [expr {$first + 7}]] {
                $iterm connect $net
            }
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            lappend cells $tie
        }
    }
    foreach inst $cells {
        if {![string match *_flop* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }

    # Set the group in a line along its row, centred on its place
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set cursor [expr {round($x - $width / 2.0)}]
    set cursor [expr {max($cursor, [$core xMin])}]
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
    }

    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    puts $report [format "group %3d %-8s at (%8.2f, %8.2f): %d cells, %.1f um2" $index [$clock_net getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $cells] $area]
    incr total_cells [llength $cells]
    set total_area [expr {$total_area + $area}]
    incr index
}
close $report
$scan_tie setDoNotTouch 1
puts [format "spares: %d groups, %d of them on apb_pclk, %d cells, %.0f um2 (%s)" $index [dict size $apb_groups] \
    $total_cells $total_area $stage_dir/spares.rpt]

report_utilization spares
write_stage
