source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_plan.tcl]

# The routed repair's stage is timed on its own extraction at the slow corner, any other stage on placement
# estimates.
set stage [expr {[info exists ::env(LEVELS_STAGE)] ? $::env(LEVELS_STAGE) : "12_eco"}]
read_corner_libraries
set ::clock_tree_built 1
read_db [stage_db $stage]
read_constraints $func_sdc
source $kit_platform/setRC.tcl
set_routing_layers -signal $signal_layers
set spef [file join $build_dir layout eco_slow.spef]
if {$stage eq "12_eco" && [file exists $spef]} {
    read_spef -corner slow $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set leaf_limit $clock_cluster_size
set report [open [file join $build_dir reports clock_levels_$stage.rpt] w]

# QUERIES
proc kind_of {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} { return sram }
    if {[string match *gcp* $master]} {
        return [expr {[string match spare_* [$inst getName]] ? "spare" : "gate"}]
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} { return buffer }
    if {[string match *inv* $master]} { return inverter }
    if {[[$inst getMaster] isSequential]} { return register }
    return other
}

proc output_net {inst kind} {
    set pin [$inst findITerm [expr {$kind eq "gate" ? "GCLK" : ($kind eq "inverter" ? "Y" : "X")}]]
    if {$pin eq "NULL"} { return "" }
    set net [$pin getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}

proc arrival {iterm clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [sta::db_to_sta_pin $iterm]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
}

proc center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# routed length where the net has wires, else half-perimeter of its pins
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { return [list [microns [$wire getLength]] routed] }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} { return {0 placed} }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list [microns $span] placed]
}

proc stats {values} {
    if {![llength $values]} { return [list - - -] }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc format_time {time} {
    return [expr {$time eq "" ? "-" : [format %.3f $time]}]
}

# TREE WALK
# Level 0 is the port's net; a cell driven by a net of level L drives a net of level L+1. Group gates count
# as a level, spare gates end the walk as sinks.
proc walk {port} {
    global block slow level_of gate_rows
    set net [[$block findBTerm $port] getNet]
    set rows [dict create]
    set pending [list [list $net 0 free]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net level region
        set row [expr {[dict exists $rows $level] ? [dict get $rows $level] : [dict create]}]
        dict incr row nets
        if {[string match clkplan_* [$net getName]]} { dict incr row "plan nets" }
        lassign [wire_length $net] length source
        dict set row wire [expr {[dict exists $row wire] ? [dict get $row wire] + $length : $length}]
        if {[string match clkplan_* [$net getName]]} {
            dict set row "plan wire" [expr {[count $row "plan wire"] + $length}]
        }
        dict set row source $source
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net]} {
            dict set row cap [expr {([dict exists $row cap] ? [dict get $row cap] : 0) + \
                [$sta_net capacitance $slow max] * 1e12}]
        }
        set loads 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            incr loads
            set kind [kind_of $iterm]
            set time [arrival $iterm $port]
            if {$time ne ""} { dict lappend row times $time }
            set inst [$iterm getInst]
            switch $kind {
                buffer - inverter - gate {
                    set master [[$inst getMaster] getName]
                    set next [output_net $inst $kind]
                    dict incr row "cell [expr {$kind eq "buffer" ? $master : $kind}]"
                    if {[string match clkplan_* [$inst getName]]} { dict incr row plan }
                    if {$kind eq "gate"} {
                        lappend gate_rows [list $inst [expr {$level + 1}] $time]
                    }
                    set below $region
                    if {$kind eq "gate"} {
                        set below [expr {$region eq "free" ? "root" : "group"}]
                    }
                    if {$next ne ""} { lappend pending [list $next [expr {$level + 1}] $below] }
                }
                register - sram - spare {
                    incr sinks
                    dict incr row "sink $kind"
                    set level_of([$inst getName]) $level
                }
                default {
                    dict incr row "sink other"
                }
            }
        }
        if {$sinks} {
            dict incr row leaves
            dict lappend row fills $loads
        }
        dict set rows $level $row
        dict set ::region_rows $port $region cap [expr {[count_in $port $region cap] + \
            ([llength $sta_net] ? [$sta_net capacitance $slow max] * 1e12 : 0)}]
        dict set ::region_rows $port $region wire [expr {[count_in $port $region wire] + $length}]
        dict set ::region_rows $port $region nets [expr {[count_in $port $region nets] + 1}]
    }
    return $rows
}

proc count_in {port region key} {
    if {[dict exists $::region_rows $port $region $key]} { return [dict get $::region_rows $port $region $key] }
    return 0
}

proc count {row key} {
    return [expr {[dict exists $row $key] ? [dict get $row $key] : 0}]
}

