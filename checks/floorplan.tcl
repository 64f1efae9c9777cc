# Floorplan and scan targets

# Inputs come from the environment: the layout as DEF, the LEF files, the flow
# settings file, and the stage (placed or final), which sets the utilization bar.
set def_file $::env(CHECK_DEF)
set lef_files $::env(CHECK_LEFS)
set settings_file $::env(CHECK_SETTINGS)
set stage $::env(CHECK_STAGE)

set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# Read the layout
foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Check the outline: 1.5 wide to 1 tall, die and core
set core_ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
set die_ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
verdict outline_core [expr {abs($core_ratio - 1.5) <= 0.015}] [format "core %.2f x %.2f um, ratio %.4f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_ratio]
verdict outline_die [expr {abs($die_ratio - 1.5) <= 0.0075}] [format "die %.2f x %.2f um, ratio %.4f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_ratio]

# Sum the standard cells (no fill, decap or tap) and the macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[regexp {fill|decap|tap|antenna} [$master getName]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set bar [expr {$stage eq "final" ? "54 +- 2" : "at most 54"}]
if {$stage eq "final"} {
    set ok [expr {abs($utilization - 54.0) <= 2.0}]
} else {
    set ok [expr {$utilization <= 54.0}]
}
verdict utilization $ok [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; bar %s)" $utilization $cell_area $macro_area $core_area $bar]

# Read the variant's settings, where make names them
set variant_text ""
if {[info exists ::env(FLOW_VARIANT_SETTINGS)] && $::env(FLOW_VARIANT_SETTINGS) ne ""} {
    set handle [open $::env(FLOW_VARIANT_SETTINGS)]
    set variant_text [read $handle]
    close $handle

    # Take in the settings of the release that it builds on
    # A release that sources another release's settings file beside it
    # keeps that file's floorplan and scan settings, so that file is read first.
    foreach {line name} [regexp -all -inline -line {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $variant_text] {
        set handle [open [file join [file dirname $::env(FLOW_VARIANT_SETTINGS)] $name]]
        set variant_text "[read $handle]\n$variant_text"
        close $handle
    }
}

# Read a setting whose value may span lines
proc variant_setting {text name} {
    set command ""
    foreach line [split $text "\n"] {
        if {$command eq "" && ![regexp "^set $name\\s" $line]} {
            continue
        }
        append command $line "\n"
        if {[info complete $command]} {
            return [lindex $command 2]
        }
    }
    return ""
}

# Check the macro rows: names, orientation, edge and order
set macro_plan [variant_setting $variant_text macro_plan]
if {$macro_plan eq ""} {
    # Find the six-SRAM block's macros by name
    set north {u_pilot0/u_macro g_segment[0].u_segment/u_macro g_segment[1].u_segment/u_macro}
    set south {u_pilot1/u_macro g_segment[2].u_segment/u_macro g_segment[3].u_segment/u_macro}
    verdict macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros"
    proc find_macro {block pattern} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string map {\\ ""} [$inst getName]] eq $pattern} {
                return $inst
            }
        }
        return ""
    }
    foreach {row names orient} [list north $north R0 south $south MX] {
        set previous_x -1.0
        foreach name $names {
            set inst [find_macro $block $name]
            if {$inst eq ""} {
                verdict macro_$name 0 "not found"
                continue
            }
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] / double($dbu)}]
            set y0 [expr {[$box yMin] / double($dbu)}]
            set y1 [expr {[$box yMax] / double($dbu)}]
            set flush [expr {$row eq "north" ? abs($y1 - $core_y1) < 0.01 : abs($y0 - $core_y0) < 0.01}]
            set ordered [expr {$x0 > $previous_x}]
            set previous_x $x0
            set ok [expr {[$inst getOrient] eq $orient && $flush && $ordered && [$inst isFixed]}]
            verdict macro_$name $ok [format "%s at (%.2f, %.2f), %s row, flush %d, in order %d, fixed %d" [$inst getOrient] $x0 $y0 $row $flush $ordered [$inst isFixed]]
        }
    }
} else {
    # Check the planned rows, finding the macros by master and position
    # A plan entry names a master and the index of its instance in name
    # order, as the floorplan stage reads it. Each macro belongs to the row
    # of the nearer core edge, and a row is read west to east.
    set macro_count ""
    regexp -line {^set macro_count\s+(\S+)} $variant_text -> macro_count
    verdict macro_count [expr {$macro_count ne "" && [llength $macros] == $macro_count}] "[llength $macros] macros, [expr {$macro_count eq {} ? {none} : $macro_count}] planned"
    set by_master [dict create]
    foreach inst $macros {
        dict lappend by_master [[$inst getMaster] getName] [list [string map {\\ ""} [$inst getName]] $inst]
    }
    proc planned_macro {by_master master index} {
        if {![dict exists $by_master $master]} {
            return ""
        }
        return [lindex [lsort -dictionary -index 0 [dict get $by_master $master]] $index 1]
    }
    proc master_index {by_master inst} {
        set master [[$inst getMaster] getName]
        return [lsearch -exact -index 1 [lsort -dictionary -index 0 [dict get $by_master $master]] $inst]
    }
    set middle [expr {($core_y0 + $core_y1) / 2.0}]
    set row_macros [dict create north {} south {}]
    foreach inst $macros {
        set box [$inst getBBox]
        set row [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu >= $middle ? "north" : "south"}]
        dict lappend row_macros $row [list [expr {[$box xMin] / double($dbu)}] $inst]
    }
    if {[llength $macro_plan] % 4 != 0} {
        verdict macro_plan 0 "the plan in [file tail $::env(FLOW_VARIANT_SETTINGS)] is not a list of rows"
        set macro_plan {}
    }
    foreach {row orient start members} $macro_plan {
        set indices [concat [lmap {master index} $members {set index}] [lrange $start 1 end]]
        if {$row ni {north south} || [llength $members] % 2 != 0 || !($start eq "west" || [llength $start] == 2) \
                || ![string is integer -strict [join $indices ""]]} {
            verdict macro_plan 0 "row '$row $orient $start' of the plan not read"
            continue
        }
        set found [lsort -real -index 0 [dict get $row_macros $row]]
        set planned [expr {[llength $members] / 2}]
        for {set position 0} {$position < max($planned, [llength $found])} {incr position} {
            set item macro_${row}_$position
            lassign [lrange $members [expr {2 * $position}] [expr {2 * $position + 1}]] master index
            if {$position >= [llength $found]} {
                verdict $item 0 "macro $index of $master not found in the $row row"
                continue
            }
            set inst [lindex $found $position 1]
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] / double($dbu)}]
            set y0 [expr {[$box yMin] / double($dbu)}]
            set y1 [expr {[$box yMax] / double($dbu)}]
            set is [format "macro %d of %s" [master_index $by_master $inst] [[$inst getMaster] getName]]
            if {$position >= $planned} {
                verdict $item 0 [format "%s at (%.2f, %.2f), %s row, %s, not in the plan" [$inst getOrient] $x0 $y0 $row $is]
                continue
            }
            set ordered [expr {$inst eq [planned_macro $by_master $master $index]}]
            set flush [expr {$row eq "north" ? abs($y1 - $core_y1) < 0.01 : abs($y0 - $core_y0) < 0.01}]
            set ok [expr {[$inst getOrient] eq $orient && $flush && $ordered && [$inst isFixed]}]
            set start_text ""
            if {$position == 0 && $start eq "west"} {
                set at_start [expr {abs($x0 - $core_x0) < 0.01}]
                set ok [expr {$ok && $at_start}]
                set start_text ", at the west edge $at_start"
            } elseif {$position == 0} {
                set above [planned_macro $by_master {*}$start]
                set under 0
                if {$above ne ""} {
                    set under [expr {[$box xMin] >= [[$above getBBox] xMin] && [$box xMax] <= [[$above getBBox] xMax]}]
                }
                set ok [expr {$ok && $under}]
                set start_text ", under macro [lindex $start 1] of [lindex $start 0] $under"
            }
            set plan_text [expr {$ordered ? " as planned" : ", planned macro $index of $master"}]
            verdict $item $ok [format "%s at (%.2f, %.2f), %s row, %s%s, flush %d, fixed %d%s" \
                [$inst getOrient] $x0 $y0 $row $is $plan_text $flush [$inst isFixed] $start_text]
        }
    }
}

