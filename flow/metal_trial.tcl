# XPIC metal-only trial

source [file join [file dirname [info script]] common.tcl]

# Read the routed layout from its DEF
# The session starts from the DEF, because the router crashes on held wires
# in a session read from the database.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $env(FLOW_INPUT)
source $flow_dir/settings.tcl
apply_routing_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# Choose the net and the load that moves
# The net pa_wdata[15] runs from flop to flop (into pilot0_din[15]) with 7.7 ns
# of setup slack at the slow corner, and that D load sits beside a spare
# group. A buffer in front of the load keeps the function and costs no timing
# that matters, so it serves as the trial's change.
set net_name {u_apb_regs\/pa_wdata\[15\]}
set load_name {u_correlator\/pilot0_din\[15\]$_DFF_P_}
set load_pin_name D
set net [$block findNet $net_name]
set load_inst [$block findInst $load_name]
if {$net eq "NULL" || $load_inst eq "NULL"} {
    flow_fail "net $net_name or cell $load_name is not in the layout"
}
set load_pin [$load_inst findITerm $load_pin_name]
if {[$load_pin getNet] ne $net} {
    flow_fail "$load_name/$load_pin_name is not on $net_name"
}

# Find the nearest spare buffer that is still tied
# A buffer counts as tied when its own group's low tie cell drives its input
# and its output is open.
proc tied_low {inst group} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [[$inst findITerm X] getNet] ne "NULL"} {
        return 0
    }
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match spare_${group}_tie_low_* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}
lassign [$load_inst getLocation] load_x load_y
set buffer NULL
set nearest 1e18
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_buffer$} [$inst getName] -> group] || ![tied_low $inst $group]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set buffer $inst
        set buffer_group $group
    }
}
if {$buffer eq "NULL"} {
    flow_fail "no spare buffer is free"
}
set tie_net [[$buffer findITerm A] getNet]
puts [format "metal_trial: %s, %.1f um from %s/%s" [$buffer getName] [expr {$nearest / double($dbu)}] \
    $load_name $load_pin_name]

# Note the old wire length
proc wire_length {nets} {
    set length 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            incr length [[$net getWire] getLength]
        }
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set length_before [wire_length [list $net $tie_net]]

# Move the buffer's input from its tie to the net, and the load to its output
set buffer_net [odb::dbNet_create $block spare_${buffer_group}_buffer_out]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $net
$load_pin disconnect
$load_pin connect $buffer_net
[$buffer findITerm X] connect $buffer_net
set changed [list $net $tie_net $buffer_net]
foreach changed_net $changed {
    puts "metal_trial: changed net [$changed_net getName]"
}

# Hold every other net as special wiring
# The router moves the wires of regular nets to make way, even when they are
# FIXED or dont_touch. Each held net gets its wires and vias as special boxes
# and loses its own wire, so that the router takes it as a fixed obstacle and
# routes only the changed nets.
set wire_shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets {}
set held_boxes 0
foreach other [$block getNets] {
    if {[$other isSpecial] || $other in $changed} {
        continue
    }
    set wire [$other getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $other ROUTED]
        $shapes begin $wire
        while {[$shapes next $wire_shape]} {
            if {[$wire_shape isVia]} {
                set via [$wire_shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire_shape getVia]
                }
                lassign [$wire_shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$wire_shape getTechLayer] \
                    [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax] NONE
            }
            incr held_boxes
        }
        odb::dbWire_destroy $wire
    }
    $other setSpecial
    lappend held_nets $other
}
puts "metal_trial: [llength $held_nets] nets held as special wiring, $held_boxes boxes"

# Drop the changed nets' old wires
foreach changed_net $changed {
    if {[$changed_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed_net getWire]
    }
}

# Route the changed nets
tee -file $stage_dir/global_route.log [list global_route -critical_nets_percentage 0 -verbose]
detailed_route -output_drc $stage_dir/route_drc.rpt -or_seed 1 -verbose 1

# Report what the router did
set handle [open $stage_dir/global_route.log]
if {![regexp {Routed nets: ([0-9]+)} [read $handle] -> global_nets]} {
    flow_fail "no count of routed nets in $stage_dir/global_route.log"
}
close $handle
set markers [detailed_route_num_drvs]
set routed {}
foreach candidate [$block getNets] {
    if {![$candidate isSpecial] && [$candidate getWire] ne "NULL"} {
        lappend routed [$candidate getName]
    }
}
set length_after [wire_length $changed]
report_wire_length -net [lmap changed_net $changed {$changed_net getName}] -detailed_route -verbose
puts "metal_trial: $global_nets nets routed globally"
puts [format "metal_trial: %d nets routed in detail (%s)" [llength $routed] [join $routed ", "]]
puts [format "metal_trial: %.2f um of wire on the changed nets, %.2f um before, %.2f um added" \
    $length_after $length_before [expr {$length_after - $length_before}]]
puts "metal_trial: $markers DRC markers from the router ($stage_dir/route_drc.rpt)"
if {$global_nets != [llength $changed] || [lsort $routed] ne [lsort [lmap changed_net $changed {$changed_net getName}]]} {
    flow_fail "the router took other nets than the changed ones"
}
if {![design_is_routed -verbose]} {
    flow_fail "the changed nets are left unrouted"
}
if {[llength [$block getInsts]] != $cells_before} {
    flow_fail "the router added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}
if {$markers > 0} {
    flow_fail "the router left $markers DRC markers (see $stage_dir/route_drc.rpt)"
}

# Release the held nets
# Only the changed nets' wiring is taken from this session. The held boxes are
# dropped rather than written, because DEF cannot hold the router's small
# patches as special paths.
foreach other $held_nets {
    foreach special [$other getSWires] {
        odb::dbSWire_destroy $special
    }
    $other clearSpecial
}

# Write the routed nets for the splice
set handle [open $stage_dir/changed_nets.txt w]
foreach changed_net $changed {
    puts $handle [$changed_net getName]
}
close $handle
write_def $stage_dir/routed.def
puts "metal_trial: wrote $stage_dir/routed.def and changed_nets.txt"
