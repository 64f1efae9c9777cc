# XPIC netlist of a stage

source [file join [file dirname [info script]] common.tcl]
load_libraries
read_db $::env(FLOW_INPUT)

# Find the fill, decap, tap and end cells
set skipped {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend skipped [$master getName]
        }
    }
}

# Write the netlist without them
write_verilog -remove_cells $skipped $::env(FLOW_OUTPUT)
puts "write_netlist: $::env(FLOW_OUTPUT), without [join $skipped {, }]"
