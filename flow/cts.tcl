source [file join [file dirname [info script]] common.tcl]

open_stage 8_placed corners

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, balanced apart from the registers. Their clock
# pins are taken off before the tree is built and hung on the register tree after it, at their planned
# arrivals.
set sram_clocks {}
foreach {name master path place orientation} $macro_plan {
    set pin [[find_macro $name] findITerm A_CLK]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
}

# SPARE CLOCK GATES
# The spare clusters' gates are taken off before the tree is built, so that their flip-flops, scattered
# over the core, do not deepen it. Each is hung on a leaf of its clock's tree after it.
set spare_gates {}
foreach inst [$block getInsts] {
    if {[string match spare_*_gate_* [$inst getName]]} {
        set pin [$inst findITerm CLK]
        lappend spare_gates $pin [$pin getNet]
        $inst setDoNotTouch 0
        $pin disconnect
    }
}

# GROUP GATES
# The group gates keep their placed places while the tree is built. Moved next to their registers, they put
# the distance from the root gate into the tree above them, which runs in every engine cycle.
set group_gates {}
foreach inst [$block getInsts] {
    if {[string match *gcp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend group_gates $inst
    }
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
foreach inst $group_gates {
    $inst setPlacementStatus PLACED
}

# IDLE CLOCK TREES
# The free-running part of clk and the pclk tree toggle in idle. The tree builder pads the free-running loads
# up to the gated registers' latency with large buffers behind small ones, and gives pclk's few registers
# large buffers too. Both trees are rebuilt from the smallest buffers on their own wires: a buffer that drives
# one buffer becomes the weakest, one that drives registers the next size up. That takes some 0.3 ns out of
# the free-running loads' latency, and the clock plan below puts it back with chain buffers.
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

# CLOCK PLAN
# Arrivals are set to the plan (Clocks) at the slow corner, against the mean arrival of the clk registers,
# on the placement's wire estimates. Each step measures, changes one thing and measures again.
source [file join [file dirname [info script]] clock_plan.tcl]
estimate_parasitics -placement

set clk_mean [register_mean clk]
puts [format "clk registers: mean arrival %.3f ns at the slow corner" $clk_mean]

# FREE-RUNNING CLK LOADS
# Everything on the clk port but the root gate, padded with the chain buffer to the planned arrival.
set clk_net [[$block findBTerm clk] getNet]
set free_loads {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ne [[sta::sta_to_db_inst [get_cells u_root_gate.u_cell]] getName]} {
        lappend free_loads $iterm
    }
}
set free_sinks [sinks_below $clk_net 0]
set added [llength [pad_to $free_loads $free_sinks clk [expr {$clk_mean + $free_clock_plan}] $idle_chain_buffer \
    clkplan_free]]
puts [format "free-running clk loads: %d sinks at %+.3f ns from the mean after %d buffers" [llength $free_sinks] \
    [expr {[sinks_mean $free_sinks clk] - $clk_mean}] $added]

# PCLK
# The registers behind the APB request gate come the gate's delay after the free ones. The free branch is
# padded to the gated registers' mean, and each leaf then to the latest leaf.
set pclk_net [[$block findBTerm pclk] getNet]
set gate_loads {}
set pclk_free_loads {}
foreach iterm [$pclk_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_loads $iterm
    } else {
        lappend pclk_free_loads $iterm
    }
}
set gated_sinks {}
foreach iterm $gate_loads {
    lappend gated_sinks {*}[sinks_below [[[$iterm getInst] findITerm GCLK] getNet] 1]
}
set pclk_free_sinks [sinks_below $pclk_net 0]
if {[llength $gated_sinks] && [llength $pclk_free_sinks]} {
    pad_to $pclk_free_loads $pclk_free_sinks pclk [sinks_mean $gated_sinks pclk] $idle_chain_buffer \
        clkplan_pclk
}
# leaf nets of pclk with their register sinks
set pclk_leaves {}
foreach iterm [sinks_below $pclk_net 1] {
    dict lappend pclk_leaves [[$iterm getNet] getName] $iterm
}
set latest 0
dict for {name sinks} $pclk_leaves {
    set latest [expr {max($latest, [sinks_mean $sinks pclk])}]
}
set leaf_index 0
dict for {name sinks} $pclk_leaves {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    pad_to $loads $sinks pclk $latest $idle_leaf_buffer clkplan_pclk_leaf[incr leaf_index] $pclk_leaf_tolerance
}
set pclk_times [lmap iterm [sinks_below $pclk_net 1] { slow_arrival [sta_pin $iterm] pclk }]
puts [format "pclk registers: %.3f to %.3f ns at the slow corner, spread %.3f ns" \
    [tcl::mathfunc::min {*}$pclk_times] [tcl::mathfunc::max {*}$pclk_times] \
    [expr {[tcl::mathfunc::max {*}$pclk_times] - [tcl::mathfunc::min {*}$pclk_times]}]]

