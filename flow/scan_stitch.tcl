# XPIC scan chain stitching

source [file join [file dirname [info script]] common.tcl]
load_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a flop, through buffers and clock gates
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Sort the scan flops by clock
set domains [dict create clk {} apb_pclk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port $inst]
    if {![dict exists $domains $port]} {
        flow_fail "scan flop [$inst getName] is clocked by '$port'"
    }
    dict lappend domains $port $inst
    dict set domain_of $inst $port
}

# Tell which flops may not end a chain
# A synchronizer's first stage, or any flop whose D comes straight from an
# input port or a flop of the other clock, would end a chain on an
# asynchronous capture.
proc may_end_chain {inst} {
    if {[regexp {(^|/)stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach other [$net getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && [dict exists $::domain_of $driver] \
                && [dict get $::domain_of $driver] ne [dict get $::domain_of $inst]} {
            return 0
        }
    }
    return 1
}

# Order flops along a serpentine through bands of ten rows
proc serpentine {flops} {
    set band [expr {round(10 * $::row_height * $::dbu)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cut an ordered list into balanced chains
proc split_chains {flops count} {
    set chains {}
    set total [llength $flops]
    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set end [expr {($i + 1) * $total / $count}]
        lappend chains [lrange $flops $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

# Move a flop that may end the chain to its end
proc fix_chain_end {chain} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {[may_end_chain [lindex $chain $i]]} {
            set last [lindex $chain $i]
            return [concat [lreplace $chain $i $i] [list $last]]
        }
    }
    flow_fail "no flop in a chain may end it"
}

set chains [split_chains [serpentine [dict get $domains clk]] $scan_core_chains]
lappend chains [serpentine [dict get $domains apb_pclk]]
set chains [lmap chain $chains {fix_chain_end $chain}]

# Find or make the net of a port
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Find or make the net on a flop's Q
proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Free the tie net for stitching
[$block findNet scan_tie_low] setDoNotTouch 0

# Stitch each chain from scan_in to scan_out
set report [open $stage_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [q_net $inst]
    }

    # Drive scan_out from the chain's last flop through a gate opened by scan_mode
    # The last flop may have no reset, and the port must read 0 in functional use.
    set out [$block findBTerm "scan_out\[$index\]"]
    $out disconnect
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net scan_mode]
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    [$gate findITerm X] connect $out_net
    $out connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set first [lindex $chain 0]
    set last [lindex $chain end]
    puts $report [format "chain %d: %s, %d flops, from %s to %s" $index [dict get $domain_of $first] \
        [llength $chain] [$first getName] [$last getName]]
    foreach inst $chain {
        lassign [$inst getLocation] x y
        puts $report [format "  %-60s %9.2f %9.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    puts [format "scan chain %d: %s, %d flops" $index [dict get $domain_of $first] [llength $chain]]
    incr index
}
close $report

# Remove the ties and buffers that drive nothing now, spares aside
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(tielo|tiehi|buf_[0-9]+)$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
}
puts "scan_stitch: $removed unused ties and buffers removed"

# Check that every scan flop is on one chain
set stitched [llength [concat {*}$chains]]
set flops [expr {[llength [dict get $domains clk]] + [llength [dict get $domains apb_pclk]]}]
if {$stitched != $flops} {
    flow_fail "$stitched of $flops scan flops stitched"
}
puts "scan_stitch: $flops flops on [llength $chains] chains"

# Buffer every port, now that the scan ports have their final loads and drivers
# Each port then meets one buffer, and the placer's legalization puts the new
# buffers by their pins.
set before [llength [$block getInsts]]
buffer_ports -inputs -outputs
puts "scan_stitch: [expr {[llength [$block getInsts]] - $before}] port buffers added"

# Place each port buffer in the core row beside its pin
# Legalization alone left them a median 83 um inside the core, because the
# interpolator's capture flops fill the west edge, and the long, lone wire from
# pin to buffer was both slow and far from the wire model. The buffers are
# packed along the edge in pin order and held FIRM, so that legalization moves
# the other cells instead.
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        continue
    }
    set pin [$bterm getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    if {$x <= [$core xMin]} {
        set edge west
    } elseif {$x >= [$core xMax]} {
        set edge east
    } elseif {$y >= [$core yMax]} {
        set edge north
    } else {
        set edge south
    }
    lappend port_buffers [list $edge [expr {$edge in {west east} ? $y : $x}] $buffer]
}

# Pack west and east buffers row by row, north and south ones site by site
array set next_free {}
set pinned 0
foreach entry [lsort -real -index 1 $port_buffers] {
    lassign $entry edge along buffer
    set width [[$buffer getMaster] getWidth]
    if {$edge in {west east}} {
        set row_index [expr {round(($along - [$core yMin] - $row / 2.0) / $row)}]
        set row_index [expr {min(max($row_index, 0), $core_rows - 1)}]
        set key $edge,$row_index
        set used [expr {[info exists next_free($key)] ? $next_free($key) : 0}]
        set next_free($key) [expr {$used + $width}]
        set y [expr {[$core yMin] + $row_index * $row}]
        set x [expr {$edge eq "west" ? [$core xMin] + $used : [$core xMax] - $used - $width}]
    } else {
        set x [expr {[$core xMin] + round(($along - $width / 2.0 - [$core xMin]) / double($site)) * $site}]
        if {[info exists next_free($edge)]} {
            set x [expr {max($x, $next_free($edge))}]
        }
        set next_free($edge) [expr {$x + $width}]
        set y [expr {$edge eq "north" ? [$core yMax] - $row : [$core yMin]}]
    }
    set orient ""
    foreach row_object [$block getRows] {
        if {[lindex [$row_object getOrigin] 1] == $y} {
            set orient [$row_object getOrient]
        }
    }
    if {$orient eq ""} {
        flow_fail "no row at y = [expr {$y / double($dbu)}] um for port buffer [$buffer getName]"
    }
    foreach macro [$block getInsts] {
        set box [$macro getBBox]
        if {[[$macro getMaster] isBlock] && $x < [$box xMax] && $x + $width > [$box xMin] \
                && $y < [$box yMax] && $y + $row > [$box yMin]} {
            flow_fail "port buffer [$buffer getName] would overlap [$macro getName]"
        }
    }
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    incr pinned
}
puts "scan_stitch: $pinned port buffers placed beside their pins"

check_constraints
write_stage
