# XPIC spare cell list

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $env(FLOW_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Follow a clock pin back through the tree to its port
# Tree cells have one input, apart from clock gates, whose clock is pin CLK.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] > 1} {
            set inputs [lsearch -all -inline -exact $inputs [[$driver getInst] findITerm CLK]]
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Read the change list of a metal-only change, when there is one
# Each spare that it names is marked used, with the RTL line of its first row.
set builds [dict create]
if {[info exists env(FLOW_CHANGES)]} {
    set handle [open $env(FLOW_CHANGES)]
    foreach line [split [read $handle] "\n"] {
        if {[string index $line 0] eq "#"} {
            continue
        }
        set fields {}
        set field ""
        set quoted 0
        foreach char [split $line ""] {
            if {$char eq "\""} {
                set quoted [expr {!$quoted}]
            } elseif {$char eq "," && !$quoted} {
                lappend fields $field
                set field ""
            } else {
                append field $char
            }
        }
        lassign $fields rtl group cell
        if {[string match spare_* $cell] && ![dict exists $builds $cell]} {
            dict set builds $cell [string map {, ""} $rtl]
        }
    }
    close $handle
    if {[dict size $builds] == 0} {
        flow_fail "spare list: no spare cell in $env(FLOW_CHANGES)"
    }
}

# Tell whether a spare is wired into the logic
# A used cell has an input that no tie drives, or an output on a net.
proc is_wired {inst} {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || $pin in {CLK SCD SCE} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$pin ne "Q" && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
                return 1
            }
            continue
        }
        set tied 0
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return 1
        }
    }
    return 0
}

# List every spare cell with its place and, for flip-flops, its clock
set rows {}
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group kind]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master]} {
        continue
    }
    set clock ""
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        set clock [clock_port $clock_pin]
        if {$clock eq ""} {
            flow_fail "spare list: the clock of [$inst getName] reaches no port"
        }
    }
    lassign [$inst getLocation] x y
    set row [list $group $kind [$inst getName] $master [format %.2f [expr {double($x) / $micron}]] \
        [format %.2f [expr {double($y) / $micron}]] [$inst getOrient] [$inst isDoNotTouch] $clock]
    if {[info exists env(FLOW_CHANGES)]} {
        set listed [dict exists $builds [$inst getName]]
        if {$listed != [is_wired $inst]} {
            flow_fail "spare list: [$inst getName] is [expr {$listed ? {listed but not wired} : {wired but not listed}}]"
        }
        lappend row $listed [expr {$listed ? "\"[dict get $builds [$inst getName]]\"" : ""}]
    }
    lappend rows $row
    dict incr groups $group
}
if {[llength $rows] == 0} {
    flow_fail "spare list: the layout holds no spare cell"
}

# Write them by group
set handle [open $env(FLOW_OUTPUT) w]
puts $handle "group,kind,cell,master,x_um,y_um,orientation,dont_touch,clock[expr {[info exists env(FLOW_CHANGES)] ? ",used,builds" : ""}]"
foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
    puts $handle [join $row ,]
}
close $handle
puts "spare list: [llength $rows] cells in [dict size $groups] groups, [dict size $builds] used, $env(FLOW_OUTPUT)"
