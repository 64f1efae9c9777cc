# XPIC detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage
check_constraints

# Time clock gates and SRAMs at their expected clock latency, where the
# release's settings give a rule for it
if {[info exists ideal_clock_latency]} {
    source $ideal_clock_latency
    set_expected_clock_latency
}

# Fence the SRAM read flops into the pin-edge strips
# Global placement leaves each 20 um strip empty. The read flops that take
# A_DOUT are moved below their pins and held there by an exclusive region,
# which keeps every other cell out of the strip. The rest of the strip is left
# to the hold buffers of repair, which must join the region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($pin_edge_strip * $dbu)}]
set fenced 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set y0 [expr {[$box yMin] - $strip}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + $strip}]
    }
    set name [string map {\\ "" / _ . _ \[ _ \] _} [$macro getName]]
    set region [odb::dbRegion_create $block strip_$name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin_x [[$iterm getBBox] xCenter]
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets current]
            foreach other [$current getITerms] {
                set cell [$other getInst]
                set master [[$cell getMaster] getName]
                if {![$other isInputSignal] || [info exists fenced_cell($cell)]} {
                    continue
                }
                if {[regexp {^sg13g2_buf_} $master]} {
                    lappend nets [[$cell findITerm X] getNet]
                } elseif {![regexp {^sg13g2_sdfrbp} $master]} {
                    continue
                }
                $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] [expr {($y0 + $y1) / 2}]
                $region addInst $cell
                set fenced_cell($cell) 1
                incr fenced
            }
        }
    }
}
puts "read flops and their buffers: $fenced fenced at their SRAM pins"

# Legalize and check
detailed_placement
improve_placement -random_seed $place_seed
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} message]} {
    flow_fail "placement is not legal: $message"
}
puts "check_placement: clean"

# Count cells in the pin-edge strips that do not serve the macro
set intruders 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set y0 [expr {[$box yMin] - $strip}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + $strip}]
    }
    set served {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            foreach other [$net getITerms] {
                dict set served [$other getInst] 1
            }
        }
    }
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > $y0 && [$cell yMin] < $y1 \
                && ![dict exists $served $inst]} {
            incr intruders
        }
    }
}
puts "pin-edge strips: $intruders cells that do not serve their macro"

# Time the placement at the slow corner, and keep its parasitics
estimate_parasitics -placement -spef_file $stage_dir/xpic_slow.spef
lassign [report_timing detail] wns tns
report_utilization place_detail

write_stage
