source [file join [file dirname [info script]] .. flow common.tcl]

# ROUTED CHANGE
read_corner_libraries
set ::clock_tree_built 1
read_db [file join $build_dir layout 13_irq_routed.odb]
source $kit_platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_constraints $func_sdc
set block [ord::get_db_block]

# HOLD CELLS
# Each end that the previous step listed below the hold margin gets a delay cell at its pin, beside the
# pin's flip-flop. The others stay locked, and only the nets of the new cells are routed again.
set file [open [file join $build_dir layout 13_irq_hold.txt]]
set ends [split [string trim [read $file]] \n]
close $file
set delayed {}
foreach name $ends {
    set count [llength $delayed]
    set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $name] \
        -buffer_name eco_irq_hold -net_name irq_hold]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setLocation {*}[[$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]] getLocation]
    $inst setPlacementStatus PLACED
    lappend delayed $inst
}
puts "[llength $delayed] delay cells"
if {[llength $delayed]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $delayed} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set nets {}
    foreach inst $delayed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    global_route -start_incremental
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file [file join $build_dir reports irq_hold_congestion.rpt]
    detailed_route -output_drc [file join $build_dir reports irq_hold_drc.rpt]
}

# FILL AND CHECKS
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name [file join $build_dir reports irq_placement.rpt]
check_antennas -report_file [file join $build_dir reports irq_antenna.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $build_dir reports irq_power_$net.rpt]
}

# The router's patches are lost once parasitics are extracted, so the layout is written first, with the
# technology LEF's via resistances for the views' extraction.
foreach {layer ohms} [cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
write_db [file join $build_dir layout 13_irq.odb]
write_def [file join $build_dir layout 13_irq.def]
file mkdir [file join $build_dir final]
write_db [file join $build_dir final $design.odb]
write_def [file join $build_dir final $design.def]

# TIMING OF THE NEW PATHS
# Both modes at both corners, on the extracted wires: every end that the change made or changed, and irq.
set file [open [file join $build_dir layout 13_irq_ends.txt]]
set ends [split [string trim [read $file]] \n]
close $file
set report [file join $build_dir reports irq_timing.rpt]
set summary [file join $build_dir reports irq_ends.rpt]
read_corner_parasitics
report_worst_slack -max > $report
report_worst_slack -min >> $report
set lines {}
foreach mode {func shift} {
    if {$mode eq "shift"} {
        read_constraints $shift_sdc
        foreach corner {slow fast} {
            read_spef -corner $corner [file join $build_dir layout eco_$corner.spef]
        }
    }
    set pins [lmap {end_mode name} $ends { if {$end_mode ne $mode} continue; get_pins $name }]
    if {$mode eq "func"} {
        lappend pins [get_ports irq]
    }
    foreach pin $pins {
        set slacks {}
        foreach {corner delay} {slow max fast max slow min fast min} {
            report_checks -to $pin -path_delay $delay -scenes $corner >> $report
            set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1]
            lappend slacks [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "-"}]
        }
        lappend lines [format "%-5s %-48s %8s %8s %8s %8s" $mode [get_full_name $pin] {*}$slacks]
    }
}
set file [open $summary w]
puts $file [format "%-5s %-48s %8s %8s %8s %8s" mode end "setup/s" "setup/f" "hold/s" "hold/f"]
puts $file [join $lines \n]
close $file
