source [file join [file dirname [info script]] common.tcl]

open_stage 11_route built

# PARASITICS
# The sign-off extracts with the kit's nominal rules and takes the slow corner's wires as that capacitance
# times 1.12 and the fast corner's times 0.88. The repair reads the same, because the nominal extraction
# alone left paths up to 0.3 ns better than the sign-off saw them.
proc read_corner_parasitics {} {
    extract_parasitics -ext_model_file $::kit_platform/IHP_rcx_patterns.rules
    set nominal_spef [file join $::build_dir layout eco_nominal.spef]
    write_spef $nominal_spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set source [open $nominal_spef]
        set corner_spef [file join $::build_dir layout eco_$corner.spef]
        set target [open $corner_spef w]
        set scaled 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF} $line]} {
                set line "*C_UNIT $scale PF"
                incr scaled
            }
            puts $target $line
        }
        close $source
        close $target
        if {$scaled != 1} {
            error "$nominal_spef has no capacitance unit of 1 PF in its header"
        }
        read_spef -corner $corner $corner_spef
    }

    # Port delays count from the register nearest the mean clock arrival, which the sign-off picks on the
    # extracted wires. Picked on the estimated wires, it was a pclk register 0.1 ns late at the fast corner,
    # which hid a hold slack of 0.012 ns on the APB inputs. The loads in the constraints then need the
    # parasitics again.
    read_constraints $::func_sdc
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $::build_dir layout eco_$corner.spef]
    }
}

read_corner_parasitics
set eco_report [file join $build_dir reports eco_timing.rpt]
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_worst_slack -max > $eco_report
report_worst_slack -min >> $eco_report

# REPAIR ROUNDS
# The sign-off reads hold at the fast corner a few picoseconds above this repair. The margin keeps the SRAM
# inputs, the block's nearest hold paths, at release 1.0's 0.076 ns or more. Routing the repaired nets moves
# their parasitics, so each round reads the new routes again, and another round follows while setup misses
# or hold stays below the aim.
set eco_setup_margin 0.05
set eco_hold_margin 0.1
set eco_hold_aim 0.09
set eco_rounds 3
set block [ord::get_db_block]
remove_fillers
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $eco_hold_margin

    # Cells that kept their master stay where they are, so that only the changed cells and their nets are
    # routed again.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    puts "round $round: [llength $changed] new or resized cells"
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose -report_file_name [file join $build_dir reports eco_placement.rpt]

    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    global_route -start_incremental
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file [file join $build_dir reports eco_congestion.rpt]
    puts "round $round: [dict size $nets] nets routed again"
    detailed_route -output_drc [file join $build_dir reports eco_drc.rpt]

    read_corner_parasitics
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
    if {$setup >= 0 && $hold >= $eco_hold_aim} {
        break
    }
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name [file join $build_dir reports eco_fill_placement.rpt]
check_antennas -report_file [file join $build_dir reports antenna.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $build_dir reports routed_power_$net.rpt]
}

save_stage 12_eco
file mkdir [file join $build_dir final]
write_db [file join $build_dir final $design.odb]
write_def [file join $build_dir final $design.def]

# REPORTS
read_corner_parasitics
puts "after repair"
report_worst_slack -max >> $eco_report
report_tns >> $eco_report
report_worst_slack -min >> $eco_report
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 5 -format end >> $eco_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $eco_report
report_design_area >> $eco_report
