# XPIC clock tree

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set_max_fanout $max_fanout [current_design]

# Buffer high-fanout nets before the tree
# The scan enable reaches every flip-flop, so it gets its tree here.
estimate_parasitics -placement
repair_design
detailed_placement

# Find the largest fanout in a net's buffer tree
proc tree_fanout {name} {
    set widest 0
    set nets [list [[ord::get_db_block] findNet $name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    return $widest
}

# Check the scan enable's tree
set scan_en_fanout [tree_fanout scan_en]
puts "scan_en: largest fanout in its tree $scan_en_fanout"
if {$scan_en_fanout > $max_fanout} {
    flow_fail "the scan_en tree has a net of $scan_en_fanout loads"
}

# Take the SRAM clock pins off the tree
# The SRAMs are hung from an earlier point of the register tree once it is
# built, so they are clocked ahead of the flip-flops that feed them.
set sram_clock_pin A_CLK
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $sram_clock_pin]
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
            flow_fail "[$inst getName]/$sram_clock_pin is not on clk"
        }
        lappend srams $inst
        $pin disconnect
    }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# Build the trees
# The skew limit keeps the builder from spending skew on timing.
set cts_max_skew 0.15
set tree_buffers [lsearch -all -inline -regexp $clock_cells {^sg13g2_buf_}]
clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $max_fanout -max_skew $cts_max_skew
report_cts -out_file $stage_dir/cts.rpt

# Give a tree to every clock port that drives registers directly
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
}
set clock_root_buffer sg13g2_buf_8
foreach clock [all_clocks] {
    set net [get_nets -of_objects [get_property $clock sources]]
    set sinks 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        incr sinks [dict exists $register_clocks [get_full_name $pin]]
    }
    if {$sinks > 1} {
        set name [get_name $clock]_root
        insert_buffer -net $net -buffer_cell $clock_root_buffer -buffer_name $name -net_name $name
        puts "cts: [get_full_name $net] drove $sinks register clock pins, buffered"
    }
}

# Time the tree at both corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the arrival of a clock at a pin
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        flow_fail "no clk arrival at [get_full_name $pin] ($corner)"
    }
    return [expr {($early + $late) / 2.0}]
}