proc print_levels {port rows} {
    global leaf_limit
    puts $::report [format "%-3s %5s %5s %5s %5s %5s %5s %4s %4s %4s | %5s %4s %5s | %5s %5s %4s | %9s %7s %8s | %6s %6s %6s" \
        lvl nets buf1 buf2 buf4 buf8 buf16 gate inv plan regs sram spare leafs fill fmax wire_um plan_um cap_pF \
        arr_min mean max]
    set totals [dict create]
    foreach level [lsort -integer [dict keys $rows]] {
        set row [dict get $rows $level]
        lassign [stats [expr {[dict exists $row times] ? [dict get $row times] : {}}]] low mean high
        lassign [stats [expr {[dict exists $row fills] ? [dict get $row fills] : {}}]] - fill fmax
        set cells {}
        foreach key {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 gate inverter} {
            lappend cells [count $row "cell $key"]
            dict incr totals $key [count $row "cell $key"]
        }
        foreach key {nets leaves plan "sink register" "sink sram" "sink spare" "sink other"} {
            dict incr totals $key [count $row $key]
        }
        dict set totals wire [expr {[count $totals wire] + [count $row wire]}]
        dict set totals cap [expr {[count $totals cap] + [count $row cap]}]
        dict set totals "plan wire" [expr {[count $totals "plan wire"] + [count $row "plan wire"]}]
        puts $::report [format "%-3d %5d %5d %5d %5d %5d %5d %4d %4d %4d | %5d %4d %5d | %5d %5s %4s | %9.0f %7.0f %8.3f | %6s %6s %6s" \
            $level [count $row nets] {*}$cells [count $row plan] [count $row "sink register"] [count $row "sink sram"] \
            [count $row "sink spare"] [count $row leaves] \
            [expr {$fill eq "-" ? "-" : [format %.2f $fill]}] $fmax [count $row wire] [count $row "plan wire"] \
            [count $row cap] \
            [expr {$low eq "-" ? "-" : [format %.3f $low]}] [expr {$mean eq "-" ? "-" : [format %.3f $mean]}] \
            [expr {$high eq "-" ? "-" : [format %.3f $high]}]]
    }
    puts $::report [format "all %5d %5d %5d %5d %5d %5d %4d %4d %4d | %5d %4d %5d | %5d %10s | %9.0f %7.0f %8.3f" \
        [count $totals nets] {*}[lmap key {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
        gate inverter} {count $totals $key}] [count $totals plan] [count $totals "sink register"] [count $totals "sink sram"] \
        [count $totals "sink spare"] [count $totals leaves] "" [count $totals wire] [count $totals "plan wire"] \
        [count $totals cap]]
    if {[count $totals "sink other"]} {
        puts $::report "other loads (not followed): [count $totals {sink other}]"
    }
    return $totals
}

