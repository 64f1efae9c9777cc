# Hand-off wires against the hand-off netlist
# Inputs come from the environment: the kit set-up, the corner, the netlist
# and the SPEF, read as the chip's flat timing reads them.

source $env(CHECK_TECH)
set corner $env(CHECK_CORNER)

# Read the netlist and the wires of one corner
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_verilog $env(CHECK_NETLIST)
link_design xpic
read_spef $env(CHECK_SPEF)

# Check that the wires reach every loaded net
# A driver that loads nothing has no wire to annotate.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unloaded {}
set bare {}
set totals 0
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line]} {
        incr totals
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        puts "FAIL spef $corner: cannot read '$name' in the annotation report"
        exit 1
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] == 0} {
        lappend unloaded $name
    } else {
        lappend bare $name
    }
}
if {$totals != 2} {
    puts "FAIL spef $corner: the annotation report has no totals"
    exit 1
}
if {[llength $bare]} {
    puts "FAIL spef $corner: [llength $bare] loaded drivers have no wires in $env(CHECK_SPEF), such as [lrange $bare 0 5]"
    exit 1
}
puts "PASS spef $corner: every loaded net of $env(CHECK_NETLIST) has wires in $env(CHECK_SPEF); [llength $unloaded] drivers load nothing ([join $unloaded {, }])"
