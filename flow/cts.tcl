source [file join [file dirname [info script]] common.tcl]

open_stage 8_placed corners

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, balanced apart from the registers. Their clock
# pins are taken off before the tree is built and hung on the register tree's leaves after it.
set sram_clocks {}
foreach {name master path place orientation} $macro_plan {
    set pin [[find_macro $name] findITerm A_CLK]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options

# leaf nets of the tree below a net, with their load counts and driver places
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set loads 0
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $::clock_buffers} {
                lappend pending [[$inst findITerm X] getNet]
                incr buffered
            } else {
                incr loads
            }
        }
        if {$loads > 0 && $buffered == 0} {
            set driver [$net getFirstOutput]
            lappend leaves [list $net $loads [[$driver getInst] getLocation]]
        }
    }
    return $leaves
}

foreach {pin net} $sram_clocks {
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach leaf [tree_leaves $net] {
        lassign $leaf leaf_net loads place
        if {$loads >= $clock_cluster_size} continue
        set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $leaf_net $distance]
        }
    }
    if {$best eq ""} {
        error "no leaf of [$net getName] has room for [[$pin getInst] getName]"
    }
    $pin connect [lindex $best 0]
    puts [format "%-40s on %-24s %7.1f um from its driver" [[$pin getInst] getName] [[lindex $best 0] getName] \
        [microns [lindex $best 1]]]

    # The leaf may be built of the smallest buffer, too weak for the SRAM's clock wire.
    set driver [[[lindex $best 0] getFirstOutput] getInst]
    if {[lsearch $clock_buffers [[$driver getMaster] getName]] < [lsearch $clock_buffers $sram_leaf_buffer]} {
        $driver swapMaster [[ord::get_db] findMaster $sram_leaf_buffer]
    }
}

# IDLE CLOCK TREES
# The free-running part of clk and the pclk tree toggle in idle. The tree builder pads the free-running loads
# up to the gated registers' latency with large buffers behind small ones, and gives pclk's few registers
# large buffers too. Both trees are rebuilt from the smallest buffers on their own wires: a buffer that drives
# one buffer becomes the weakest, one that drives registers the next size up. The free-running loads then come
# some 0.3 ns before the gated registers, which hold repair below pays for on the few paths between them.
proc idle_tree_buffers {net through_gates} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::clock_buffers} {
                lappend found $inst
                lappend pending [[$inst findITerm X] getNet]
            } elseif {$through_gates && [string match *gcp* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $found
}

set db [ord::get_db]
# pclk's gated registers are resized with the rest, so that its tree stays balanced.
foreach {port through_gates} {clk 0 pclk 1} {
    set resized 0
    foreach inst [idle_tree_buffers [[$block findBTerm $port] getNet] $through_gates] {
        set loads 0
        set buffer_loads 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            incr loads
            if {[[[$iterm getInst] getMaster] getName] in $clock_buffers} {
                incr buffer_loads
            }
        }
        set master [expr {$loads == 1 && $buffer_loads == 1 ? $idle_chain_buffer : $idle_leaf_buffer}]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$db findMaster $master]
            incr resized
        }
    }
    puts "$port: $resized buffers of the idle tree resized"
}
detailed_placement

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the constraints are read again on the tree.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name [file join $build_dir reports cts_placement.rpt]

# REPORTS
estimate_parasitics -placement
require_constrained [file join $build_dir reports cts_setup.rpt]
set timing_report [file join $build_dir reports cts_timing.rpt]
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 5 -format end >> $timing_report
}
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $timing_report
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $timing_report
report_clock_skew >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

save_stage 9_cts
