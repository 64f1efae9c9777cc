# XPIC functional ECO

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
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set_max_fanout $max_fanout [current_design]
# Name the ECO's cells and nets with its own prefix, so that a second ECO on
# a layout that an earlier one changed adds no name twice
set prefix eco_
if {[info exists env(FLOW_ECO_PREFIX)]} {
    set prefix $env(FLOW_ECO_PREFIX)
}

# Read the change list
# It names the new flops, the cells copied from the patched netlist with
# their connections, and the register pins that move to new logic.
source $env(FLOW_CHANGES)
puts "functional_eco: [llength $eco_flops] new flops, [llength $eco_cells] cells, [llength $eco_endpoints] endpoints in $env(FLOW_CHANGES)"

# Keep the start state for the report
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Describe each routed net by its pins and their cells' places
proc routed_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL" || [$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set routed_before [routed_pins]

# Tell whether a gate drives no load
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

# List the gates that drive no load before the change
set start_dead {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [drives_nothing $inst]} {
        lappend start_dead [$inst getName]
    }
}

# Measure what is to be done, on the router's extraction of the start layout
set rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
proc read_extraction {tag} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::stage_dir/xpic_nominal.spef
    set handle [open $::stage_dir/xpic_nominal.spef]
    set spef [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file $::stage_dir/xpic_$tag$corner.spef
        set handle [open $file w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
        close $handle
        read_spef -corner $corner $file
    }
    file delete $::stage_dir/xpic_nominal.spef
}
read_extraction start_
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
puts [format "functional_eco: start, setup slow WNS %.3f ns, hold fast WNS %.3f ns" $setup_before $hold_before]

# Count the design-rule markers of a routed layout
proc drc_markers {file} {
    drt::check_drc -output_file $file
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}
set drc_before [drc_markers $stage_dir/drc_before.rpt]
puts "functional_eco: $drc_before DRC markers before"

# List the nets whose wire closes a loop
source $env(FLOW_WIRING)
lassign [check_wires $stage_dir/wiring_before.rpt] faults_before loops_before
puts "functional_eco: [llength $loops_before] wire loops before: [join $loops_before {, }]"

# Free the rows, and let the global router follow the changes
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
global_route -start_incremental

# Make the new flops as scan flops, each with its output net
set new_cells {}
foreach entry $eco_flops {
    lassign $entry name master
    if {[$block findInst $name] ne "NULL"} {
        flow_fail "new flop $name is already in the layout"
    }
    set name [string map {/ \\/ [ \\[ ] \\]} $name]
    set flop [odb::dbInst_create $block [$db findMaster $master] $name]
    set q_name [regsub {\$.*$} $name ""]
    if {[$block findNet $q_name] ne "NULL"} {
        set q_name $prefix$q_name
    }
    [$flop findITerm Q] connect [odb::dbNet_create $block $q_name]
    lappend new_cells $flop
}

# Make the copied cells and their output nets
set new_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::new_nets $name]
}
foreach entry $eco_cells {
    lassign $entry name master pins
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$cell eq "NULL"} {
        flow_fail "cannot make $name ($master)"
    }
    lappend new_cells $cell
}

# Find the layout's net for a reference of the change list
# An input port is taken behind its port buffer, so that the port keeps one
# load. A constant gets a tie cell of its own beside its load.
set tie_count 0
proc layout_net {reference load} {
    lassign $reference kind name pin
    switch $kind {
        new {
            return [new_net $name]
        }
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                flow_fail "the layout has no net $name"
            }
            return $net
        }
        pin {
            set inst [$::block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                flow_fail "the layout has no pin $name/$pin"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                flow_fail "$name/$pin is on no net"
            }
            return $net
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm X] getNet]
                }
            }
            return $net
        }
        const {
            set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin_name [expr {$name ? "L_HI" : "L_LO"}]
            set tie_name "$::prefix[expr {$name ? {tie_high} : {tie_low}}]_$::tie_count"
            incr ::tie_count
            set tie [odb::dbInst_create $::block [$::db findMaster $master] $tie_name]
            set net [odb::dbNet_create $::block ${tie_name}_out]
            [$tie findITerm $pin_name] connect $net
            lappend ::new_cells $tie
            dict set ::tie_loads $tie $load
            return $net
        }
    }
    flow_fail "unknown reference $reference"
}