proc print_cells {port} {
    global block
    set area [dict create]
    set number [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} continue
        set net [output_net $inst buffer]
        if {$net eq "" || [$net getSigType] ne "CLOCK"} continue
        dict incr number [$master getName]
        dict set area [$master getName] [expr {[count $area [$master getName]] + \
            [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts $::report "clock-net buffers by master (all clocks, by net type CLOCK):"
    foreach master [lsort -dictionary [dict keys $number]] {
        puts $::report [format "  %-14s %5d  %9.1f um2" $master [dict get $number $master] [dict get $area $master]]
    }
}

# REPORT
puts $::report "STAGE $stage, [file normalize $build_dir], parasitics: $parasitics"

set gate_rows {}
set region_rows [dict create]
puts $::report "\nCLK LEVELS"
set clk_rows [walk clk]
set clk_totals [print_levels clk $clk_rows]
set clk_gates $gate_rows

puts $::report "\nCLK SINKS"
set register_pins {}
set spare_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    if {[string match spare_* [$inst getName]]} { lappend spare_pins $pin } else { lappend register_pins $pin }
}
set xs {}
set ys {}
set times {}
foreach pin $register_pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [center $iterm] x y
    lappend xs [microns $x]
    lappend ys [microns $y]
    set time [arrival $iterm clk]
    if {$time ne ""} { lappend times $time }
}
lassign [stats $xs] x_low x_mean x_high
lassign [stats $ys] y_low y_mean y_high
set x_dev [expr {sqrt([tcl::mathop::+ {*}[lmap x $xs {expr {($x - $x_mean) ** 2}}]] / [llength $xs])}]
set y_dev [expr {sqrt([tcl::mathop::+ {*}[lmap y $ys {expr {($y - $y_mean) ** 2}}]] / [llength $ys])}]
lassign [stats $times] t_low t_mean t_high
puts $::report [format "registers %d (spare flops %d): x %.0f..%.0f mean %.0f sd %.0f, y %.0f..%.0f mean %.0f sd %.0f um" \
    [llength $register_pins] [llength $spare_pins] $x_low $x_high $x_mean $x_dev $y_low $y_high $y_mean $y_dev]
puts $::report [format "register arrival slow: min %.3f mean %.3f max %.3f spread %.3f ns" $t_low $t_mean $t_high \
    [expr {$t_high - $t_low}]]
set depths [dict create]
foreach pin $register_pins {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[info exists level_of($name)]} { dict incr depths $level_of($name) }
}
puts $::report "registers by depth: [join [lmap level [lsort -integer [dict keys $depths]] {format %d:%d $level [dict get $depths $level]}] {, }]"
set latest ""
foreach pin $register_pins {
    set time [arrival [sta::sta_to_db_pin $pin] clk]
    if {$time ne "" && ($latest eq "" || $time > [lindex $latest 1])} { set latest [list $pin $time] }
}
puts $::report "latest register [get_full_name [lindex $latest 0]], its clock path from the port:"
set iterm [sta::sta_to_db_pin [lindex $latest 0]]
set path {}
while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    lassign [wire_length $net] length
    lassign [center $iterm] x y
    set path [linsert $path 0 [format "  %-44s %-14s %7.1f %7.1f  net %6.0f um  %s" [plain_name [$iterm getInst]] \
        [[[$iterm getInst] getMaster] getName] [microns $x] [microns $y] $length [format_time [arrival $iterm clk]]]]
    if {$driver eq "NULL"} break
    set iterm [[$driver getInst] findITerm [expr {[string match *gcp* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} break
}
puts $::report [join $path \n]
set root [sta::sta_to_db_inst [get_cells u_root_gate.u_cell]]
lassign [$root getLocation] root_x root_y
puts $::report [format "root gate %s at %.1f %.1f um, clk arrival at its CLK %.3f ns" [$root getName] [microns $root_x] \
    [microns $root_y] [arrival [$root findITerm CLK] clk]]

puts $::report "\nCLK GROUP GATES"
puts $::report [format "%-44s %-14s %8s %8s %3s %4s %5s %6s %8s %8s %6s %6s" gate master x_um y_um lvl fan regs below \
    cx_um cy_um dist arr]
set gate_levels [dict create]
set gate_distances {}
foreach entry [lsort -integer -index 1 $clk_gates] {
    lassign $entry inst level time
    set net [output_net $inst gate]
    set fanout 0
    if {$net ne ""} {
        foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { incr fanout } }
    }
    set regs [expr {$net eq "" ? {} : [sinks_below $net 1]}]
    set deepest $level
    set sx {}
    set sy {}
    foreach iterm $regs {
        set name [[$iterm getInst] getName]
        if {[info exists level_of($name)]} { set deepest [expr {max($deepest, $level_of($name))}] }
        lassign [center $iterm] x y
        lappend sx [microns $x]
        lappend sy [microns $y]
    }
    lassign [$inst getLocation] gx gy
    set gx [microns $gx]
    set gy [microns $gy]
    if {[llength $sx]} {
        set cx [lindex [stats $sx] 1]
        set cy [lindex [stats $sy] 1]
    } else {
        set cx $gx
        set cy $gy
    }
    set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
    lappend gate_distances $distance
    dict incr gate_levels $level
    puts $::report [format "%-44s %-14s %8.1f %8.1f %3d %4d %5d %6d %8.1f %8.1f %6.0f %6s" [plain_name $inst] \
        [[$inst getMaster] getName] $gx $gy $level $fanout [llength $regs] [expr {$deepest - $level}] $cx $cy \
        $distance [expr {$time eq "" ? "-" : [format %.3f $time]}]]
}
lassign [stats $gate_distances] d_low d_mean d_high
puts $::report [format "group gates %d by level: %s; gate to its registers' centroid %.0f/%.0f/%.0f um (min/mean/max)" \
    [llength $clk_gates] [join [lmap level [lsort -integer [dict keys $gate_levels]] {format %d:%d $level \
    [dict get $gate_levels $level]}] {, }] $d_low $d_mean $d_high]

set gate_rows {}
puts $::report "\nPCLK LEVELS"
set pclk_rows [walk pclk]
print_levels pclk $pclk_rows
set pclk_times {}
foreach pin [all_registers -clock pclk -clock_pins] {
    if {[string match spare_* [[sta::sta_to_db_inst [$pin instance]] getName]]} continue
    lappend pclk_times [arrival [sta::sta_to_db_pin $pin] pclk]
}
lassign [stats [lsearch -all -inline -not $pclk_times {}]] p_low p_mean p_high
puts $::report [format "pclk registers %d: arrival slow %.3f..%.3f mean %.3f, spread %.3f ns" [llength $pclk_times] $p_low \
    $p_high $p_mean [expr {$p_high - $p_low}]]

puts $::report "\nCELLS"
print_cells clk

# Nets are split by what gates them: free (no gate), root (the root gate or pclk's request gate only) and
# group (behind a group gate too).
puts $::report "\nGATING"
foreach port {clk pclk} {
    foreach region {free root group} {
        puts $::report [format "%-4s %-5s nets %5d  wire %9.0f um  cap %8.3f pF" $port $region [count_in $port $region nets] \
            [count_in $port $region wire] [count_in $port $region cap]]
    }
}

close $report
