source [file join [file dirname [info script]] common.tcl]

set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [stage_db 8_placed]}]
read_libraries
read_db $checked_db
read_constraints $func_sdc

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc verdict {name faults} {
    if {[llength $faults]} {
        incr ::failed
        puts "FAIL $name"
        foreach fault [lrange $faults 0 19] {
            puts "     $fault"
        }
        if {[llength $faults] > 20} {
            puts "     and [expr {[llength $faults] - 20}] more"
        }
    } else {
        incr ::passed
        puts "pass $name"
    }
}

proc is_macro {inst} {
    return [expr {[[$inst getMaster] getName] in $::macro_masters}]
}

# OUTLINE AND UTILIZATION
# The die and core stay exactly at the outline fixed at RTL freeze. The starting utilization sized that
# outline; a later netlist may leave it emptier, but cells that need more than the start plus the
# tolerance no longer fit the planned density.
set faults {}
set width [microns [$core dx]]
set height [microns [$core dy]]
if {abs($width - $core_width) > 0.001 || abs($height - $core_height) > 0.001} {
    lappend faults [format "core %.2f x %.2f um is not the fixed %.2f x %.2f um" $width $height $core_width $core_height]
}
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
# The margins are rounded up to whole sites and rows, as the floorplan draws them.
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set fixed_die_width [expr {$core_width + 2 * ceil($core_margin / $site_width) * $site_width}]
set fixed_die_height [expr {$core_height + 2 * ceil($core_margin / $row_height) * $row_height}]
if {abs($die_width - $fixed_die_width) > 0.001 || abs($die_height - $fixed_die_height) > 0.001} {
    lappend faults [format "die %.2f x %.2f um is not the fixed %.2f x %.2f um" \
        $die_width $die_height $fixed_die_width $fixed_die_height]
}
if {abs($width / $height - $aspect_ratio) > 0.02} {
    lappend faults [format "core %.2f x %.2f um is not %.2f:1 with the long side south" $width $height $aspect_ratio]
}
set cell_total 0.0
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[is_macro $inst]} {
        set macro_total [expr {$macro_total + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_total [expr {$cell_total + $area}]
    }
}
set measured [expr {($cell_total + $macro_total) / ($width * $height)}]
puts [format "utilization %.3f against %.2f at the start (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $measured $utilization $cell_total $macro_total [expr {$width * $height}]]
if {$measured > $utilization + $utilization_tolerance} {
    lappend faults [format "utilization %.3f is above the starting %.2f by more than %.2f" \
        $measured $utilization $utilization_tolerance]
}
if {abs($macro_total - $macro_area) > 1.0} {
    lappend faults [format "macro area %.0f um2 differs from the %.0f um2 that sized the core" $macro_total $macro_area]
}
verdict "outline and utilization" $faults

# MACROS
verdict "macro places, orientations and channels" [macro_faults]

# KEEP-OUTS
# Every macro keeps its halo free of standard cells, under a hard blockage.
set faults {}
set halo [dbu $macro_halo]
set halos {}
foreach {name master path place orientation} $macro_plan {
    set box [[find_macro $name] getBBox]
    set reach [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
                    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
    lappend halos $name $reach
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
            [$area xMin] <= [lindex $reach 0] && [$area yMin] <= [lindex $reach 1] &&
            [$area xMax] >= [lindex $reach 2] && [$area yMax] >= [lindex $reach 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend faults "$name has no hard blockage over its halo"
    }
}
foreach inst [$block getInsts] {
    if {[is_macro $inst] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach {name reach} $halos {
        lassign $reach x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend faults "[$inst getName] lies in the halo of $name"
        }
    }
}
verdict "macro keep-outs" $faults

# PINS
# Sample bus and tone update on the south edge east of the banks, clock and reset between the banks,
# everything else on the west edge.
set faults {}
set bank0 [[find_macro BANK0] getBBox]
set bank1 [[find_macro BANK1] getBBox]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {[llength $pins] != 1} {
        lappend faults "$name has [llength $pins] pins"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    if {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } else {
        set side other
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    switch -glob -- $name {
        smp_* -
        hop_* { set wanted [expr {$side eq "south" && $x > [$bank1 xMax]}] }
        clk -
        rst_n { set wanted [expr {$side eq "south" && $x > [$bank0 xMax] && $x < [$bank1 xMin]}] }
        default { set wanted [expr {$side eq "west"}] }
    }
    if {!$wanted} {
        lappend faults [format "%s is on the %s edge at %.2f um" $name $side [microns $x]]
    }
    if {[$layer getName] ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        lappend faults "$name is on [$layer getName]"
    }
}
verdict "pin sides" $faults

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5, the supply pins are the TopMetal1 straps, and TopMetal2 stays empty.
set faults {}
if {$signal_layers ne "Metal1-Metal5"} {
    lappend faults "signal layers are $signal_layers"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                lappend faults "[$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
}
foreach supply {VDD VSS} {
    set layers {}
    foreach pin [[$block findBTerm $supply] getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[lsort -unique $layers] ne "TopMetal1"} {
        lappend faults "$supply pins are on [lsort -unique $layers]"
    }
}
verdict "routing layers" $faults

# SCAN CHAINS
# Each chain is traced from scan_in through buffers, hold delay cells and inverter pairs to scan_out, and must
# hold flops of its own clock only. Timing repair may put inverter pairs into a chain, and an odd count would
# invert its data.
set faults {}
set scan_masters [dict values $scan_flops]
set clock_of [dict create]
foreach clock [lsort -unique $scan_chain_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict lappend clock_of [get_full_name $cell] $clock
    }
}

proc scan_loads {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach port [$net getBTerms] {
            if {[string match {scan_out*} [$port getName]]} {
                lappend found [expr {$inverted ? "inverted" : "port"}] [$port getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [expr {$inverted ? "inverted" : "flop"}] $inst
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $found
}

set enable_net [[$block findBTerm scan_en] getNet]
set stitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 2} {
            lappend faults "chain $chain splits or stops after [llength $members] flops"
            break
        }
        lassign $loads kind object
        if {$kind eq "inverted"} {
            lappend faults "chain $chain inverts its data after [llength $members] flops"
            break
        }
        if {$kind eq "port"} {
            set end $object
            break
        }
        lappend members $object
        set net [[$object findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain does not reach scan_out\[$chain\]"
        continue
    }
    set clocks {}
    foreach inst $members {
        set name [plain_name $inst]
        lappend clocks {*}[expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
    }
    set clocks [lsort -unique $clocks]
    if {$clocks ne [lindex $scan_chain_clocks $chain]} {
        lappend faults "chain $chain holds flops of $clocks, the SDC gives [lindex $scan_chain_clocks $chain]"
    }
    if {[regexp $synchronizer_first_stage [plain_name [lindex $members end]]]} {
        lappend faults "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
    }
    if {[regexp $reset_free_register [plain_name [lindex $members end]]]} {
        lappend faults "chain $chain ends on the flop without reset [[lindex $members end] getName]"
    }
    puts [format "chain %d %-5s %5d flops" $chain $clocks [llength $members]]
    incr stitched [llength $members]
}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_flops $master]} {
        lappend faults "[$inst getName] is a plain flop"
    }
    if {$master in $scan_masters && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {$master in $scan_masters} {
        incr flops
        if {[[$inst findITerm SCE] getNet] eq "NULL"} {
            lappend faults "[$inst getName] has no scan enable"
        }
    }
}
if {$stitched != $flops} {
    lappend faults "$stitched of $flops scan flops are on a chain"
}
puts "scan flops: $stitched on the chains, $spare_flops spare flops off them"
verdict "scan chains" $faults

# SPARE CELLS
# Every cluster of the plan is there with the plan's kinds and counts, fixed, kept from repair, every input
# on a tie cell of its cluster within the fanout limit, every output open but the gate's, which clocks the
# cluster's flip-flops only, and the first flip-flop's, held in reset, which holds the gate closed. The gate
# is on its clock's tree. A unit's cluster lies among the unit's registers,
# and no logic cell lies farther than the reach from a cluster.
set faults {}
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster kind index]} {
        dict lappend clusters $cluster [list $kind $inst]
    }
}
set unit_patterns [dict create]
set unit_clocks [dict create]
foreach {unit patterns count clock} $spare_units {
    set names {}
    for {set part 0} {$part < $count} {incr part} {
        lappend names [expr {$count == 1 ? $unit : "$unit$part"}]
    }
    foreach name $names {
        dict set unit_patterns $name $patterns
        dict set unit_clocks $name $clock
        if {![dict exists $clusters $name]} {
            lappend faults "no spare cluster $name"
        }
    }
}
set engine_net [[[sta::sta_to_db_inst [get_cells u_root_gate.u_cell]] findITerm GCLK] getNet]
# the clock port or the root gate above a net, through buffers and group gates
proc clock_root {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] eq $::root_gate_name} {
            return [$inst getName]
        } elseif {$master in $::clock_buffers} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match *gcp* $master] && ![string match spare_* [$inst getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [$inst getName]
        }
    }
}
set root_gate_name [[sta::sta_to_db_inst [get_cells u_root_gate.u_cell]] getName]
set spare_area 0.0
set spare_cells 0
set centres {}
dict for {name members} $clusters {
    set clock [expr {[dict exists $unit_clocks $name] ? [dict get $unit_clocks $name] : "clk"}]
    if {![dict exists $unit_clocks $name] && ![regexp {^fill[0-9]+$} $name]} {
        lappend faults "spare cluster $name is not in the plan"
    }
    set counts [dict create]
    set xs {}
    set ys {}
    set gate ""
    set flops {}
    foreach member $members {
        lassign $member kind inst
        dict incr counts $kind
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr spare_cells
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "[$inst getName] is not fixed"
        }
        if {![$inst isDoNotTouch]} {
            lappend faults "[$inst getName] is not kept from repair"
        }
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        if {$kind eq "gate"} { set gate $inst }
        if {$kind eq "flop"} { lappend flops $inst }
    }
    foreach {kind master_name count} $spare_cluster {
        set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$found != $count} {
            lappend faults "spare cluster $name has $found $kind, the plan $count"
        }
        foreach member $members {
            lassign $member member_kind inst
            if {$member_kind eq $kind && [[$inst getMaster] getName] ne $master_name} {
                lappend faults "[$inst getName] is a [[$inst getMaster] getName], the plan a $master_name"
            }
        }
    }
    # ties, outputs and clocks
    set low_pins 0
    set high_pins 0
    foreach member $members {
        lassign $member kind inst
        if {[string match tie* $kind]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$kind eq "gate" || $kind eq "flop" && [$inst getName] eq "spare_${name}_flop_0"} continue
                if {$net ne "NULL"} {
                    lappend faults "[$inst getName]/$pin drives [$net getName]"
                }
                continue
            }
            if {$pin eq "CLK" || $kind eq "gate" && $pin eq "GATE"} continue
            set level [expr {$pin eq "RESET_B" && [$inst getName] ne "spare_${name}_flop_0" ? "high" : "low"}]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match "spare_${name}_tie${level}_*" [[$driver getInst] getName]]} {
                lappend faults "[$inst getName]/$pin is not tied $level by its cluster"
            }
            incr ${level}_pins
        }
    }
    foreach member $members {
        lassign $member kind inst
        if {![string match tie* $kind]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        if {$loads > $spare_tie_fanout} {
            lappend faults "[$inst getName] drives $loads pins, more than $spare_tie_fanout"
        }
    }
    foreach level {low high} {
        set ties [expr {[dict exists $counts tie$level] ? [dict get $counts tie$level] : 0}]
        set pins [set ${level}_pins]
        if {$ties != int(ceil($pins / double($spare_tie_fanout)))} {
            lappend faults "spare cluster $name has $ties $level tie cells for $pins pins"
        }
    }
    if {$gate ne ""} {
        set gated [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
        }
        if {[lsort $loads] ne [lsort [lmap flop $flops {$flop getName}]]} {
            lappend faults "spare_${name}_gate clocks [llength $loads] pins, not its cluster's [llength $flops] flip-flops"
        }
        set enable [[$gate findITerm GATE] getNet]
        set driver [expr {$enable eq "NULL" ? "NULL" : [$enable getFirstOutput]}]
        if {$driver eq "NULL" || [[$driver getInst] getName] ne "spare_${name}_flop_0" ||
            [llength [$enable getITerms]] != 2} {
            lappend faults "spare_${name}_gate is not held by spare_${name}_flop_0 alone"
        }
        set root [clock_root [[$gate findITerm CLK] getNet]]
        set wanted [expr {$clock eq "pclk" ? "pclk" : $root_gate_name}]
        if {$root ne $wanted} {
            lappend faults "spare_${name}_gate is clocked from '$root', the plan from $wanted"
        }
    }
    # place: compact, and a unit's cluster among the unit's registers
    set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$width > 2 * $spare_cluster_width || $height > 2 * $spare_cluster_width} {
        lappend faults [format "spare cluster %s spreads over %.1f x %.1f um" $name $width $height]
    }
    set cx [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    lappend centres $cx $cy
    if {[dict exists $unit_patterns $name]} {
        set patterns [dict get $unit_patterns $name]
        set nearest ""
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
            set member 0
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} { set member 1 }
            }
            if {!$member} continue
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest eq "" || [microns $nearest] > $spare_cluster_width} {
            lappend faults [format "spare cluster %s lies %s um from its unit's nearest register" $name \
                [expr {$nearest eq "" ? "inf" : [format %.1f [microns $nearest]]}]]
        }
    }
}
# reach, over the rows
set farthest 0
set farthest_point {}
foreach {x y} [row_points $spare_grid] {
    set nearest inf
    foreach {cx cy} $centres {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_point [format "the row point at %.1f %.1f um" [microns $x] [microns $y]]
    }
}
if {[microns $farthest] > $spare_reach} {
    lappend faults [format "%s lies %.1f um from the nearest spare cluster, more than %.0f" $farthest_point \
        [microns $farthest] $spare_reach]
}
if {$spare_area > $spare_area_limit * $cell_total} {
    lappend faults [format "spare cells take %.0f um2, more than %.0f%% of the cell area" $spare_area \
        [expr {100 * $spare_area_limit}]]
}
puts [format "spares: %d clusters, %d cells, %.0f um2 (%.2f%% of the cell area); farthest row point %.1f um from a cluster" \
    [dict size $clusters] $spare_cells $spare_area [expr {100 * $spare_area / $cell_total}] [microns $farthest]]
verdict "spare cells" $faults

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
