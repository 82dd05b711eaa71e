source [file join [file dirname [info script]] common.tcl]

# The routed block, timed on the routed repair's parasitics at both corners, as the sign-off reads it.
read_corner_libraries
set ::clock_tree_built 1
read_db [file join $build_dir final $design.odb]
read_constraints $func_sdc
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir layout eco_$corner.spef]
}

# SINK ARRIVALS
# Each sink's rising-edge arrival is taken midway between its early and late latency, at each corner.
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Spare flip-flops sit behind their cluster's closed gate and are left out.
proc arrivals {clock corner} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match spare_* [$inst getName]]} continue
        set kind [expr {[[$inst getMaster] getType] eq "BLOCK" ? "macro" : "register"}]
        lappend found [list [get_full_name $pin] $kind [arrival $pin $clock $corner]]
    }
    return $found
}

proc spread {times} {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    return [format "%6d %8.3f %8.3f %8.3f %8.3f" [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

proc mean {times} {
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set report [open [file join $build_dir reports clock.rpt] w]
set faults {}
puts $report "Clock sinks of the routed block (ns; arrival midway between early and late latency)"
puts $report [format "%-5s %-5s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
foreach clock {clk pclk} {
    foreach corner {slow fast} {
        set all {}
        set registers {}
        set macros {}
        foreach sink [arrivals $clock $corner] {
            lassign $sink name kind time
            lappend all $time
            if {$kind eq "macro"} {
                lappend macros $time
                set macro_time($corner,$name) $time
            } else {
                lappend registers $time
                set register_time($clock,$corner,$name) $time
            }
        }
        set register_mean($clock,$corner) [mean $registers]
        set register_times($clock,$corner) $registers
        puts $report [format "%-5s %-5s %-10s %s" $clock $corner all [spread $all]]
        puts $report [format "%-5s %-5s %-10s %s" $clock $corner registers [spread $registers]]
        if {[llength $macros]} {
            puts $report [format "%-5s %-5s %-10s %s" $clock $corner macros [spread $macros]]
        }
    }
}

# SRAMS AGAINST THE PLAN
# Each SRAM clock pin against the clk registers' mean, with its planned arrival and window at the slow
# corner (plan, Clocks); the fast corner is printed beside it.
puts $report ""
puts $report [format "%-5s %-40s %8s %8s %8s %8s %8s  %s" sram pin plan window slow error fast verdict]
foreach {label master path place orientation} $macro_plan {
    set pin "[get_full_name [sta::db_to_sta_inst [find_macro $label]]]/A_CLK"
    set plan [dict get $sram_clock_plan $label]
    set slow [expr {$macro_time(slow,$pin) - $register_mean(clk,slow)}]
    set fast [expr {$macro_time(fast,$pin) - $register_mean(clk,fast)}]
    set error [expr {$slow - $plan}]
    set verdict [expr {abs($error) <= $sram_clock_window ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        lappend faults [format "%s clock arrives %+.3f ns from the mean, %+.3f ns from its plan of %+.3f ns (window %.2f)" \
            $label $slow $error $plan $sram_clock_window]
    }
    puts $report [format "%-5s %-40s %+8.3f %8.2f %+8.3f %+8.3f %+8.3f  %s" $label $pin $plan $sram_clock_window $slow \
        $error $fast $verdict]
}

# IDLE TREES AGAINST THE PLAN
# The free-running clk registers are those with no clock gate between their clock pin and the port.
proc free_running {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 1 }
        set inst [$driver getInst]
        if {[string match *gcp* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 1
}
set free {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getType] ne "BLOCK" && [free_running $pin]} {
        lappend free [expr {$register_time(clk,slow,[get_full_name $pin]) - $register_mean(clk,slow)}]
    }
}
set free_mean [mean $free]
set error [expr {$free_mean - $free_clock_plan}]
set verdict [expr {abs($error) <= $free_clock_window ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
    lappend faults [format "free-running clk registers arrive %+.3f ns from the mean, plan %+.3f ns (window %.2f)" \
        $free_mean $free_clock_plan $free_clock_window]
}
puts $report ""
puts $report [format "free-running clk registers: %d, %+.3f to %+.3f ns from the mean at the slow corner, mean %+.3f (plan %+.3f, window %.2f)  %s" \
    [llength $free] [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] $free_mean $free_clock_plan \
    $free_clock_window $verdict]

set pclk_times $register_times(pclk,slow)
set pclk_spread [expr {[tcl::mathfunc::max {*}$pclk_times] - [tcl::mathfunc::min {*}$pclk_times]}]
set verdict [expr {$pclk_spread <= $pclk_spread_limit ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
    lappend faults [format "pclk registers spread %.3f ns at the slow corner (at most %.2f)" $pclk_spread $pclk_spread_limit]
}
puts $report [format "pclk registers: %d, spread %.3f ns at the slow corner (at most %.2f)  %s" [llength $pclk_times] \
    $pclk_spread $pclk_spread_limit $verdict]

# GATED REGISTERS
# Each clk register is traced back to the clock port, counting the clock gates on the way: one for the root
# gate or the sample-bus gate alone, two or more behind a group gate.
proc gates_above {iterm} {
    set gates 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            incr gates
            set input [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set input [$inst findITerm A]
        } else {
            error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
        }
        set net [$input getNet]
    }
    return $gates
}

set counts [dict create 0 0 1 0 2 0]
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match spare_* [$inst getName]]} {
        continue
    }
    dict incr counts [expr {min(2, [gates_above [sta::sta_to_db_pin $pin]])}]
}
puts $report ""
puts $report [format "clk registers: %d free, %d behind one gate, %d behind a group gate" \
    [dict get $counts 0] [dict get $counts 1] [dict get $counts 2]]

puts $report ""
if {[llength $faults]} {
    puts $report "FAIL: [llength $faults] clock plan items missed"
    foreach fault $faults { puts $report "  $fault" }
} else {
    puts $report "PASS: every SRAM clock pin, the free-running clk registers and the pclk registers meet the plan"
}
close $report
if {[llength $faults]} {
    error "clock plan: [join $faults {; }]"
}