# Wire the copied cells
set tie_loads [dict create]
foreach entry $eco_cells {
    lassign $entry name master pins
    set cell [$block findInst $name]
    foreach {pin reference} $pins {
        [$cell findITerm $pin] connect [layout_net $reference $cell]
    }
}

# Move the changed pins to the new logic, and wire the new flops
# Clock pins of new flops wait for their places, which choose the tree leaf.
set clock_roots [dict create]
set moved_pins 0
foreach entry $eco_endpoints {
    lassign $entry name pin why reference
    if {$name eq "port"} {
        flow_fail "the change moves output port $pin, which the ECO does not do"
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow_fail "no pin $name/$pin"
    }
    if {$pin eq "CLK"} {
        dict set clock_roots $inst [layout_net $reference $inst]
        continue
    }
    set net [layout_net $reference $inst]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    incr moved_pins
}
puts "functional_eco: $moved_pins register pins moved to new logic"

# Remove the gates that drive nothing now, buffers and ties of the old logic
# included. Registers, SRAMs, the clock gates and the spare cells stay.
# Keep the gates that drove nothing before the change, where the release asks
# for an ECO that touches only the logic that it changes
set changed_only [expr {[info exists env(FLOW_ECO_CHANGED_ONLY)] && $env(FLOW_ECO_CHANGED_ONLY)}]
set dead_at_start {}
if {$changed_only} {
    foreach name $start_dead {
        dict set dead_at_start $name 1
    }
}
set swept {}
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dfb|dll|dlh|slgcp|antenna|fill|decap)} [$master getName]]} {
            continue
        }
        if {[string match spare_* [$inst getName]] || [dict exists $dead_at_start [$inst getName]]} {
            continue
        }
        if {![drives_nothing $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        odb::dbInst_destroy [$other getInst]
                    }
                }
                odb::dbNet_destroy $net
            }
        }
        lappend swept "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        set again 1
    }
}
set handle [open $stage_dir/swept_cells.rpt w]
puts $handle [join [lsort $swept] "\n"]
close $handle
puts "functional_eco: [llength $swept] gates swept (swept_cells.rpt)"

# Put each new cell at the middle of the cells it connects to
# Cells that touch only new cells follow their neighbours over a few rounds.
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::estimate $inst]} {
        return [dict get $::estimate $inst]
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        return ""
    }
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
proc neighbour_places {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                set place [pin_place $other]
                if {$place ne ""} {
                    lappend places $place
                }
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend places [list [$box xCenter] [$box yCenter]]
        }
    }
    return $places
}
set estimate [dict create]
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set places [neighbour_places $inst]
        if {[llength $places] == 0} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach place $places {
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
        }
        dict set estimate $inst [list [expr {round($x / [llength $places])}] [expr {round($y / [llength $places])}]]
    }
}
foreach inst $new_cells {
    if {![dict exists $estimate $inst]} {
        flow_fail "new cell [$inst getName] connects to no placed cell"
    }
}

# Give each tie cell its load's place
dict for {tie load} $tie_loads {
    dict set estimate $tie [dict get $estimate $load]
}

# List the nets of a buffer tree that carry its root's polarity
# Repair can carry a tree through pairs of inverters, whose middle nets are
# inverted and never taken.
proc tree_nets {root} {
    set found [list [list $root 0]]
    set index 0
    while {$index < [llength $found]} {
        lassign [lindex $found $index] net inverted
        incr index
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
                }
            }
        }
    }
    return [lmap entry $found {expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]}}]
}
proc net_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list {*}[pin_place $iterm] [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xCenter] [$box yCenter] ""]
    }
    flow_fail "net [$net getName] has no driver"
}
proc clocks_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^sg13g2_s?dfr} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Tell whether a net drives a buffer whose net clocks registers
# A new leaf buffer hangs from such a net, so that its registers see the
# clock at the depth of the other leaves.
proc feeds_leaf {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [clocks_registers $output]} {
            return 1
        }
    }
    return 0
}

