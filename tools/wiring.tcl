# Wiring check of the place-and-route tool

# Count the wiring faults and list the nets whose wire closes a loop
proc check_wires {file} {
    set faults [tee -file $file {check_wiring -verbose}]
    if {![string is integer -strict $faults]} {
        flow_fail "the wiring check gave no count (see $file)"
    }
    set handle [open $file]
    set found [regexp -all -inline -line {^Loop (\S+) } [read $handle]]
    close $handle
    return [list $faults [lsort -unique [lmap {line net} $found {set net}]]]
}
