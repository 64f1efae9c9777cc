# XPIC routed ECO

source [file join [file dirname [info script]] common.tcl]

# Read the slow and fast corners
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach slow $slow_libs fast $fast_libs {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}
read_db $env(FLOW_INPUT)
source $flow_dir/settings.tcl
apply_routing_settings
read_constraints
check_constraints

# Read the constraints again with the tree's arrivals
# Ports that load nothing count as unconstrained endpoints once the budgets
# refer to a register's clock pin, so the check runs on the first reading.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_max_fanout 8 [current_design]

# Count the design-rule markers of the routed layout
proc drc_markers {file} {
    drt::check_drc -output_file $file
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}
set drc_before [drc_markers $stage_dir/drc_before.rpt]
puts "eco: $drc_before DRC markers before"

# Read the parasitics at both corners
# Sign-off's SPEF files are used where given, else the router's own
# extraction with the kit's rules, whose capacitance is spread by 12% to the
# slow and fast corners.
set spef_dir [expr {[info exists env(FLOW_SPEF_DIR)] ? $env(FLOW_SPEF_DIR) : ""}]
proc read_parasitics {} {
    if {$::spef_dir ne ""} {
        foreach corner {slow fast} {
            set files [glob -nocomplain $::spef_dir/*${corner}*.spef]
            if {[llength $files] != 1} {
                flow_fail "expected one $corner SPEF in $::spef_dir, found [llength $files]"
            }
            read_spef -corner $corner [lindex $files 0]
            puts "eco: $corner parasitics from [lindex $files 0]"
        }
        return
    }
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    if {$::drc_before > 0} {
        extract_parasitics -ext_model_file $rules -allow_connection_faults
    } else {
        extract_parasitics -ext_model_file $rules
    }
    write_spef $::stage_dir/xpic_nominal.spef
    set handle [open $::stage_dir/xpic_nominal.spef]
    set spef [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set handle [open $::stage_dir/xpic_$corner.spef w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
        close $handle
        read_spef -corner $corner $::stage_dir/xpic_$corner.spef
    }
    file delete $::stage_dir/xpic_nominal.spef
}
read_parasitics

# List what is left to repair
proc violations {} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > /dev/null
    return [dict create \
        setup [worst_slack -max -corner slow] \
        hold [worst_slack -min -corner fast] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
}
set before [violations]
puts [format "eco: before, setup slow WNS %.3f ns, hold fast WNS %.3f ns, slew %d, capacitance %d, fanout %d" \
    {*}[dict values $before]]

# Describe each routed net by its pins and their cells' places
proc routed_nets {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL" || [$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Repair on the routed database
# The hold margin is small here, since the parasitics are extracted.
# Unchanged cells are locked during legalization, so that only new and
# resized cells move and few wires are lost.
set hold_margin 0.02
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set changed_nets 0
set hold_buffers 0
set added_cells 0
if {[dict get $before setup] < 0 || [dict get $before hold] < 0 || [dict get $before slew] > 0 \
        || [dict get $before capacitance] > 0 || [dict get $before fanout] > 0 || $drc_before > 0} {
    remove_fillers
    set routed [routed_nets]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup
    set cells_before [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin
    set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set added_cells [expr {[llength [$block getInsts]] - [dict size $masters]}]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Drop the wires of every net whose pins changed or moved
    # Nets that the repair split or removed have lost their wires already and
    # are counted with the rest.
    set now [routed_nets]
    dict for {name pins} $routed {
        if {[dict exists $now $name] && [dict get $now $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed_nets
    }
    global_route -end_incremental

    # Route the repaired nets with Metal1 open
    # With signal wires kept above Metal1, the incremental route of run
    # wide2-66af105 could not settle 13 shorts at the south segment store's pin
    # edge, where the ECO's hold buffers stand. The nets routed here are
    # checked for loops below.
    detailed_route -output_drc $stage_dir/route_drc.rpt -or_seed 1 -verbose 1
    filler_placement $fill_cells
    global_connect
    puts "eco: $added_cells cells added ($hold_buffers for hold), $changed_nets nets routed again"
} else {
    puts "eco: nothing to repair"
}
check_supply_pins

# List the nets whose wire closes a loop
proc looped_nets {file} {
    tee -file $file {check_wiring -verbose}
    set handle [open $file]
    set found [regexp -all -inline -line {^Loop (\S+) } [read $handle]]
    close $handle
    return [lsort -unique [lmap {line net} $found {set net}]]
}

# Route the looped nets again, where the settings ask for it
# The detailed router can reach a driver's output pin at two points, so the
# pin's own metal closes a ring of redundant wire. The first pass keeps the
# vias inside the Metal1 pins, which avoids the ring; a net that still loops
# loses its double spacing and is routed the usual way. Release 1.0's layout
# keeps its loops, so that it stays as released.
if {[info exists reroute_loops] && $reroute_loops} {
    set loops [looped_nets $stage_dir/wiring_before.rpt]
    puts "eco: [llength $loops] looped nets: [join $loops {, }]"
    set loops_rerouted 0
    for {set pass 1} {$pass <= 3 && [llength $loops]} {incr pass} {
        global_route -start_incremental
        foreach name $loops {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                flow_fail "looped net $name has no wire to route again"
            }
            if {$pass > 1 && [$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
                puts "eco: $name routed without its double spacing"
            }
            odb::dbWire_destroy [$net getWire]
            incr loops_rerouted
        }
        global_route -end_incremental
        if {$pass == 1} {
            detailed_route -output_drc $stage_dir/loop_route_drc.rpt -or_seed 1 -verbose 1 \
                -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1
        } else {
            detailed_route -output_drc $stage_dir/loop_route_drc.rpt -or_seed 1 -verbose 1
        }
        puts "eco: pass $pass, [llength $loops] looped nets routed again"
        set loops [looped_nets $stage_dir/wiring_pass$pass.rpt]
    }
    incr changed_nets $loops_rerouted
}

# Check the layout
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} message]} {
    flow_fail "placement is not legal: $message"
}
puts "check_placement: clean"
if {![design_is_routed -verbose]} {
    flow_fail "nets are left unrouted"
}
set wiring_faults [check_wiring -verbose]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set drc_markers [drc_markers $stage_dir/drc.rpt]
puts "eco: $drc_markers DRC markers, $wiring_faults wiring faults, $antennas antenna nets"
if {$drc_markers > 0} {
    flow_fail "$drc_markers DRC markers are left in the final layout (see $stage_dir/drc.rpt)"
}

# Write the database before extraction, which drops the router's patches
report_utilization eco
write_stage

# Report the extracted timing
if {$changed_nets > 0 || $added_cells > 0 || $spef_dir ne ""} {
    set spef_dir ""
    set drc_before 0
    read_parasitics
}
set after [violations]
lassign [report_timing eco] wns tns
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $stage_dir/hold_eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
set summary [open $stage_dir/summary.rpt w]
foreach {when found} [list before $before after $after] {
    puts $summary [format "%s: setup slow WNS %.3f ns, hold fast WNS %.3f ns, slew %d, capacitance %d, fanout %d" \
        $when {*}[dict values $found]]
}
puts $summary [format "setup slow (extracted): WNS %.3f ns, TNS %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $summary [format "hold fast (extracted): WNS %.3f ns, TNS %.3f ns" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $summary "cells added: $added_cells ($hold_buffers hold buffers), nets routed again: $changed_nets"
puts $summary "DRC markers: $drc_before before, $drc_markers after"
puts $summary "wiring faults: $wiring_faults"
puts $summary "antenna nets: $antennas"
puts $summary [string trim [read [open $stage_dir/utilization.rpt]]]
close $summary
