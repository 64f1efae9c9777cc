# XPIC metal-only change of release 2.1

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

# Note every cell with its master and place
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Split one line of the change list
# Fields may be quoted, since the RTL lines hold commas.
proc csv_fields {line} {
    set fields {}
    set field ""
    set quoted 0
    foreach char [split $line ""] {
        if {$char eq "\"" } {
            set quoted [expr {!$quoted}]
        } elseif {$char eq "," && !$quoted} {
            lappend fields $field
            set field ""
        } else {
            append field $char
        }
    }
    lappend fields $field
    return $fields
}

# Escape a netlist name as the database holds it
proc db_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

# Count a net's loads: input pins of cells and output ports
proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Read the change list
set handle [open $env(FLOW_CHANGES)]
set rows {}
set header {}
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [csv_fields $line]
    if {$header eq ""} {
        set header $fields
        if {$header ne {rtl group cell pin net loads_before loads_after}} {
            flow_fail "the change list's header is $header"
        }
        continue
    }
    if {[llength $fields] != 7} {
        flow_fail "change list line with [llength $fields] fields: $line"
    }
    lappend rows $fields
}
close $handle
puts "metal_change: [llength $rows] pins to move, from $env(FLOW_CHANGES)"

# Check each row against the layout before anything moves
# A spare cell may take any pin. Another cell may only have an input moved,
# which is a load taken from one net to another.
set expected [dict create]
set old_nets [dict create]
foreach row $rows {
    lassign $row rtl group cell pin net before after
    set inst [$block findInst [db_name $cell]]
    if {$inst eq "NULL"} {
        flow_fail "no cell $cell in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow_fail "$cell has no pin $pin"
    }
    set spare [regexp {^spare_([0-9]+)_} $cell -> cell_group]
    if {$spare && $cell_group ne $group} {
        flow_fail "$cell is not in group $group"
    }
    if {!$spare && ($group ne "" || ![$iterm isInputSignal])} {
        flow_fail "$cell/$pin is no spare pin and no load"
    }
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
        flow_fail "$cell/$pin keeps its clock, reset and scan connection"
    }
    if {[dict exists $expected $net] && [dict get $expected $net] ne [list $before $after]} {
        flow_fail "the change list gives $net two load counts"
    }
    dict set expected $net [list $before $after]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set old_nets [$old getName] [list $cell $pin]
    }
}

# Compare the load counts before the change
dict for {net counts} $expected {
    set found [$block findNet [db_name $net]]
    set loads [expr {$found eq "NULL" ? 0 : [net_loads $found]}]
    if {$loads != [lindex $counts 0]} {
        flow_fail "$net has $loads loads, the change list says [lindex $counts 0]"
    }
}

# Move each pin to its net
set changed {}
dict for {name cell_pin} $old_nets {
    lappend changed [$block findNet $name]
}
foreach row $rows {
    lassign $row rtl group cell pin net
    set iterm [[$block findInst [db_name $cell]] findITerm $pin]
    set target [$block findNet [db_name $net]]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $net]
        puts "metal_change: new net $net"
    }
    $iterm disconnect
    $iterm connect $target
    if {$target ni $changed} {
        lappend changed $target
    }
}

# Compare the load counts after the change
# The kit's fanout limit is 8, and no buffer may be added.
dict for {net counts} $expected {
    set loads [net_loads [$block findNet [db_name $net]]]
    if {$loads != [lindex $counts 1]} {
        flow_fail "$net has $loads loads after the change, the change list says [lindex $counts 1]"
    }
}
set handle [open $stage_dir/loads.csv w]
puts $handle "net,loads,drivers"
foreach net $changed {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    set loads [net_loads $net]
    puts $handle "[$net getName],$loads,$drivers"
    if {$loads > 8} {
        flow_fail "[$net getName] has $loads loads, over the fanout limit of 8"
    }
    if {$drivers != 1} {
        flow_fail "[$net getName] has $drivers drivers"
    }
}
close $handle
puts "metal_change: [llength $changed] nets changed, loads in $stage_dir/loads.csv"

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
set length_before [wire_length $changed]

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
puts "metal_change: [llength $held_nets] nets held as special wiring, $held_boxes boxes"

# Drop the changed nets' old wires
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Route the changed nets
tee -file $stage_dir/global_route.log [list global_route -critical_nets_percentage 0 -verbose]
detailed_route -output_drc $stage_dir/route_drc.rpt -or_seed 1 -verbose 1

# Check what the router did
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
# A tie that gives up every load is left with no wire, so it is not routed.
set changed_names {}
foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend changed_names [$net getName]
    } else {
        puts "metal_change: [$net getName] keeps its driver alone and no wire"
    }
}
set length_after [wire_length $changed]
puts "metal_change: $global_nets nets routed globally"
puts [format "metal_change: %d nets routed in detail" [llength $routed]]
puts [format "metal_change: %.2f um of wire on the changed nets, %.2f um before" $length_after $length_before]
puts "metal_change: $markers DRC markers from the router ($stage_dir/route_drc.rpt)"
if {$global_nets != [llength $changed_names] || [lsort $routed] ne [lsort $changed_names]} {
    flow_fail "the router took other nets than the changed ones"
}
if {![design_is_routed -verbose]} {
    flow_fail "the changed nets are left unrouted"
}
if {$markers > 0} {
    flow_fail "the router left $markers DRC markers (see $stage_dir/route_drc.rpt)"
}

# Check that no cell was added, removed, resized or moved
set cells_after [dict create]
foreach inst [$block getInsts] {
    dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
    flow_fail "the cells differ from the start's"
}
puts "metal_change: [dict size $cells_after] cells, each with its master and place as at the start"

# Write each changed net's routed length
set handle [open $stage_dir/wires.csv w]
puts $handle "net,driver,length_um"
foreach net $changed {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    puts $handle [format "%s,%s,%.2f" [$net getName] $driver [wire_length [list $net]]]
}
close $handle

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
foreach net $changed {
    puts $handle [$net getName]
}
close $handle
write_def $stage_dir/routed.def
puts "metal_change: wrote $stage_dir/routed.def and changed_nets.txt"