# Find where the macro rows end: pins on the north and south edges must lie east of it
set rows_end 0.0
foreach inst $macros {
    set rows_end [expr {max($rows_end, [[$inst getBBox] xMax] / double($dbu))}]
}

# List the instances that share a signal net with a cell
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

# Tell whether a cell shares a signal net with the macro
proc serves {inst macro} {
    return [expr {[lsearch -exact [neighbours $inst] $macro] >= 0}]
}

# Check the keep-outs: no standard cell over a macro or inside its pin-edge strip
set strip 20.0
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {fill|decap|tap} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        set mx0 [$mbox xMin]
        set mx1 [$mbox xMax]
        set my0 [$mbox yMin]
        set my1 [$mbox yMax]
        if {[$macro getOrient] eq "R0"} {
            set my0 [expr {$my0 - round($strip * $dbu)}]
        } else {
            set my1 [expr {$my1 + round($strip * $dbu)}]
        }
        if {[$box xMax] > $mx0 && [$box xMin] < $mx1 && [$box yMax] > $my0 && [$box yMin] < $my1} {
            # Allow cells that serve the macro: those on its nets, and those one cell further
            set joined [expr {[serves $inst $macro] || [lsearch -exact [neighbours $inst] $macro] >= 0}]
            if {!$joined} {
                foreach other [neighbours $inst] {
                    if {[serves $other $macro]} {
                        set joined 1
                        break
                    }
                }
            }
            set over [expr {[$box xMax] > [$mbox xMin] && [$box xMin] < [$mbox xMax] && [$box yMax] > [$mbox yMin] && [$box yMin] < [$mbox yMax]}]
            if {$over || !$joined} {
                incr intruders
            }
        }
    }
}
verdict keepouts [expr {$intruders == 0}] "$intruders standard cells over a macro, or in its 20 um pin-edge strip without serving it"