# List the clk arrivals at the flip-flops, SRAMs left out
proc flop_arrivals {corner} {
    set arrivals {}
    dict for {pin at} [dict get [::clock_arrival::sinks clk] $corner] {
        if {![string match */u_macro/* [get_full_name $pin]]} {
            lappend arrivals $at
        }
    }
    return $arrivals
}

# Find the mean of a list
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# List the tree buffers of clk from the port down
proc tree_buffers {} {
    set found {}
    set nets [list [[ord::get_db_block] findNet clk]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::tree_buffers} {
                lappend found $inst
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# Give each SRAM a clock buffer of its own
set sram_clock_buffer sg13g2_buf_4
set sram_buffers {}
foreach inst $srams {
    set name [string map {\\ "" / _ . _ [ _ ] _} [$inst getName]]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    [$inst findITerm $sram_clock_pin] connect $net
    dict set sram_buffers $inst $buffer
}

# Find the distance from a cell to an SRAM clock pin in microns
proc pin_distance {cell inst} {
    set box [$cell getBBox]
    set pin [[$inst findITerm $::sram_clock_pin] getBBox]
    return [expr {(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / double($::dbu)}]
}

# Feed each SRAM buffer from the tree so that the SRAM leads the flip-flops
# The buffer stands beside the tree driver that feeds it and drives the long
# wire to the SRAM, so the tree's own nets take no long branch, and no tree
# net is loaded past the fanout limit. The first
# pass guesses the delay from the driver to the SRAM pin, and later passes
# correct it by the arrival measured at the pin.
# A release may set its own lead and tolerance in its settings.
if {![info exists sram_clock_lead]} {
    set sram_clock_lead 0.3
    set sram_lead_tolerance 0.05
}
set guessed_delay 0.2
set wire_delay 0.0001
set drivers [tree_buffers]
set delays [dict create]
proc feed_srams {} {
    global sram_clock_lead sram_lead_tolerance sram_buffers sram_clock_pin drivers delays guessed_delay wire_delay max_fanout
    for {set pass 1} {$pass <= 4} {incr pass} {
        set aim [expr {[mean [flop_arrivals fast]] - $sram_clock_lead}]
        set arrivals [dict create]
        foreach driver $drivers {
            dict set arrivals $driver [clock_arrival [get_pins [$driver getName]/X] fast]
        }
        set settled 1
        dict for {inst buffer} $sram_buffers {
            set tap [[$buffer findITerm A] getNet]
            if {$tap ne "NULL"} {
                set source [[$tap getFirstOutput] getInst]
                set at [clock_arrival [get_pins [string map {\\ ""} [$inst getName]]/$sram_clock_pin] fast]
                if {abs($at - $aim) <= $sram_lead_tolerance} {
                    continue
                }
                dict set delays $inst [expr {$at - [dict get $arrivals $source] - [pin_distance $source $inst] * $wire_delay}]
                [$buffer findITerm A] disconnect
            }
            set settled 0
            set delay [expr {[dict exists $delays $inst] ? [dict get $delays $inst] : $guessed_delay}]
            set best ""
            set best_cost 1e9
            foreach driver $drivers {
                set loads [llength [lsearch -all -inline [lmap iterm [[[$driver findITerm X] getNet] getITerms] {$iterm isInputSignal}] 1]]
                if {$loads >= $max_fanout} {
                    continue
                }
                set distance [pin_distance $driver $inst]
                set cost [expr {abs([dict get $arrivals $driver] + $delay + $distance * $wire_delay - $aim) + $distance * $wire_delay / 5}]
                if {$cost < $best_cost} {
                    set best $driver
                    set best_cost $cost
                }
            }
            [$buffer findITerm A] connect [[$best findITerm X] getNet]
            $buffer setLocation {*}[$best getLocation]
            $buffer setPlacementStatus PLACED
            puts [format "cts: pass %d, %s fed from %s" $pass [$buffer getName] [$best getName]]
        }
        if {$settled} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
}
feed_srams

# Trim each SRAM's lead by the size of its buffer
# A weaker buffer drives the wire to the SRAM more slowly, which steps finer
# than the choice of tree driver.
set buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set pass 1} {$pass <= 3} {incr pass} {
    set aim [expr {[mean [flop_arrivals fast]] - $sram_clock_lead}]
    set trimmed 0
    dict for {inst buffer} $sram_buffers {
        set at [clock_arrival [get_pins [string map {\\ ""} [$inst getName]]/$sram_clock_pin] fast]
        set size [lsearch $buffer_sizes [[$buffer getMaster] getName]]
        if {$at < $aim - $sram_lead_tolerance && $size > 0} {
            incr size -1
        } elseif {$at > $aim + $sram_lead_tolerance && $size < [llength $buffer_sizes] - 1} {
            incr size
        } else {
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $size]]
        puts [format "cts: trim %d, %s now %s" $pass [$buffer getName] [lindex $buffer_sizes $size]]
        incr trimmed
    }
    if {!$trimmed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# Size up a trimmed buffer whose SRAM clock pin slews too slowly
# Trimming can leave a weak buffer on a long wire, and the SRAM allows
# 0.595 ns at its pins at the slow corner. Repair does not touch clock nets,
# so the pin is held to three quarters of the limit here, which covers the
# difference between the placement estimate and the sign-off extraction.
set sram_slew_limit 0.5952
if {![info exists sram_slew_share]} {
    set sram_slew_share 0.75
}
set sram_slew_target [expr {$sram_slew_share * $sram_slew_limit}]
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc fix_sram_slews {} {
    global sram_buffers sram_clock_pin sram_slew_target buffer_sizes
    dict for {inst buffer} $sram_buffers {
        set pin [get_pins [string map {\\ ""} [$inst getName]]/$sram_clock_pin]
        set size [lsearch $buffer_sizes [[$buffer getMaster] getName]]
        while {[pin_slew $pin] > $sram_slew_target && $size < [llength $buffer_sizes] - 1} {
            incr size
            $buffer swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $size]]
            estimate_parasitics -placement
            puts [format "cts: %s now %s for the slew at %s, %.3f ns" [$buffer getName] \
                [lindex $buffer_sizes $size] [get_full_name $pin] [pin_slew $pin]]
        }
        if {[pin_slew $pin] > $sram_slew_target} {
            flow_fail [format "slew %.3f ns at %s with the largest buffer" [pin_slew $pin] [get_full_name $pin]]
        }
    }
}
fix_sram_slews
detailed_placement
estimate_parasitics -placement

# Feed the SRAMs again where the slew moved their lead
# A buffer sized up for the slew drives its wire faster, which can take its
# SRAM's lead out of the tolerance. The feed points are then chosen again
# with the new sizes, and the slews checked again.
proc lead_settled {} {
    set aim [expr {[mean [flop_arrivals fast]] - $::sram_clock_lead}]
    dict for {inst buffer} $::sram_buffers {
        set at [clock_arrival [get_pins [string map {\\ ""} [$inst getName]]/$::sram_clock_pin] fast]
        if {abs($at - $aim) > 2 * $::sram_lead_tolerance} {
            return 0
        }
    }
    return 1
}
for {set round 1} {$round <= 3 && ![lead_settled]} {incr round} {
    puts "cts: round $round, SRAMs fed again after the slew check"
    feed_srams
    fix_sram_slews
    detailed_placement
    estimate_parasitics -placement
}

# Measure the SRAM lead over the flip-flops
proc report_sram_lead {file} {
    set handle [open $file w]
    set leads {}
    foreach corner {slow fast} {
        set arrivals [flop_arrivals $corner]
        set mean [mean $arrivals]
        puts $handle [format "%s: flip-flops at %.3f ns (mean), %.3f to %.3f ns" $corner $mean \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        foreach pin [get_pins -hierarchical */u_macro/$::sram_clock_pin] {
            set at [clock_arrival $pin $corner]
            puts $handle [format "%s: %-40s at %.3f ns, %.3f ns ahead" $corner [get_full_name $pin] $at [expr {$mean - $at}]]
            dict lappend leads $corner [expr {$mean - $at}]
        }
    }
    close $handle
    return $leads
}
set leads [report_sram_lead $stage_dir/sram_clock.rpt]
foreach corner {slow fast} {
    set values [dict get $leads $corner]
    puts [format "cts: SRAM clock lead at %s %.3f to %.3f ns" $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach lead [dict get $leads fast] {
    if {abs($lead - $sram_clock_lead) > 2 * $sram_lead_tolerance} {
        flow_fail "an SRAM clock leads by $lead ns at the fast corner (see $stage_dir/sram_clock.rpt)"
    }
}
foreach buffer [dict values $sram_buffers] {
    set_dont_touch [$buffer getName]
    set_dont_touch [[[$buffer findITerm X] getNet] getName]
}

# Time on global routes with the long nets spaced, where the release's
# settings ask for it
# The repair and the stage's timing then see the detours that the spacing
# causes, which placement estimates do not.
if {[info exists cts_route_estimate]} {
    source $flow_dir/long_nets.tcl
    proc trial_route {} {
        global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $::stage_dir/congestion.rpt
    }
    proc route_for_estimate {} {
        if {[info exists ::long_nets_spaced_before_route]} {
            route_with_spaced_long_nets trial_route
        } else {
            trial_route
        }
    }
    route_for_estimate
    estimate_parasitics -global_routing
    puts [format "cts: on global routes, %d nets spaced, setup slow WNS %.3f ns" [spaced_net_count] [worst_slack -max -corner slow]]
}

# Repair setup, then hold with a margin
# The hold margin covers the SRAM inputs, whose hold at the fast corner is
# large against the flip-flops' clock-to-output.
set setup_margin 0.0
set hold_margin 0.1
repair_design
if {![info exists cts_setup_repair_options]} {
    set cts_setup_repair_options {}
}
repair_timing -setup -setup_margin $setup_margin {*}$cts_setup_repair_options
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: $hold_buffers hold buffers"

# Legalize and check
detailed_placement
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} message]} {
    flow_fail "placement is not legal: $message"
}
puts "check_placement: clean"

# Report the stage, and keep its parasitics
# The estimate is written once for each corner, as xpic_slow.spef and
# xpic_fast.spef.
if {[info exists cts_route_estimate]} {
    route_for_estimate
    estimate_parasitics -global_routing -spef_file $stage_dir/xpic.spef
} else {
    estimate_parasitics -placement -spef_file $stage_dir/xpic.spef
}
lassign [report_timing cts] wns tns
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $stage_dir/hold_cts.rpt
report_clock_skew > $stage_dir/clock_skew.rpt
report_utilization cts
report_sram_lead $stage_dir/sram_clock.rpt
set summary [open $stage_dir/summary.rpt w]
puts $summary [format "setup slow: WNS %.3f ns, TNS %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $summary [format "hold fast: WNS %.3f ns, TNS %.3f ns" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $summary "hold buffers: $hold_buffers"
puts $summary "clock buffers: [llength [get_cells -quiet -hierarchical clkbuf*]]"
puts $summary [string trim [read [open $stage_dir/utilization.rpt]]]
puts $summary [string trim [read [open $stage_dir/sram_clock.rpt]]]
close $summary

write_stage