# Find the nearest net of a tree with room for one more load
# With leaves_only set, only nets that clock registers count.
proc nearest_with_room {nets x y leaves_only {room 1}} {
    set best ""
    set best_distance 0
    foreach net $nets {
        if {($room && [net_sinks $net] >= $::max_fanout) || ($leaves_only && ![clocks_registers $net])} {
            continue
        }
        lassign [driver_place $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Hang a new pin on a buffer tree near its cell
# It joins a net of the tree with room within reach. Otherwise it shares a
# buffer that the ECO added within reach, or gets a new one like the nearest
# net's driver, fed from the nearest net of the tree with room (for a clock,
# one that feeds leaves).
set tree_reach [expr {round(60 * $dbu)}]
set tree_buffers [dict create]
proc hang_on_tree {iterm root kind leaves_only} {
    set inst [$iterm getInst]
    lassign [dict get $::estimate $inst] x y
    set nets [tree_nets $root]
    lassign [nearest_with_room $nets $x $y $leaves_only] net distance
    if {$net eq "" || $distance > $::tree_reach} {
        set own {}
        if {[dict exists $::tree_buffers $kind]} {
            set own [dict get $::tree_buffers $kind]
        }
        lassign [nearest_with_room [lmap buffer $own {[$buffer findITerm X] getNet}] $x $y 0] net distance
        if {$net eq "" || $distance > $::tree_reach} {
            set parents $nets
            if {$leaves_only} {
                set parents [lmap net $nets {expr {[feeds_leaf $net] ? $net : [continue]}}]
            }
            lassign [nearest_with_room $parents $x $y 0] parent
            if {$parent eq ""} {
                flow_fail "the tree of [$root getName] has no net with room for a new buffer"
            }
            lassign [nearest_with_room $nets $x $y $leaves_only 0] nearest
            lassign [driver_place $nearest] px py driver
            set master [expr {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] ? [$driver getMaster] : [$::db findMaster sg13g2_buf_4]}]
            set name "$::prefix${kind}_buffer_[llength $own]"
            set buffer [odb::dbInst_create $::block $master $name]
            [$buffer findITerm A] connect $parent
            set net [odb::dbNet_create $::block ${name}_out]
            [$buffer findITerm X] connect $net
            dict set ::estimate $buffer [list $x $y]
            lappend ::new_cells $buffer
            dict lappend ::tree_buffers $kind $buffer
            set distance 0
        }
    }
    $iterm connect $net
    return [format "%s/%s on %s (%d loads, driver %.1f um away)" [$inst getName] [[$iterm getMTerm] getName] \
        [$net getName] [net_sinks $net] [expr {$distance / double($::dbu)}]]
}

# Hang each new flop on its clock's tree, on a leaf below the fanout limit
set clock_report {}
dict for {flop root} $clock_roots {
    lappend clock_report [hang_on_tree [$flop findITerm CLK] $root clock 1]
}
set leaf_buffers [expr {[dict exists $tree_buffers clock] ? [dict get $tree_buffers clock] : {}}]
set handle [open $stage_dir/clock_leaves.rpt w]
puts $handle [join $clock_report "\n"]
puts $handle "new leaf buffers: [join [lmap buffer $leaf_buffers {$buffer getName}] {, }]"
close $handle
puts "functional_eco: [dict size $clock_roots] flops on tree leaves, [llength $leaf_buffers] new leaf buffers"

# Stitch each new flop into the nearest chain of its clock, next to a flop of it
# A chain takes at most three new flops, and its report keeps the stitching
# stage's format.
set new_per_chain 3
set chains {}
set chain_clocks {}
set handle [open $env(FLOW_CHAINS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+): (\S+), (\d+) flops} $line -> index clock count]} {
        lappend chains {}
        lappend chain_clocks $clock
    } elseif {[regexp {^  (\S+)\s+[-0-9.]+\s+[-0-9.]+$} $line -> name]} {
        set last [expr {[llength $chains] - 1}]
        lset chains $last [concat [lindex $chains $last] [list $name]]
    }
}
close $handle
if {[llength $chains] != $scan_chains} {
    flow_fail "read [llength $chains] chains from $env(FLOW_CHAINS)"
}
set longest_before [tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]]
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        lassign [driver_place $net] x y driver
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    flow_fail "no clock port behind [$inst getName]"
}
proc scan_input_of {name chain position} {
    set chain_list [lindex $::chains $chain]
    if {$position + 1 < [llength $chain_list]} {
        return [[$::block findInst [lindex $chain_list [expr {$position + 1}]]] findITerm SCD]
    }
    return [[$::block findInst "scan_out_gate_$chain"] findITerm A]
}
set added_per_chain [lrepeat [llength $chains] 0]
set scan_report {}
foreach flop $new_cells {
    if {![regexp {^sg13g2_sdfr} [[$flop getMaster] getName]]} {
        continue
    }
    lassign [dict get $estimate $flop] x y
    set clock [clock_of $flop]
    set best_chain -1
    set best_position -1
    set best_distance 0
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        if {[lindex $chain_clocks $chain] ne $clock || [lindex $added_per_chain $chain] >= $new_per_chain} {
            continue
        }
        set position 0
        foreach name [lindex $chains $chain] {
            set place [pin_place [[$block findInst $name] findITerm Q]]
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$best_chain < 0 || $distance < $best_distance} {
                set best_chain $chain
                set best_position $position
                set best_distance $distance
            }
            incr position
        }
    }
    if {$best_chain < 0} {
        flow_fail "no chain of $clock can take [$flop getName]"
    }

    # Cut the chain after the chosen flop and put the new one in the gap
    set previous [lindex [lindex $chains $best_chain] $best_position]
    set next_input [scan_input_of $previous $best_chain $best_position]
    set shift_net [$next_input getNet]
    $next_input disconnect
    [$flop findITerm SCD] connect $shift_net
    $next_input connect [[$flop findITerm Q] getNet]
    lappend scan_report [hang_on_tree [$flop findITerm SCE] [$block findNet scan_en] scan_enable 0]
    set chain_list [lindex $chains $best_chain]
    lset chains $best_chain [linsert $chain_list [expr {$best_position + 1}] [$flop getName]]
    lset added_per_chain $best_chain [expr {[lindex $added_per_chain $best_chain] + 1}]
    lappend scan_report [format "%s on chain %d after %s, %.1f um away" [$flop getName] $best_chain $previous \
        [expr {$best_distance / double($dbu)}]]
}
puts "functional_eco: new flops per chain $added_per_chain"

