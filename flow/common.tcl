# Shared steps of the XPIC flow

set flow_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(FLOW_STAGE_DIR)
set sdc_file $::env(FLOW_SDC)
source $::env(FLOW_TECH)
file mkdir $stage_dir

# Stop the run with a clear message
proc flow_fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# Read the technology and the libraries
proc load_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# Read the constraints, failing on any name that matches nothing
proc read_constraints {} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query strict_$query
        proc $query {args} [format {
            set found [strict_%1$s {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                flow_fail "constraint: %1$s $args matches nothing"
            }
            return $found
        } $query]
    }

    # Leave the scan controls free, so that shift paths get hold repair
    set ::test_pins_free 1
    read_sdc $::sdc_file
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query ""
        rename strict_$query $query
    }

    source $::tech_dir/xpic_sg13g2_rc.tcl
    set_dont_use $::dont_use_cells
}

# Fail on endpoints that no constraint times
proc check_constraints {} {
    set report $::stage_dir/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {[regexp -line {^Warning: (.*)$} $text -> what]} {
        flow_fail "constraints: $what (see $report)"
    }
    puts "check_setup: clean"
}

# Count supply pins that are on no net
proc check_supply_pins {} {
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_pins
                if {$open_pins <= 10} {
                    puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open_pins} {
        flow_fail "$open_pins supply pins are on no net"
    }
    puts "supply pins: all connected"
}

# Report setup timing at the slow corner
proc report_timing {tag} {
    set report $::stage_dir/timing_$tag.rpt
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $report
    report_checks -path_delay max -format end -group_path_count 50 >> $report
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    puts [format "timing %s: WNS %.3f ns, TNS %.3f ns (%s)" $tag $wns $tns $report]
    with_output_to_variable groups {report_checks -path_delay max -format slack_only -digits 3}
    foreach line [split $groups "\n"] {
        if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)$} $line -> group slack]} {
            puts [format "timing %s: group %s worst slack %s ns" $tag $group $slack]
        }
    }
    return [list $wns $tns]
}

# Report the cell area over the core
proc report_utilization {tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![regexp {fill|decap|antenna} [$master getName]]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set line [format "utilization %s: %.1f%% (%d cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $tag [expr {100.0 * ($cells + $macros) / $core_area}] $count $cells $macros $core_area]
    puts $line
    set handle [open $::stage_dir/utilization.rpt w]
    puts $handle $line
    close $handle
}

# Write the stage's database and its DEF
proc write_stage {} {
    write_db $::stage_dir/xpic.odb
    write_def $::stage_dir/xpic.def
    puts "wrote $::stage_dir/xpic.odb and xpic.def"
}

# Read the previous stage
proc load_stage {} {
    load_libraries
    read_db $::env(FLOW_INPUT)
    uplevel #0 [list source $::flow_dir/settings.tcl]
    apply_routing_settings
    read_constraints
}

# Write each endpoint's worst setup slack at the slow corner
# Sessions that read only the slow libraries have the one default corner.
proc write_endpoint_slack {file} {
    set scenes {}
    if {[sta::find_scene slow] ne "NULL"} {
        set scenes {-scenes slow}
    }
    with_output_to_variable text {
        report_checks -path_delay max {*}$scenes -format end -unique_paths_to_endpoint \
            -endpoint_path_count 1 -group_path_count 1000000 -digits 4
    }
    set worst [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {\((MET|VIOLATED)\)\s*$} $line]} {
            continue
        }
        if {![regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) } $line -> pin slack]} {
            flow_fail "endpoint slack: cannot read the line '$line'"
        }
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
            dict set worst $pin $slack
        }
    }
    if {[dict size $worst] == 0} {
        flow_fail "no setup endpoints to write"
    }
    set handle [open $file w]
    puts $handle "endpoint,slack_ns"
    dict for {pin slack} $worst {
        puts $handle "$pin,$slack"
    }
    close $handle
    puts "endpoint slack: [dict size $worst] endpoints in $file"
}