# SRAM CLOCKS
# Each SRAM clock pin gets a repeater of its own, which taps a net of the engine tree and drives the wire to
# the pin. The net is the one whose arrival, with the repeater and that wire, comes nearest below the planned
# arrival; a measured miss late takes the next earlier net, up to six times. Chain buffers ahead of the
# repeater then bring the pin up to the plan. A trunk buffer beside the root gate feeds the SRAMs that no
# nearby net of the tree reaches early enough, and a hub feeds the tone tables.
set root_gate [sta::sta_to_db_inst [get_cells u_root_gate.u_cell]]
set engine_net [[$root_gate findITerm GCLK] getNet]
set trunk [odb::dbInst_create $block [$db findMaster $sram_trunk_buffer] clkplan_sram_trunk]
set trunk_net [odb::dbNet_create $block clkplan_sram_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm X] connect $trunk_net
lassign [$root_gate getLocation] root_x root_y
$trunk setLocation $root_x [expr {$root_y + [[$root_gate getMaster] getHeight]}]
$trunk setPlacementStatus PLACED
move_input [$trunk findITerm A] $engine_net

# HUBS
# The four tone tables stand in a row along the north edge, 1.2 mm from the root gate. A feed buffer at the
# root gate drives one wire to a hub buffer below the middle of the row, and the tables' repeaters stand at
# the hub, so that one long wire serves the four in place of one each.
set hub_of [dict create]
foreach {hub members} $sram_hubs {
    set xs {}
    set ys {}
    foreach label $members {
        lassign [iterm_center [[find_macro $label] findITerm A_CLK]] x y
        lappend xs $x
        lappend ys $y
    }
    set hub_x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set hub_y [expr {[tcl::mathfunc::min {*}$ys] - [dbu [expr {$macro_halo + 2}]]}]
    set feed [odb::dbInst_create $block [$db findMaster $sram_trunk_buffer] clkplan_${hub}_feed]
    set feed_net [odb::dbNet_create $block clkplan_${hub}_feed_net]
    $feed_net setSigType CLOCK
    [$feed findITerm X] connect $feed_net
    $feed setLocation $root_x [expr {$root_y + 2 * [[$root_gate getMaster] getHeight]}]
    $feed setPlacementStatus PLACED
    move_input [$feed findITerm A] $engine_net
    set hub_buffer [odb::dbInst_create $block [$db findMaster $sram_trunk_buffer] clkplan_${hub}_hub]
    set hub_net [odb::dbNet_create $block clkplan_${hub}_net]
    $hub_net setSigType CLOCK
    [$hub_buffer findITerm X] connect $hub_net
    $hub_buffer setLocation $hub_x $hub_y
    $hub_buffer setPlacementStatus PLACED
    move_input [$hub_buffer findITerm A] $feed_net
    foreach label $members {
        dict set hub_of $label $hub_net
    }
}
estimate_parasitics -placement