# Check the pin sides
set sides {
    west  {^s_axis_}
    east  {^m_axis_}
    north {^(cr_|apb_|clk$|rst_n$)}
    south {^scan_}
}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {side pattern} $sides {
        if {[regexp $pattern $name]} {
            set expected $side
        }
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    incr pins
    if {$side ne $expected || ($side in {north south} && $x < $rows_end)} {
        lappend wrong "$name on $side at ([format %.1f $x], [format %.1f $y])"
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "$pins pins, [llength $wrong] misplaced [lrange $wrong 0 4]"

# Check the routing layers in the settings and on the wires
set settings [read [open $settings_file]]
set top_layer_set [regexp {set_routing_layers\s+-signal\s+\S+-Metal5\M} $settings]
verdict routing_setting $top_layer_set "signal routing layers in [file tail $settings_file] end at Metal5"
# Read the routed signal nets from the DEF itself, outside SPECIALNETS
set handle [open $def_file]
set def_text [read $handle]
close $handle
set high 0
if {[regexp -indices {\nNETS [0-9]+ ;} $def_text found]} {
    set nets_text [string range $def_text [lindex $found 0] [string first "\nEND NETS" $def_text [lindex $found 0]]]
    set high [regexp -all {\mTopMetal[12]\M} $nets_text]
}
verdict routing_layers [expr {$high == 0}] "$high signal shapes above Metal5"

# Tell whether a net follows the scan_mode port, through buffers and pairs of inverters
proc from_scan_mode {net} {
    set inverted 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "scan_mode" && !$inverted}]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
                set next [[[$iterm getInst] findITerm A] getNet]
                set inverted [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
            }
        }
        set net $next
    }
    return 0
}

# Tell whether a gate's other input is scan_mode, which opens the chain's output gate
proc opened_by_scan_mode {inst through} {
    foreach iterm [$inst getITerms] {
        if {$iterm ne $through && [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_scan_mode [$iterm getNet]]} {
            return 1
        }
    }
    return 0
}

# Trace a net's loads through buffers to the next scan flip-flop or port
proc is_scan_flop {inst} {
    return [regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]
}
proc follow {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list [expr {$inverted ? "inverted" : "flop"}] $inst]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] || ([regexp {^sg13g2_and2} $master] && [opened_by_scan_mode $inst $iterm])} {
            set out [$inst findITerm X]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend found {*}[follow [$out getNet] $inverted]
            }
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            # Repair may carry a chain through a pair of inverters
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend found {*}[follow [$out getNet] [expr {!$inverted}]]
            }
        }
    }
    # Take a scan output as the chain's end only where no scan flop follows
    if {[llength $found] == 0} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

