# XPIC canceller lane stripes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set lanes [llength [get_ports s_axis_tdata*]]
set lanes [expr {$lanes / 40}]

# Find the logic cone that feeds a set of cells, back to flops, macros and ports
proc fanin_cone {cells} {
    set cone [dict create]
    set todo $cells
    while {[llength $todo]} {
        set todo [lassign $todo inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
                continue
            }
            foreach other [$net getITerms] {
                set driver [$other getInst]
                set master [$driver getMaster]
                if {![$other isOutputSignal] || [dict exists $cone $driver] || [$master isBlock] \
                        || [regexp {^sg13g2_(s?dfr|dll|dlh|slgcp|tie)} [$master getName]]} {
                    continue
                }
                dict set cone $driver 1
                lappend todo $driver
            }
        }
    }
    return [dict keys $cone]
}

# Guide each canceller lane into its stripe of the logic band
# A lane is its own registers and the logic that feeds only them. Lane 0's
# stripe lies along the south pin-edge strips and lane 1's along the north
# ones, from the despreader's east edge to the core's, each sized for the
# lane at the stripe density; the averager and the estimator keep the middle
# of the band. The stripes are fences for global placement alone, and the
# spare-cell stage removes them, so that legalization, the clock tree and
# repair may use every row.
if {$lanes > 1} {
    set band_y0 $core_y0
    set band_y1 $core_y1
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu) - $pin_edge_strip)}]
        } else {
            set band_y0 [expr {max($band_y0, [$box yMax] / double($dbu) + $pin_edge_strip)}]
        }
    }
    set lane_cells {}
    set owner [dict create]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set registers {}
        foreach inst [$block getInsts] {
            if {[string match "g_lane\\\[$lane\\\].u_lane/*" [string map {\\ ""} [$inst getName]]]} {
                lappend registers $inst
            }
        }
        if {[llength $registers] == 0} {
            flow_fail "no register of canceller lane $lane found"
        }
        foreach inst [concat $registers [fanin_cone $registers]] {
            dict lappend owner $inst $lane
        }
    }
    set stripe_x0 [expr {$core_x0 + ceil($lane_stripe_west / $site_width) * $site_width}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set members {}
        set area 0.0
        dict for {inst owners} $owner {
            if {$owners eq $lane} {
                lappend members $inst
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
            }
        }
        set rows [expr {int(ceil($area / $lane_stripe_density / ($core_x1 - $stripe_x0) / $row_height))}]
        set height [expr {$rows * $row_height}]
        set y0 [expr {$lane == 0 ? $band_y0 : $band_y1 - $height}]
        set region [odb::dbRegion_create $block lane_$lane]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($stripe_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($core_x1 * $dbu)}] [expr {round(($y0 + $height) * $dbu)}]
        set group [odb::dbGroup_create $region lane_$lane]
        foreach inst $members {
            $group addInst $inst
        }
        puts [format "lane stripe %d: %d cells, %.0f um2, x %.2f to %.2f um, y %.2f to %.2f um" $lane \
            [llength $members] $area $stripe_x0 $core_x1 $y0 [expr {$y0 + $height}]]
    }
}
