source [file join [file dirname [info script]] common.tcl]

open_stage 11_route built

# SRAM CLOCKS
# The tree stage set each SRAM clock pin to its plan on estimated wires. On the routed wires a pin can
# stand apart from the registers' mean by another few tens of picoseconds, so each one that misses its plan
# by more than the tolerance gets chain buffers put in or taken out ahead of its repeater, one for each chain
# buffer's delay. The nets it touches are routed again with the repair's.
source [file join [file dirname [info script]] clock_plan.tcl]
proc update_parasitics {} {}

# On the routed wires a chain buffer moves a pin by 0.095 to 0.103 ns, not the 0.086 ns of the estimates, and
# rounding to the nearest count left four pins late of their plan, past the hold bounds of their inputs
# (record 21). The count is taken for the routed delay, aimed the plan's tolerance early.
set routed_chain_delay 0.10

proc retune_sram_clocks {tolerance} {
    set touched {}
    set mean [register_mean clk]
    foreach {label master path place orientation} $::macro_plan {
        set pin [[find_macro $label] findITerm A_CLK]
        set repeater [[[$pin getNet] getFirstOutput] getInst]
        set target [expr {$mean + [dict get $::sram_clock_plan $label]}]
        set error [expr {[slow_arrival [sta_pin $pin] clk] - $target}]
        set steps 0
        if {abs($error) > $tolerance} {
            set steps [expr {-round(($error + $::plan_tolerance) / $::routed_chain_delay)}]
        }
        # the chain buffers ahead of the repeater, nearest first
        set chain {}
        set net [[$repeater findITerm A] getNet]
        while {[string match clkplan_${label}_delay* [[[$net getFirstOutput] getInst] getName]]} {
            set buffer [[$net getFirstOutput] getInst]
            lappend chain $buffer
            set net [[$buffer findITerm A] getNet]
        }
        lassign [$repeater getLocation] x y
        for {set step 0} {$step < $steps} {incr step} {
            set inst [insert_buffer -buffer_cell $::idle_chain_buffer \
                -load_pins [list [sta_pin [$repeater findITerm A]]] -location [list [microns $x] [microns $y]] \
                -buffer_name clkplan_${label}_delay_buf -net_name clkplan_${label}_delay_net]
            lappend touched [[[[ord::get_db_block] findInst [get_full_name $inst]] findITerm A] getNet]
        }
        for {set step 0} {$step < -$steps && [llength $chain]} {incr step} {
            set buffer [lindex $chain 0]
            set chain [lrange $chain 1 end]
            set input_net [[$buffer findITerm A] getNet]
            unbuffer $buffer
            lappend touched $input_net
        }
        puts [format "%-5s %+.3f ns from the mean, plan %+.3f: %+d chain buffers" $label \
            [expr {$error + $target - $mean}] [dict get $::sram_clock_plan $label] $steps]
    }
    return $touched
}

# largest distance of an SRAM clock pin from its plan
proc sram_clock_error {} {
    set mean [register_mean clk]
    set largest 0
    foreach {label master path place orientation} $::macro_plan {
        set pin [[find_macro $label] findITerm A_CLK]
        set error [expr {[slow_arrival [sta_pin $pin] clk] - $mean - [dict get $::sram_clock_plan $label]}]
        set largest [expr {max($largest, abs($error))}]
    }
    return $largest
}

read_corner_parasitics
set eco_report [file join $build_dir reports eco_timing.rpt]
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_worst_slack -max > $eco_report
report_worst_slack -min >> $eco_report

# REPAIR ROUNDS
# Hold is repaired only here, on the extracted wires. The sign-off reads hold at the fast corner up to 0.014 ns
# below this repair, so the aim of 0.10 ns keeps every end above release 1.0's 0.076 ns. It reads setup 0 to
# 0.18 ns above this repair (0.05 ns at most ends), from its own extraction's 2% less wire capacitance, so
# the repair itself must hold the +0.50 ns that the slow corner needs. Routing the repaired nets took up to
# 0.013 ns of it again, so the margin is 0.02 ns above. Each round reads the new routes again, and another
# round follows while setup stays below +0.50 ns, hold below the aim or an SRAM clock pin near the edge of
# its window.
set eco_setup_margin 0.52
set eco_setup_floor 0.50
set eco_hold_margin 0.11
set eco_hold_aim 0.10
set eco_rounds 3
set eco_slew_margin 10                  ;# percent of each slew and capacitance limit kept in hand
set sram_retune_limit 0.08              ;# ns from the plan past which a later round trims an SRAM clock again
set block [ord::get_db_block]
remove_fillers
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # The first round aims each SRAM clock at its plan. A chain buffer moves a pin by more than its own
    # delay once its wires are routed, so later rounds act only near the window's edge, which keeps them
    # from trimming to and fro.
    set retuned [retune_sram_clocks [expr {$round == 1 ? $plan_tolerance : $sram_retune_limit}]]
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap

    # The first round also gives the slack above the margin back to power. Setup repair here added some 800
    # buffers in a trial layout, and recovery then resized 1,100 cells down, for 0.044 mW less in the
    # workload (record 20).
    if {$round == 1} {
        repair_timing -recover_power 100 -setup_margin $eco_setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options

    # Slew, capacitance and fanout on the extracted wires, with a margin, because an SRAM pin's slew limit
    # is tight: the sign-off read 0.5964 ns on the sample buffer's A_MEN against its 0.5952 ns.
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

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
    foreach net $retuned {
        dict set nets [$net getName] $net
    }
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
    puts [format "round %d: setup %.3f ns, hold %.3f ns, SRAM clocks within %.3f ns of the plan" $round $setup $hold \
        [sram_clock_error]]
    if {$setup >= $eco_setup_floor && $hold >= $eco_hold_aim && [sram_clock_error] <= $sram_retune_limit} {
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