# Place the new cells in the free sites nearest their estimates
# Every start cell is locked, so that only new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} {
        lassign [dict get $estimate $inst] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
global_connect
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} message]} {
    flow_fail "placement is not legal: $message"
}
puts "check_placement: clean"

# Count the new cells that landed far from their estimate
set moved_far 0
foreach inst $new_cells {
    lassign [dict get $estimate $inst] x y
    set box [$inst getBBox]
    if {abs([$box xCenter] - $x) + abs([$box yCenter] - $y) > 50 * $dbu} {
        incr moved_far
    }
}
puts "functional_eco: [llength $new_cells] new cells placed, $moved_far more than 50 um from their estimate"

# Write the chain report of the stitched layout
set handle [open $stage_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    puts $handle [format "chain %d: %s, %d flops, from %s to %s" $index [lindex $chain_clocks $index] \
        [llength $chain] $first $last]
    foreach name $chain {
        lassign [[$block findInst $name] getLocation] x y
        puts $handle [format "  %-60s %9.2f %9.2f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    puts [format "scan chain %d: %s, %d flops" $index [lindex $chain_clocks $index] [llength $chain]]
    incr index
}
close $handle
set longest [tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]]
if {$longest > $longest_before + $new_per_chain} {
    flow_fail "the longest chain holds $longest flops, against $longest_before before"
}
set handle [open $stage_dir/scan_insertion.rpt w]
puts $handle [join $scan_report "\n"]
close $handle

# Repair setup and hold on placement estimates, with the start cells untouched
# The start cells are held as they are, so that repair adds buffers and sizes
# only new cells. The hold margin is that of the release's ECO stage.
set hold_margin 0.02
set start_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
        lappend start_cells [$inst getName]
    }
}
set_dont_touch [get_cells $start_cells]

