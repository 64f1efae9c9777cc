# Expected clock latency before the tree, release 3.1

# Rule
# Before the tree every clock is ideal, so each clock pin is given the
# latency that it is expected to have against the mean arrival at the
# flip-flops of its clock, which is where the port budgets count from once the
# tree is built. Flip-flops get none. A clock gate's clock pin leads its
# sinks by one tree level for the gate and one for each factor of eight in
# its sink count, and an SRAM's clock pin leads by the tree stage's
# fast-corner aim scaled to the slow corner. The constants are derived in the
# calibration tables (Clock latency before the tree) from release 3.0's
# routed tree at the slow corner: 8 buffer levels from the clock port to a
# mean flip-flop arrival of 1.604 ns, and a mean flip-flop arrival of 1.556
# against 0.707 ns at the fast corner.
set latency_level_delay 0.20
set latency_tree_fanout 8
set latency_corner_ratio 2.2

# Count the register clock pins that a clock gate drives through the tree
proc clock_gate_sinks {inst} {
    set sinks 0
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
    }
    return $sinks
}

# Set the expected latency on every clock gate and SRAM clock pin
proc set_expected_clock_latency {} {
    set block [ord::get_db_block]
    set gates 0
    set report [open $::stage_dir/clock_latency.rpt w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [string map {\\ ""} [$inst getName]]
        if {[$master isBlock]} {
            set lead [expr {$::sram_clock_lead * $::latency_corner_ratio}]
            set_clock_latency [expr {-$lead}] [get_pins $name/A_CLK]
            puts $report [format "%-48s SRAM            %.3f ns" $name/A_CLK [expr {-$lead}]]
        } elseif {[get_property [get_lib_cells */[$master getName]] is_clock_gate]} {
            set sinks [clock_gate_sinks $inst]
            set levels [expr {1 + log(max($sinks, 1)) / log($::latency_tree_fanout)}]
            set lead [expr {$::latency_level_delay * $levels}]
            set_clock_latency [expr {-$lead}] [get_pins $name/CLK]
            puts $report [format "%-48s %4d sinks       %.3f ns" $name/CLK $sinks [expr {-$lead}]]
            incr gates
        }
    }
    close $report
    if {$gates == 0} {
        flow_fail "no clock gate found for the expected clock latency"
    }
    puts "clock latency: expected latency on $gates clock gates and the SRAM clock pins ($::stage_dir/clock_latency.rpt)"
}
