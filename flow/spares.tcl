source [file join [file dirname [info script]] common.tcl]

open_stage 7_stitch

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ROWS
# Rows by their lower edge, each with its segments, since the SRAMs cut some of them.
set rows [dict create]
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
}
set row_levels [lsort -integer [dict keys $rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_at {y x0 x1} {
    foreach row [dict get $::rows $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return $row
        }
    }
    return ""
}

set blocked [blocked_areas]

proc box_free {first count x0 span} {
    if {$first < 0 || $first + $count > [llength $::row_levels]} {
        return 0
    }
    set y0 [lindex $::row_levels $first]
    set y1 [lindex $::row_levels [expr {$first + $count - 1}]]
    for {set level $first} {$level < $first + $count} {incr level} {
        if {[row_at [lindex $::row_levels $level] $x0 [expr {$x0 + $span}]] eq ""} {
            return 0
        }
    }
    set top [expr {$y1 + [[[lindex [dict get $::rows $y1] 0] getBBox] dy]}]
    foreach area $::blocked {
        lassign $area bx0 by0 bx1 by1
        if {$bx0 < $x0 + $span && $bx1 > $x0 && $by0 < $top && $by1 > $y0} {
            return 0
        }
    }
    return 1
}

# A cluster takes rows of its width for all its cells, ties included, and one row more for legalization.
set cluster_width 0
set tied_pins 0
foreach {kind master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    incr cluster_width [expr {$count * [$master getWidth]}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK GATE}} {
            incr tied_pins $count
        }
    }
}
set tie_width [[$db findMaster $spare_tie_low] getWidth]
incr cluster_width [expr {(int(ceil($tied_pins / double($spare_tie_fanout))) + 1) * $tie_width}]
set span [dbu $spare_cluster_width]
set row_count [expr {int(ceil(double($cluster_width) / $span)) + 1}]

# The free box nearest an anchor, as its first row level, its left edge and its centre.
proc settle {anchor} {
    lassign $anchor ax ay
    set level_index 0
    foreach level $::row_levels {
        if {$level <= $ay} {
            set level_index [lsearch -exact $::row_levels $level]
        }
    }
    for {set ring 0} {$ring < 40} {incr ring} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                set first [expr {$level_index - $::row_count / 2 + $dy * $::row_count}]
                set x0 [expr {$ax - $::span / 2 + $dx * $::span}]
                if {[box_free $first $::row_count $x0 $::span]} {
                    set row [row_at [lindex $::row_levels $first] $x0 [expr {$x0 + $::span}]]
                    set origin [[$row getBBox] xMin]
                    set site [[$row getSite] getWidth]
                    set x0 [expr {$origin + ($x0 - $origin) / $site * $site}]
                    set top [lindex $::row_levels [expr {$first + $::row_count - 1}]]
                    set cy [expr {([lindex $::row_levels $first] + $top + [[$row getBBox] dy]) / 2}]
                    return [list $first $x0 [expr {$x0 + $::span / 2}] $cy]
                }
            }
        }
    }
    error "spares: no free rows near [microns $ax] [microns $ay] um"
}

# A cluster with a kept place settles there, a little above its centre, so that it takes the same rows.
proc kept_box {name anchor} {
    if {[dict exists $::spare_places $name]} {
        lassign [dict get $::spare_places $name] x y
        set anchor [list [dbu $x] [dbu [expr {$y + 0.1}]]]
    }
    return [settle $anchor]
}

# UNIT REGISTERS
# Each unit is found by the names of its registers, which synthesis keeps. A unit with two clusters is split
# at the median of its registers along its wider side.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach {unit patterns count clock} $spare_units {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict lappend registers $unit $inst
            }
        }
    }
}

