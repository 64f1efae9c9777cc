# Routed timing at the block's ports
# Inputs come from the environment: the kit set-up, the routed database, the
# constraints and wires of one corner's timing model, and the report to write.

source $env(CHECK_TECH)
set corner $env(CHECK_CORNER)

# Read the routed block at one corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_db $env(CHECK_DB)

# Read the constraints and the wires of the timing model
# As when the model was written, the scan controls stay free and the ports
# have no driving cell, so both see the same paths and the same port slews.
# With CHECK_AS_SIGNOFF the mode keeps its case analysis and the wires come
# first, so that each budget's reference pin is chosen on the extracted tree.
# They are read again after the constraints, because the timer keeps the
# reduced wire models of the arrival queries, which the port loads miss.
set ::clock_tree_built 1
if {[info exists env(CHECK_AS_SIGNOFF)]} {
    set ::test_pins_free 0
    read_spef $env(CHECK_SPEF)
    read_sdc $env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    read_spef $env(CHECK_SPEF)
} else {
    set ::test_pins_free 1
    read_sdc $env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    read_spef $env(CHECK_SPEF)
}

# Write each port's worst path to and from every clock
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set records {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend records [format {{"kind": "clock", "clock": "%s", "period": %s, "mean_arrival": %s}} \
        $name [get_property $clock period] [mean_clock_arrival $name]]
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    foreach clock [all_clocks] {
        foreach delay {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -to $clock -path_delay $delay]
            } else {
                set paths [find_timing_paths -from $clock -to $port -path_delay $delay]
            }
            set record [format {"kind": "port", "port": "%s", "direction": "%s", "clock": "%s", "delay": "%s"} \
                $name $direction [get_name $clock] $delay]
            if {[llength $paths] == 0} {
                lappend records "\{$record, \"type\": \"none\"\}"
                continue
            }
            set path [lindex $paths 0]
            set type [expr {[$path is_check] ? "check" : [$path is_output_delay] ? "output_delay" : [$path is_path_delay] ? "path_delay" : "other"}]
            set points [get_property $path points]
            lappend records [format {{%s, "type": "%s", "endpoint": "%s", "slack": %.6f, "crpr": %.6f, "port_arrival": %s, "data_arrival": %.6f}} \
                $record $type [get_full_name [get_property $path endpoint]] [expr {[$path slack] * 1e9}] \
                [expr {[$path check_crpr] * 1e9}] [get_property [lindex $points 0] arrival] [expr {[$path data_arrival_time] * 1e9}]]
        }
    }
}
set handle [open $env(CHECK_OUTPUT) w]
puts $handle "\[\n[join $records ",\n"]\n\]"
close $handle
puts "port timing $corner: [llength $records] records in $env(CHECK_OUTPUT)"