set sram_buffers {}
set sram_chains [dict create]
foreach {pin net} $sram_clocks {
    set inst [$pin getInst]
    set name ""
    foreach {label master path place orientation} $macro_plan {
        if {[find_macro $label] eq $inst} { set name $label }
    }
    set target [expr {$clk_mean + [dict get $sram_clock_plan $name]}]
    lassign [iterm_center $pin] pin_x pin_y

    # candidates: nets between buffers of the engine tree, with room for one more load
    set candidates {}
    # an SRAM of a hub takes the hub's net alone
    set pool [expr {[dict exists $hub_of $name] ? [list [dict get $hub_of $name]] : [tree_nets $net]}]
    foreach candidate $pool {
        set loads 0
        foreach iterm [$candidate getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { incr loads }
        }
        if {$loads >= $clock_cluster_size || [llength [register_loads $candidate]]} continue
        set source [$candidate getFirstOutput]
        if {$source eq "NULL" || [$source getInst] in $sram_buffers} continue
        if {[string match clkplan_* [[$source getInst] getName]] && $candidate ne $trunk_net &&
            ![dict exists $hub_of $name]} continue
        # The repeater taps the net at its pin nearest the SRAM, driver or load, where the net's own wire
        # already runs, so that the SRAM's own wire starts there.
        set tap ""
        foreach iterm [$candidate getITerms] {
            lassign [iterm_center $iterm] x y
            set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            if {$tap eq "" || $distance < [lindex $tap 1]} {
                set tap [list $iterm $distance $x $y]
            }
        }
        lassign $tap iterm distance x y
        if {$distance > $sram_reach && $candidate ne $trunk_net && ![dict exists $hub_of $name]} continue
        lappend candidates [list $candidate [slow_arrival [sta_pin $iterm] clk] $distance $x $y]
    }
    # The repeater is built on the nearest candidate and moved to the picked one below.
    set nearest [lindex [lsort -real -index 2 $candidates] 0]
    $pin connect [lindex $nearest 0]
    set repeater [insert_buffer -buffer_cell $sram_repeater -load_pins [list [sta_pin $pin]] \
        -location [list [microns [lindex $nearest 3]] [microns [lindex $nearest 4]]] \
        -buffer_name clkplan_${name}_repeater -net_name clkplan_${name}_wire_net]
    set repeater [$block findInst [get_full_name $repeater]]
    set input [$repeater findITerm A]
    lappend sram_buffers $repeater

    set bias $sram_repeater_delay
    set tried {}
    set best ""
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        set pick ""
        foreach candidate $candidates {
            lassign $candidate candidate_net arrival distance
            if {$candidate_net in $tried} continue
            set guess [expr {$arrival + $bias + $sram_wire_delay * $distance}]
            if {$guess > $target + $plan_tolerance} continue
            if {$pick eq "" || $guess > [lindex $pick 1]} {
                set pick [list $candidate_net $guess {*}[lrange $candidate 1 end]]
            }
        }
        if {$pick eq ""} break
        lassign $pick candidate_net guess arrival distance x y
        lappend tried $candidate_net
        move_input $input $candidate_net
        $repeater setLocation $x $y
        estimate_parasitics -placement
        set measured [slow_arrival [sta_pin $pin] clk]
        puts [format "%-5s attempt %d: %-28s %6.1f um, %.3f ns (target %.3f)" $name $attempt \
            [$candidate_net getName] $distance $measured $target]
        if {$measured <= $target + $plan_tolerance} {
            set best [list $candidate_net $x $y]
            break
        }
        set bias [expr {$bias + $measured - $guess}]
    }
    # where no net arrives early enough, the earliest stays, and the clock report judges the miss
    if {$best eq ""} {
        set earliest [lindex [lsort -real -index 1 $candidates] 0]
        set best [list [lindex $earliest 0] [lindex $earliest 3] [lindex $earliest 4]]
        puts "$name: no net of the engine tree within $sram_reach um arrives before the plan; the earliest is taken"
    }
    lassign $best candidate_net x y
    move_input $input $candidate_net
    $repeater setLocation $x $y
    estimate_parasitics -placement
    set chain [pad_to [list $input] [list $pin] clk $target $idle_chain_buffer clkplan_${name}_delay]
    dict set sram_chains $name [list $pin $repeater $chain]
    puts [format "%-5s on %s with %d chain buffers: %+.3f ns from the mean (plan %+.3f)" $name \
        [$candidate_net getName] [llength $chain] [expr {[slow_arrival [sta_pin $pin] clk] - $clk_mean}] \
        [dict get $sram_clock_plan $name]]
}
detailed_placement