proc mean_point {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [center $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# The cluster stands at the unit register nearest the group's mean, so that it lies among the unit's cells.
proc nearest_member {insts point} {
    lassign $point px py
    set best ""
    foreach inst $insts {
        lassign [center $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    return [center [lindex $best 0]]
}

set clusters {}
foreach {unit patterns count clock} $spare_units {
    if {![dict exists $registers $unit]} {
        error "spares: no register matches the unit $unit ($patterns)"
    }
    set members [dict get $registers $unit]
    if {$count == 1} {
        lappend clusters $unit $clock [kept_box $unit [nearest_member $members [mean_point $members]]]
        continue
    }
    set xs [lmap inst $members {lindex [center $inst] 0}]
    set ys [lmap inst $members {lindex [center $inst] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [center $a] $axis] - [lindex [center $b] $axis]}}} $axis] $members]
    set size [expr {[llength $sorted] / $count}]
    for {set part 0} {$part < $count} {incr part} {
        set last [expr {$part == $count - 1 ? "end" : ($part + 1) * $size - 1}]
        set group [lrange $sorted [expr {$part * $size}] $last]
        lappend clusters $unit$part $clock [kept_box $unit$part [nearest_member $group [mean_point $group]]]
    }
}

# COVERAGE
# The reach holds for every point of the standard-cell rows, sampled on a grid, so that it also holds for
# the cells that later stages add. Clusters are added while a point lies farther than the reach from every
# cluster. The farthest such point must be covered by the next one, which stands at the point within the
# reach of it that covers the most uncovered points, so that clusters are not spent on the edges of the core.
set points [row_points $spare_grid]
set reach [dbu [expr {$spare_reach - $spare_reach_margin}]]
set nearest [lrepeat [expr {[llength $points] / 2}] inf]
proc cover {anchor} {
    lassign $anchor ax ay
    set index 0
    foreach {x y} $::points {
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$distance < [lindex $::nearest $index]} {
            lset ::nearest $index $distance
        }
        incr index
    }
}
foreach {name clock box} $clusters {
    cover [lrange $box 2 3]
}
set added 0
while {[dict exists $spare_places fill$added]} {
    set box [kept_box fill$added {}]
    lappend clusters fill$added clk $box
    incr added
    cover [lrange $box 2 3]
}
while 1 {
    set farthest 0
    set worst 0
    set uncovered {}
    set index 0
    foreach distance $nearest {
        if {$distance > $reach} {
            lappend uncovered $index
        }
        if {$distance > $worst} {
            set worst $distance
            set farthest $index
        }
        incr index
    }
    if {$worst <= $reach} break
    lassign [lrange $points [expr {2 * $farthest}] [expr {2 * $farthest + 1}]] fx fy
    set candidates {}
    foreach index $uncovered {
        lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]] x y
        if {abs($x - $fx) + abs($y - $fy) <= $reach} {
            lappend candidates $x $y
        }
    }
    set step [expr {max(1, [llength $candidates] / 2 / $spare_candidates)}]
    set sample_step [expr {max(1, [llength $uncovered] / $spare_sample)}]
    set best ""
    for {set pick 0} {$pick < [llength $candidates] / 2} {incr pick $step} {
        lassign [lrange $candidates [expr {2 * $pick}] [expr {2 * $pick + 1}]] cx cy
        set covered 0
        for {set sample 0} {$sample < [llength $uncovered]} {incr sample $sample_step} {
            set index [lindex $uncovered $sample]
            if {abs([lindex $points [expr {2 * $index}]] - $cx) + abs([lindex $points [expr {2 * $index + 1}]] - $cy) <= $reach} {
                incr covered
            }
        }
        if {$best eq "" || $covered > [lindex $best 2]} {
            set best [list $cx $cy $covered]
        }
    }
    set box [settle [lrange $best 0 1]]
    lappend clusters fill$added clk $box
    incr added
    cover [lrange $box 2 3]
}
puts [format "spares: %d clusters, %d of them for coverage; farthest row point %.1f um from a cluster" \
    [expr {[llength $clusters] / 3}] $added [microns $worst]]

