# Double spacing of long nets before global routing

set long_net_length 100.0

# Give the double spacing rule to every unspaced signal net whose global route
# is longer than long_net_length, and return how many were given it
proc space_long_nets {} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule long_net] eq "NULL"} {
        create_ndr -name long_net -spacing $::long_net_spacing
    }
    set signal_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
            lappend signal_nets [$net getName]
        }
    }
    set file $::stage_dir/net_length.txt
    report_wire_length -net [get_nets $signal_nets] -global_route -file $file
    set handle [open $file]
    set long_nets {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^grt: (\S+) ([0-9.]+) } $line -> name length] && $length > $::long_net_length} {
            assign_ndr -ndr long_net -net $name
            lappend long_nets $name
        }
    }
    close $handle
    return [llength $long_nets]
}

# Route globally with the long nets spaced
# After the long nets are given the rule, they are routed again, so that the
# router counts every spaced wire as the tracks that it takes and the wire
# estimate follows the routes that the spacing causes. Where the router cannot
# fit a spaced wire it drops the rule of that net, which then keeps the
# default spacing.
proc route_with_spaced_long_nets {route_command} {
    uplevel #0 $route_command
    set spaced [space_long_nets]
    puts "long nets: $spaced more nets over $::long_net_length um spaced at two tracks"
    if {$spaced > 0} {
        uplevel #0 $route_command
    }
    puts "long nets: [spaced_net_count] nets keep the spacing in the kept route"
}

# Count the nets that carry the double spacing rule
proc spaced_net_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        incr count [expr {[$net getNonDefaultRule] ne "NULL"}]
    }
    return $count
}
