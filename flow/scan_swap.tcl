# XPIC scan flip-flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage

# Map each flip-flop to its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
foreach {plain scan} $twins {
    if {[$db findMaster $scan] eq "NULL"} {
        flow_fail "scan twin $scan of $plain is not in the libraries"
    }
}

# Tie the scan inputs low until the chains are stitched
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    flow_fail "no scan_en net"
}
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L_LO] connect $tie_net

# Swap every flip-flop and wire its scan pins
set swapped [dict create]
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        if {[regexp {^sg13g2_(dfr|dfb|dll|dlh|sdf)} $master]} {
            flow_fail "no scan twin for [$inst getName] ($master)"
        }
        continue
    }
    lappend flops $inst
}

# The scan twin has two more pins, which swapMaster refuses, so each flop is
# made anew under its own name with its nets.
foreach inst $flops {
    set master [[$inst getMaster] getName]
    set scan [dict get $twins $master]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $scan] $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en
    [$twin findITerm SCD] connect $tie_net
    dict incr swapped $master
}

# Report the swap
set report [open $stage_dir/scan_swap.rpt w]
set total 0
dict for {master count} $swapped {
    puts $report [format "%-18s -> %-18s %6d" $master [dict get $twins $master] $count]
    incr total $count
}
puts $report [format "%-40s %6d" total $total]
close $report
puts "scan_swap: $total flip-flops swapped"
if {$total == 0} {
    flow_fail "no flip-flop swapped"
}

report_utilization scan_swap
write_stage