# Find a flip-flop's clock: walk back from its clock pin through buffers and gates to a port
proc clock_of {inst} {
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
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Check the chains: eight, by domain, covering every flip-flop
set on_chain 0
set chain_ok 1
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict chain_$chain 0 "scan_in\[$chain\] drives nothing"
        set chain_ok 0
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set domains {}
    set ended ""
    for {set step 0} {$step < 100000} {incr step} {
        set next [follow $net]
        if {[llength $next] != 1} {
            break
        }
        lassign [lindex $next 0] kind what
        if {$kind eq "port"} {
            set ended $what
            break
        }
        if {$kind eq "inverted"} {
            set ended "inverted data at [$what getName]"
            break
        }
        incr length
        set last $what
        dict set domains [clock_of $what] 1
        set q [$what findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            break
        }
        set net [$q getNet]
    }
    set expected_clock [expr {$chain == 7 ? "apb_pclk" : "clk"}]
    set ends_on_sync [expr {$last ne "" && [regexp {sync.*stage1} [$last getName]]}]
    set ok [expr {$ended eq "scan_out\[$chain\]" && [dict keys $domains] eq [list $expected_clock] && !$ends_on_sync && $length > 0}]
    verdict chain_$chain $ok "$length flops, domains [dict keys $domains], ends at '$ended', last flop [expr {$last eq {} ? {none} : [$last getName]}]"
    set chain_ok [expr {$chain_ok && $ok}]
    incr on_chain $length
    lappend lengths $length
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr flops
    } elseif {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
        incr plain
    }
}
verdict chain_cover [expr {$on_chain == $flops && $plain == 0}] "$on_chain of $flops scan flops on chains, $plain plain flops left; lengths $lengths"

