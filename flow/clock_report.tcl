source [file join [file dirname [info script]] common.tcl]

open_stage 9_cts built
estimate_parasitics -placement

# SINK ARRIVALS
# Each sink's rising-edge arrival is taken midway between its early and late latency, at each corner.
proc arrivals {clock corner} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            continue
        }
        set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getType] eq "BLOCK" ? "macro" : "register"}]
        lappend found [list [get_full_name $pin] $kind [expr {($early + $late) / 2}]]
    }
    return $found
}

proc spread {times} {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    return [format "%6d %8.3f %8.3f %8.3f %8.3f" [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set report [open [file join $build_dir reports clock.rpt] w]
puts $report [format "%-5s %-5s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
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
            }
        }
        puts $report [format "%-5s %-5s %-10s %s" $clock $corner all [spread $all]]
        puts $report [format "%-5s %-5s %-10s %s" $clock $corner registers [spread $registers]]
        if {[llength $macros]} {
            puts $report [format "%-5s %-5s %-10s %s" $clock $corner macros [spread $macros]]
        }
    }
}

# each SRAM against the registers' mean, in ns
puts $report ""
foreach corner {slow fast} {
    set registers {}
    foreach sink [arrivals clk $corner] {
        if {[lindex $sink 1] eq "register"} { lappend registers [lindex $sink 2] }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    foreach key [lsort [array names macro_time $corner,*]] {
        puts $report [format "%-5s %-45s %8.3f %+8.3f" $corner [lindex [split $key ,] 1] $macro_time($key) \
            [expr {$macro_time($key) - $mean}]]
    }
}
close $report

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
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set gates [expr {min(2, [gates_above [sta::sta_to_db_pin $pin]])}]
    dict incr counts $gates
}
set report [open [file join $build_dir reports clock.rpt] a]
puts $report ""
puts $report [format "clk registers: %d free, %d behind one gate, %d behind a group gate" \
    [dict get $counts 0] [dict get $counts 1] [dict get $counts 2]]
close $report