# Legalizing moves the new buffers and the registers' mean moves with the loads on the tree: each SRAM
# is brought back to its plan against the new mean, one chain buffer more or less at a time.
estimate_parasitics -placement
set clk_mean [register_mean clk]
dict for {name chain_entry} $sram_chains {
    lassign $chain_entry pin repeater chain
    set target [expr {$clk_mean + [dict get $sram_clock_plan $name]}]
    for {set step 0} {$step < 4} {incr step} {
        set error [expr {[slow_arrival [sta_pin $pin] clk] - $target}]
        if {$error > $plan_tolerance && [llength $chain]} {
            unbuffer [lindex $chain end]
            set chain [lrange $chain 0 end-1]
        } elseif {$error < -$plan_tolerance} {
            lappend chain {*}[pad_to [list [$repeater findITerm A]] [list $pin] clk $target $idle_chain_buffer \
                clkplan_${name}_delay]
            break
        } else {
            break
        }
        estimate_parasitics -placement
    }
    puts [format "%-5s with %d chain buffers: %+.3f ns from the mean (plan %+.3f)" $name [llength $chain] \
        [expr {[slow_arrival [sta_pin $pin] clk] - $clk_mean}] [dict get $sram_clock_plan $name]]
}
detailed_placement
global_connect

# SPARE CLOCK GATES
# Each spare gate takes a near leaf of its clock's tree, through buffers and the group gates, a net that
# drives only registers, with room for one more load under the fanout limit. A leaf behind a group gate
# toggles only while its group's enable passes, which is cheaper than a leaf of the engine clock, and a fix
# that uses the cluster moves the gate to the leaf it needs.
proc register_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] in $::clock_buffers} {
                lappend pending [[$inst findITerm X] getNet]
                set leaf 0
            } elseif {[string match *gcp* [$master getName]] && ![string match spare_* [$inst getName]]} {
                lappend pending [[$inst findITerm GCLK] getNet]
                set leaf 0
            } elseif {![$master isSequential] || [$master getType] eq "BLOCK"} {
                set leaf 0
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# The leaf must keep its slew at the plan's limit with the gate and its wire on it. A gate that no nearby
# leaf can take gets a buffer of its own at the nearest one.
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

foreach {pin net} $spare_gates {
    lassign [iterm_center $pin] pin_x pin_y
    set inst [$pin getInst]
    set candidates {}
    foreach candidate [register_leaves $net] {
        set loads 0
        set nearest ""
        foreach iterm [$candidate getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { incr loads }
            lassign [iterm_center $iterm] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $x $y]
            }
        }
        if {$loads < $clock_cluster_size} {
            lappend candidates [list $candidate {*}$nearest]
        }
    }
    if {![llength $candidates]} {
        error "no leaf of [$net getName] has room for [$inst getName]"
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$spare_leaf_tries - 1}]]
    set taken ""
    foreach candidate $candidates {
        lassign $candidate leaf distance
        move_input $pin $leaf
        estimate_parasitics -placement
        set slew [leaf_slew $leaf]
        if {$slew <= $clock_max_slew} {
            set taken [format "%s, %.1f um away, slew %.3f ns" [$leaf getName] [microns $distance] $slew]
            break
        }
    }
    if {$taken eq ""} {
        lassign [lindex $candidates 0] leaf distance x y
        move_input $pin $leaf
        set buffer [insert_buffer -buffer_cell $idle_leaf_buffer -load_pins [list [sta_pin $pin]] \
            -location [list [microns $x] [microns $y]] -buffer_name clkplan_[$inst getName]_buf \
            -net_name clkplan_[$inst getName]_net]
        estimate_parasitics -placement
        set taken [format "%s through its own buffer, %.1f um away, slew %.3f ns" [$leaf getName] \
            [microns $distance] [leaf_slew $leaf]]
    }
    $inst setDoNotTouch 1
    puts "[$inst getName] on $taken"
}
detailed_placement

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the constraints are read again on the tree.
# Hold waits for the routed repair: padded here on estimated wires, three in four hold cells of a trial
# stood more than their own delay above the margin once the block was routed (record 18).
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# POWER RECOVERY
# The slack beyond the setup margin goes to smaller cells, which took 0.046 mW off the workload's power
# on a trial layout (record 18).
repair_timing -recover_power 100 -setup_margin $setup_margin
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