# CLUSTERS
# Every input is tied, the reset of the flip-flops high and all else low, through tie cells of the cluster
# with at most the kit's fanout each, so that a change in the metal layers can take any pin. Outputs stay
# open but the gate's and the first flip-flop's, which keep the cluster's clock closed. The cells are kept
# out of repair and resizing, and placed in rows of their box, which detailed placement legalizes.
set engine_net [[[sta::sta_to_db_inst [get_cells u_root_gate.u_cell]] findITerm GCLK] getNet]
set clock_nets [dict create clk $engine_net pclk [[$block findBTerm pclk] getNet]]
set report [open [file join $build_dir reports spares.rpt] w]
puts $report [format "%-10s %-5s %10s %10s %6s %10s" cluster clock x_um y_um cells area_um2]
set total_cells 0
set total_area 0.0

foreach {name clock box} $clusters {
    set cells {}
    set low_pins {}
    set high_pins {}
    set gate ""
    set flops {}
    foreach {kind master_name count} $spare_cluster {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
            lappend cells $inst
            if {$kind eq "gate"} {
                set gate $inst
            }
            if {$kind eq "flop"} {
                lappend flops $inst
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "flop" && $index == 0 && $pin eq "RESET_B"} {
                    lappend low_pins $iterm
                } elseif {$pin eq "RESET_B"} {
                    lappend high_pins $iterm
                } elseif {$kind eq "gate" && $pin eq "GATE"} {
                    set enable $iterm
                } elseif {$pin ne "CLK"} {
                    lappend low_pins $iterm
                }
            }
        }
    }

    # clocks: the gate on its clock's tree, the flip-flops on the gate
    # The gate's enable comes from the first flip-flop, held in reset. A tied enable would read as a constant
    # clock, and the flip-flops as unclocked registers.
    [$gate findITerm CLK] connect [dict get $clock_nets $clock]
    set hold [odb::dbNet_create $block spare_${name}_hold]
    [[lindex $flops 0] findITerm Q] connect $hold
    $enable connect $hold
    set gated [odb::dbNet_create $block spare_${name}_clock]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    foreach flop $flops {
        [$flop findITerm CLK] connect $gated
    }

    # ties
    foreach {level pins master_name} [list low $low_pins $spare_tie_low high $high_pins $spare_tie_high] {
        set master [$db findMaster $master_name]
        set output [expr {$level eq "low" ? "L_LO" : "L_HI"}]
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
            set index [expr {$first / $spare_tie_fanout}]
            set tie [odb::dbInst_create $block $master spare_${name}_tie${level}_$index]
            set net [odb::dbNet_create $block spare_${name}_${level}_$index]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend cells $tie
        }
    }

    # place: in rows from the box's lower left corner
    lassign $box level x0 cx cy
    set cursor ""
    set area 0.0
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$cursor eq "" || $cursor + $cell_width > $x0 + $span} {
            if {$cursor ne ""} {
                incr level
            }
            set y [lindex $row_levels $level]
            set orient [[row_at $y $x0 [expr {$x0 + $span}]] getOrient]
            set cursor $x0
        }
        $inst setOrient $orient
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set cursor [expr {$cursor + $cell_width}]
        set area [expr {$area + [microns $cell_width] * [microns [[$inst getMaster] getHeight]]}]
    }

    # A cluster inside a placement region joins the region's group, or legalization would push it out.
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            if {[$boundary xMin] <= $cx && [$boundary xMax] >= $cx && [$boundary yMin] <= $cy && [$boundary yMax] >= $cy} {
                set group [$block findGroup [$region getName]]
                foreach inst $cells {
                    $group addInst $inst
                }
                puts "spares: cluster $name joins the placement region [$region getName]"
            }
        }
    }
    puts $report [format "%-10s %-5s %10.2f %10.2f %6d %10.1f" $name $clock [microns $cx] [microns $cy] \
        [llength $cells] $area]
    incr total_cells [llength $cells]
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-10s %-5s %10s %10s %6d %10.1f" total "" "" "" $total_cells $total_area]
close $report
puts [format "spares: %d cells, %.1f um2" $total_cells $total_area]
global_connect

save_stage 7_spares
