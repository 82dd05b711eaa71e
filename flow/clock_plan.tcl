# Procedures of the clock plan (plan, Clocks), shared by the clock tree stage and the routed repair.

# How the timer learns new wires: estimated from places by default; the routed repair keeps its extraction.
proc update_parasitics {} {
    estimate_parasitics -placement
}

proc sta_pin {iterm} {
    return [sta::db_to_sta_pin $iterm]
}

# the timer follows a pin that moves to another net through its own commands
proc move_input {iterm net} {
    set pin [sta::db_to_sta_pin $iterm]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        disconnect_pin [get_nets [$old getName]] $pin
    }
    connect_pin [get_nets [$net getName]] $pin
}

# rising-edge clock arrival of a pin at the slow corner, midway between early and late
proc slow_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin]: $text"
    }
    return [expr {($early + $late) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc register_mean {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] getType] ne "BLOCK" && ![string match spare_* [$inst getName]]} {
            lappend times [slow_arrival $pin $clock]
        }
    }
    return [mean $times]
}

# register clock pins below a net, through buffers and, if asked, clock gates; spare cells are not planned
proc sinks_below {net through_gates} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [string match spare_* [[$iterm getInst] getName]]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master getName] in $::clock_buffers} {
                lappend pending [[[$iterm getInst] findITerm X] getNet]
            } elseif {[string match *gcp* [$master getName]]} {
                if {$through_gates && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
                }
            } elseif {[$master isSequential] && [$master getType] ne "BLOCK"} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc sinks_mean {sinks clock} {
    return [mean [lmap iterm $sinks { slow_arrival [sta_pin $iterm] $clock }]]
}

# Buffers are put in ahead of the given loads of a net, one at a time, until the sinks below come within
# the tolerance of the target; the count that came nearest stays.
proc pad_to {loads sinks clock target master name {tolerance ""}} {
    if {$tolerance eq ""} { set tolerance $::plan_tolerance }
    set best [list [expr {abs([sinks_mean $sinks $clock] - $target)}] 0]
    set added {}
    while {[llength $added] < 8} {
        set before [sinks_mean $sinks $clock]
        if {$before >= $target - $tolerance} break
        set pins [lmap iterm $loads { sta_pin $iterm }]
        set inst [insert_buffer -buffer_cell $master -load_pins $pins -buffer_name ${name}_buf \
            -net_name ${name}_net]
        set inst [[ord::get_db_block] findInst [get_full_name $inst]]
        lappend added $inst
        set loads [list [$inst findITerm A]]
        update_parasitics
        set after [sinks_mean $sinks $clock]
        puts [format "%s: %d buffers, %.3f ns (target %.3f)" $name [llength $added] $after $target]
        if {abs($after - $target) < [lindex $best 0]} {
            set best [list [expr {abs($after - $target)}] [llength $added]]
        }
    }
    # stages past the nearest count come out again
    while {[llength $added] > [lindex $best 1]} {
        unbuffer [lindex $added end]
        set added [lrange $added 0 end-1]
        update_parasitics
    }
    return $added
}

# a chain buffer comes out again: its loads go back to its input net
proc unbuffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            move_input $iterm $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

proc tree_nets {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[[[$iterm getInst] getMaster] getName] in $::clock_buffers} {
                lappend pending [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $nets
}

# register clock pins on the net itself
proc register_loads {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && [$master getType] ne "BLOCK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