# Hold the nets that the change leaves as they were too, where the release
# asks for it, so that repair buffers only new and changed nets
set held_nets {}
if {$changed_only} {
    dict for {name pins} [routed_pins] {
        if {[dict exists $routed_before $name] && [dict get $routed_before $name] eq $pins} {
            lappend held_nets $name
        }
    }
    set_dont_touch [get_nets $held_nets]
}
estimate_parasitics -placement
puts [format "functional_eco: placed, setup slow WNS %.3f ns, hold fast WNS %.3f ns" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
repair_design
repair_timing -setup
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
unset_dont_touch [get_cells $start_cells]
if {[llength $held_nets]} {
    unset_dont_touch [get_nets $held_nets]
}

# Hold the nets that the change leaves as they were too, where the release
# asks for it, so that repair buffers only new and changed nets
set held_nets {}
if {$changed_only} {
    dict for {name pins} [routed_pins] {
        if {[dict exists $routed_before $name] && [dict get $routed_before $name] eq $pins} {
            lappend held_nets $name
        }
    }
    set_dont_touch [get_nets $held_nets]
}
puts [format "functional_eco: repaired, setup slow WNS %.3f ns, hold fast WNS %.3f ns, %d hold buffers" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] $hold_buffers]

# Give every cell that the ECO added the ECO's prefix
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        if {![string match $prefix* $name] && [lsearch -exact $new_cells $inst] < 0} {
            $inst rename $prefix$name
        }
        lappend added $inst
    }
}

# Legalize the repair's cells with the start cells locked
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} message]} {
    flow_fail "placement is not legal: $message"
}

# Drop the wires of every net whose pins changed or moved
set routed_now [routed_pins]
set rerouted {}
dict for {name pins} $routed_before {
    if {[dict exists $routed_now $name] && [dict get $routed_now $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}

# Route the new and touched nets
# Long new nets get the double spacing of the release's long nets.
global_route -end_incremental
set long_net_length 100.0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [$net getNonDefaultRule] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set spaced 0
if {[llength $unrouted]} {
    report_wire_length -net [get_nets $unrouted] -global_route -file $stage_dir/net_length.txt
    set handle [open $stage_dir/net_length.txt]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^grt: (\S+) ([0-9.]+) } $line -> name length] && $length > $long_net_length} {
            assign_ndr -ndr long_net -net $name
            incr spaced
        }
    }
    close $handle
}
puts "functional_eco: [llength $unrouted] nets to route, $spaced of them over $long_net_length um spaced at two tracks"
filler_placement $fill_cells
global_connect
check_supply_pins
detailed_route -output_drc $stage_dir/route_drc.rpt -or_seed 1 -verbose 1