# Check that each canceller lane's registers lie in its stripe
# Lane 0 keeps the south half of the logic band and lane 1 the north half,
# east of the stripes' west edge.
if {[regexp -line {^set lane_stripe_west\s+(\S+)} $variant_text -> stripe_west]} {
    set middle [expr {($core_y0 + $core_y1) / 2.0}]
    set stripe_x0 [expr {$core_x0 + $stripe_west - 1.0}]
    array set in_stripe {}
    array set lane_registers {}
    foreach inst [$block getInsts] {
        if {![regexp {^g_lane\[([0-9]+)\]\.u_lane/} [string map {\\ ""} [$inst getName]] -> lane]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set inside [expr {$x >= $stripe_x0 && ($lane == 0 ? $y < $middle : $y >= $middle)}]
        incr lane_registers($lane)
        incr in_stripe($lane) $inside
    }
    foreach lane [lsort [array names lane_registers]] {
        set share [expr {100.0 * $in_stripe($lane) / $lane_registers($lane)}]
        verdict lane_stripe_$lane [expr {$share >= 90.0}] [format "%d of %d registers (%.1f%%) in the lane's half of the band east of x = %.2f um; bar 90%%" \
            $in_stripe($lane) $lane_registers($lane) $share $stripe_x0]
    }
    verdict lane_stripes [expr {[array size lane_registers] == 2}] "[array size lane_registers] canceller lanes found"
}

# Check the spare cells: groups, ties, clocks, area and reach
# Every logic cell must have a group within the reach along the routes,
# counted from the middle of the group's cells.
if {[regexp -line {^set spare_tile\s+(\S+)} $variant_text -> reach]} {
    # A variant may cut finer tiles than the reach that it must keep
    regexp -line {^set spare_reach\s+(\S+)} $variant_text -> reach
    regexp -line {^set spare_apb_groups\s+(\S+)} $variant_text -> apb_groups_needed
    set group_kinds {nand nor inverter aoi xor mux buffer flop0 flop1}
    array set group_cells {}

    # Read the spares that a metal-only change has used
    # Each cell of its change list's third column counts as used, and only
    # those may have inputs that no tie cell drives.
    set used_spares {}
    if {[info exists ::env(CHECK_SPARES_USED)]} {
        set handle [open $::env(CHECK_SPARES_USED)]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^[^#].*?,(?:[0-9]*),(spare_[0-9]+_[a-z_0-9]+),} $line -> cell] && $cell ni $used_spares} {
                lappend used_spares $cell
            }
        }
        close $handle
        if {[llength $used_spares] == 0} {
            verdict spare_use 0 "no spare cell read from $::env(CHECK_SPARES_USED)"
        }
    }
    set used_found {}
    set used_by_clock [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> group kind]} {
            lappend group_cells($group) [list $kind $inst]
        }
    }
    set incomplete 0
    set loose_pins 0
    set clock_groups [dict create]
    set clock_area [dict create]
    set clock_flops [dict create]
    set middles {}
    foreach group [lsort -integer [array names group_cells]] {
        set kinds {}
        set x0 1e18
        set y0 1e18
        set x1 -1e18
        set y1 -1e18
        set area 0.0
        set clock ""
        foreach entry $group_cells($group) {
            lassign $entry kind inst
            lappend kinds $kind
            set box [$inst getBBox]
            set master [$inst getMaster]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
            if {[string match flop* $kind]} {
                set clock [clock_of $inst]
                dict incr clock_flops $clock
            }
            if {[$inst getName] in $used_spares} {
                lappend used_found [$inst getName]
                dict lappend used_by_clock $group $kind
                continue
            }

            # Every input but clock and scan must come from a tie cell
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || $pin in {CLK SCD SCE}} {
                    continue
                }
                set tied 0
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$other getInst] getMaster] getName]]} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    incr loose_pins
                    if {$loose_pins <= 5} {
                        puts "spare pin not tied: [$inst getName]/$pin"
                    }
                }
            }
        }
        foreach kind $group_kinds {
            if {$kind ni $kinds} {
                incr incomplete
                puts "spare group $group lacks its $kind"
            }
        }
        dict incr clock_groups $clock
        dict set clock_area $clock [expr {[dict exists $clock_area $clock] ? [dict get $clock_area $clock] + $area : $area}]
        lappend middles [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    }
    set groups [array size group_cells]
    if {[llength $used_spares] > 0} {
        set missing {}
        foreach cell $used_spares {
            if {$cell ni $used_found} {
                lappend missing $cell
            }
        }
        set used_flops 0
        set lines {}
        dict for {group kinds} $used_by_clock {
            incr used_flops [llength [lsearch -all -glob $kinds flop*]]
            lappend lines "$group: [join [lsort $kinds] {, }]"
        }
        set total_cells 0
        foreach group [array names group_cells] {
            incr total_cells [llength $group_cells($group)]
        }
        puts "spare cells used: [join $lines {; }]"
        verdict spare_use [expr {[llength $missing] == 0}] [format \
            "%d of %d spare cells used in %d groups (%d flops, %d gates), %d free; %d listed cells missing" \
            [llength $used_found] $total_cells [dict size $used_by_clock] $used_flops \
            [expr {[llength $used_found] - $used_flops}] [expr {$total_cells - [llength $used_found]}] [llength $missing]]
    }
    verdict spare_groups [expr {$groups > 0 && $incomplete == 0 && $loose_pins == 0}] \
        "$groups groups, $incomplete cells missing, $loose_pins inputs not tied"
    set by_clock {}
    dict for {clock count} $clock_groups {
        lappend by_clock [format "%s %d groups, %d flops, %.0f um2" $clock $count [dict get $clock_flops $clock] [dict get $clock_area $clock]]
    }
    set apb_flops [expr {[dict exists $clock_flops apb_pclk] ? [dict get $clock_flops apb_pclk] : 0}]
    set known [expr {[llength [dict keys $clock_groups]] > 0 && [lsort [dict keys $clock_groups]] in {{clk} {apb_pclk clk}}}]
    verdict spare_clocks [expr {$known && $apb_flops >= 2 * $apb_groups_needed}] "[join $by_clock {; }]; bar: at least [expr {2 * $apb_groups_needed}] flops on apb_pclk"

    # Find the logic cell farthest from its nearest group
    set farthest 0.0
    set farthest_cell none
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {fill|decap|tap|antenna} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set nearest 1e18
        foreach middle $middles {
            lassign $middle mx my
            set distance [expr {abs($x - $mx) + abs($y - $my)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]
        }
    }
    verdict spare_reach [expr {$groups > 0 && $farthest <= $reach}] [format "farthest logic cell %.1f um from a group along the routes (%s); bar %.0f um" $farthest $farthest_cell $reach]
}

if {$failures} {
    puts "FLOORPLAN FAIL: $failures checks failed"
    exit 1
}
puts "FLOORPLAN PASS"
