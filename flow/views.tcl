# XPIC hand-off views

source [file join [file dirname [info script]] common.tcl]
set corner $env(FLOW_CORNER)
set sdc_file $env(FLOW_VIEW_SDC)

# Read one corner
# Each corner is written in a session of its own, since with several corners
# loaded a timing view takes the slow clock-to-output at the fast corner too.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_db $env(FLOW_INPUT)

# Write the abstract and the netlists
if {$corner eq "all"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/xpic.lef

    # Find the layers of the supply pins
    set pin_layers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $pin_layers} {
                    lappend pin_layers $layer
                }
            }
        }
    }

    # Take the obstruction off the supply pins' layer
    # The abstract blocks each layer in use over the whole die. The TopMetal2
    # straps are the only shapes on their layer and are the supply pins, so an
    # obstruction there would hide the pins from the chip's router.
    set handle [open $stage_dir/xpic.lef]
    set lef [read $handle]
    close $handle
    set start [string first "\n  OBS\n" $lef]
    if {$start < 0 || [llength $pin_layers] == 0} {
        flow_fail "abstract: no obstructions or no supply pins in $stage_dir/xpic.lef"
    }
    set obstructions [string range $lef $start end]
    foreach layer $pin_layers {
        regsub -all "\n *LAYER $layer ;(\n *RECT \[^\n\]*)+" $obstructions "" obstructions
        if {[string first " $layer ;" $obstructions] >= 0} {
            flow_fail "abstract: the obstruction on $layer has a form that was not removed"
        }
    }
    set handle [open $stage_dir/xpic.lef w]
    puts -nonewline $handle "[string range $lef 0 [expr {$start - 1}]]$obstructions"
    close $handle
    puts "views: xpic.lef, no obstruction on [join $pin_layers {, }], the supply pins' layer"

    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stage_dir/xpic.v
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stage_dir/xpic_pg.v
    puts "views: xpic.v, xpic_pg.v"
    exit
}

# Write one mode's constraints as the block's timing reads them
# The slow wires are read first, as in sign-off, so that each budget's
# reference pin is chosen on the extracted clock tree. The mode's case
# analysis stays, and the written reference pins stand in for the mean
# arrival procedures of /opt/signoff/sdc.tcl, which the chip's tools lack.
if {[info exists env(FLOW_MODE)]} {
    read_spef $env(FLOW_SPEF)
    set ::clock_tree_built 1
    read_sdc $env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $stage_dir/xpic_$env(FLOW_MODE).sdc
    puts "views: xpic_$env(FLOW_MODE).sdc from $env(FLOW_SDC)"
    exit
}

# Read the constraints of the timing models
# The scan controls stay free, so that each model holds the paths of both
# the functional and the shift mode.
source $flow_dir/settings.tcl
apply_routing_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extract the wires for this corner
# The kit's rules are nominal, so the capacitance is spread by 12% to the
# slow and fast corners, as for sign-off.
set rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set scale [dict get {slow 1.12 fast 0.88} $corner]
extract_parasitics -ext_model_file $rules
write_spef $stage_dir/xpic_nominal.spef
set handle [open $stage_dir/xpic_nominal.spef]
set spef [read $handle]
close $handle
set handle [open $stage_dir/xpic_$corner.spef w]
puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
close $handle
file delete $stage_dir/xpic_nominal.spef
read_spef $stage_dir/xpic_$corner.spef

# Write the timing view
write_timing_model -library_name xpic_$corner -cell_name xpic $stage_dir/xpic_$corner.lib
puts [format "views: %s, setup WNS %.3f ns, hold WNS %.3f ns, xpic_%s.lib and xpic_%s.spef" $corner \
    [worst_slack -max] [worst_slack -min] $corner $corner]