# Check the layout
if {[catch {check_placement -verbose -report_file_name $stage_dir/check_placement.rpt} message]} {
    flow_fail "placement is not legal: $message"
}
puts "check_placement: clean"
if {![design_is_routed -verbose]} {
    flow_fail "nets are left unrouted"
}
# Route the looped nets again
# The first pass keeps the vias inside the Metal1 pins, because the router's
# usual way into the output of some cells builds the same ring again. A net
# that still loops has its ring at a pin where its double spacing tapers, so
# it loses that rule and is routed the usual way in the next pass.
lassign [check_wires $stage_dir/wiring_routed.rpt] wiring_faults loops
set loop_passes 3
set unspaced {}
for {set pass 1} {$pass <= $loop_passes && [llength $loops]} {incr pass} {
    global_route -start_incremental
    foreach name $loops {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            flow_fail "net $name has no wire to route again"
        }
        if {$pass > 1 && [$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            lappend unspaced $name
        }
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $name
    }
    global_route -end_incremental
    if {$pass == 1} {
        detailed_route -output_drc $stage_dir/loop_route_drc.rpt -or_seed 1 -verbose 1 \
            -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1
    } else {
        detailed_route -output_drc $stage_dir/loop_route_drc.rpt -or_seed 1 -verbose 1
    }
    puts "functional_eco: pass $pass, [llength $loops] looped nets routed again: [join $loops {, }]"
    lassign [check_wires $stage_dir/wiring_routed.rpt] wiring_faults loops
}
if {[llength $unspaced]} {
    puts "functional_eco: [llength $unspaced] looped nets routed without double spacing: [join $unspaced {, }]"
}
set rerouted [lsort -unique $rerouted]
set handle [open $stage_dir/rerouted_nets.rpt w]
puts $handle [join $rerouted "\n"]
close $handle
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
set drc_markers [drc_markers $stage_dir/drc.rpt]
puts "functional_eco: $drc_markers DRC markers, $wiring_faults wiring faults, $antennas antenna nets"
if {$drc_markers > 0} {
    flow_fail "$drc_markers DRC markers are left in the layout (see $stage_dir/drc.rpt)"
}
if {$wiring_faults > 0} {
    flow_fail "$wiring_faults wiring faults are left in the layout (see $stage_dir/wiring_routed.rpt)"
}
if {$antennas > 0} {
    flow_fail "$antennas nets are over the antenna ratio (see $stage_dir/antenna.rpt)"
}

# Write the database before extraction, which drops the router's patches
report_utilization functional_eco
write_stage

# Count what changed against the start
set cells_added 0
set cells_resized 0
set cells_moved 0
set now [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $start_masters $name]} {
        incr cells_added
        continue
    }
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        incr cells_resized
    }
    if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr cells_moved
    }
}
set cells_removed 0
foreach name [dict keys $start_masters] {
    incr cells_removed [expr {![dict exists $now $name]}]
}

# Time the layout on the router's extraction
# The scan controls are free here, as in every stage, so the shift paths
# are held to hold too. Each mode is timed on its own by the stage timing.
read_extraction ""
set setup_after [worst_slack -max -corner slow]
set hold_after [worst_slack -min -corner fast]
lassign [report_timing functional_eco] wns tns
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
    > $stage_dir/hold_functional_eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# Report the stage
set summary [open $stage_dir/summary.rpt w]
puts $summary [format "before: setup slow WNS %.3f ns, hold fast WNS %.3f ns (router's extraction)" $setup_before $hold_before]
puts $summary [format "after: setup slow WNS %.3f ns, TNS %.3f ns, hold fast WNS %.3f ns, TNS %.3f ns (router's extraction)" \
    $setup_after [total_negative_slack -max -corner slow] $hold_after [total_negative_slack -min -corner fast]]
puts $summary "new flops: [llength $eco_flops], copied cells: [llength $eco_cells], ties: $tie_count, new clock leaf buffers: [llength $leaf_buffers]"
puts $summary "register pins moved: $moved_pins, gates swept: [llength $swept], hold buffers: $hold_buffers"
puts $summary "cells added: $cells_added, removed: $cells_removed, resized: $cells_resized, moved: $cells_moved"
puts $summary "nets rerouted: [llength $rerouted], nets routed: [llength $unrouted]"
puts $summary "new flops per chain: $added_per_chain"
puts $summary "DRC markers: $drc_before before, $drc_markers after"
puts $summary "wiring faults: $faults_before before ([llength $loops_before] loops: [join $loops_before {, }]), $wiring_faults after"
puts $summary "longest scan chain: $longest flops, $longest_before before"
puts $summary "looped nets routed without double spacing: [llength $unspaced] [join $unspaced {, }]"
puts $summary "antenna nets: $antennas"
puts $summary [string trim [read [open $stage_dir/utilization.rpt]]]
close $summary
if {$setup_after < 0 || $hold_after < 0} {
    flow_fail [format "timing is missed after the ECO: setup %.3f ns, hold %.3f ns" $setup_after $hold_after]
}
