source [file join [file dirname [info script]] common.tcl]

open_stage 5_power

set block [ord::get_db_block]
set core [$block getCoreArea]

proc db_inst {cell} {
    return [sta::sta_to_db_inst $cell]
}

# ROOT CLOCK GATE
# The engine's clock gate sits at the mouth of the channel that brings the clock in between the banks, with
# its enable flop beside it, so that the enable's path stays short although the gate is high in the tree.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set channel_top [expr {[[[find_macro BANK0] getBBox] yMax] + [dbu $macro_halo]}]
set gate_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_top && [$box xMin] <= $pin_x && [$box xMax] >= $pin_x &&
        ($gate_row eq "" || [$box yMin] < [[$gate_row getBBox] yMin])} {
        set gate_row $row
    }
}
for {set rise 0} {$rise < $root_gate_rise} {incr rise} {
    set next ""
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == [[$gate_row getBBox] yMax] && [[$row getBBox] xMin] <= $pin_x &&
            [[$row getBBox] xMax] >= $pin_x} {
            set next $row
        }
    }
    set gate_row $next
}
set site_width [[$gate_row getSite] getWidth]
set row_x0 [[$gate_row getBBox] xMin]
set gate_x [expr {$row_x0 + ($pin_x - $row_x0) / $site_width * $site_width}]
set gate_y [[$gate_row getBBox] yMin]

set root_gate [db_inst [get_cells u_root_gate.u_cell]]
set root_flop [db_inst [get_cells root_enable*]]
place_inst -name [$root_gate getName] -location [list [microns $gate_x] [microns $gate_y]] \
    -orientation [$gate_row getOrient] -status FIRM
set flop_x [expr {$gate_x - [[$root_flop getMaster] getWidth] - 2 * $site_width}]
place_inst -name [$root_flop getName] -location [list [microns $flop_x] [microns $gate_y]] \
    -orientation [$gate_row getOrient] -status FIRM
puts [format "root gate at %.2f %.2f um, enable flop at %.2f um" [microns $gate_x] [microns $gate_y] [microns $flop_x]]

# RESET SYNCHRONIZER
# The clk reset synchronizer and its scan-mode bypass sit beside the root gate, next to the rst_n pin. In scan
# mode rst_n reaches every flip-flop through the bypass within one clk period, and placed among its loads the
# bypass took a third of that period before the reset's buffer tree began.
set held_net [get_nets -of_objects [get_pins u_rst_sync_clk.held*/Q]]
set bypass {}
foreach cell [get_cells -of_objects [get_pins -of_objects $held_net -filter "direction == input"]] {
    if {![[[db_inst $cell] getMaster] isSequential]} {
        lappend bypass $cell
    }
}
set reset_x [expr {$gate_x + [[$root_gate getMaster] getWidth] + 2 * $site_width}]
foreach cell [concat [get_cells u_rst_sync_clk.meta*] [get_cells u_rst_sync_clk.held*] $bypass] {
    set inst [db_inst $cell]
    place_inst -name [$inst getName] -location [list [microns $reset_x] [microns $gate_y]] \
        -orientation [$gate_row getOrient] -status FIRM
    puts [format "%s at %.2f %.2f um" [$inst getName] [microns $reset_x] [microns $gate_y]]
    set reset_x [expr {$reset_x + [[$inst getMaster] getWidth] + 2 * $site_width}]
}

# FREE-RUNNING CLK LOADS
# In idle the root gate is closed and only the loads of clk itself toggle. They are placed in the row above
# the root gate, so that the clock wire that runs in idle stays short. The sample pins' registers are far
# from their pins then, which their input budget allows.
set free_row ""
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [[$gate_row getBBox] yMax] && [[$row getBBox] xMin] <= $pin_x &&
        [[$row getBBox] xMax] >= $pin_x} {
        set free_row $row
    }
}
set free_cells {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set inst [db_inst [$pin instance]]
    if {[$inst getName] ne [$root_gate getName] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend free_cells $inst
    }
}
set free_width 0
foreach inst $free_cells {
    set free_width [expr {$free_width + [[$inst getMaster] getWidth] + 2 * $site_width}]
}
set free_x [expr {$gate_x - $free_width / 2 / $site_width * $site_width}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free_cells] {
    place_inst -name [$inst getName] -location [list [microns $free_x] [microns [[$free_row getBBox] yMin]]] \
        -orientation [$free_row getOrient] -status FIRM
    puts [format "%s at %.2f %.2f um" [$inst getName] [microns $free_x] [microns [[$free_row getBBox] yMin]]]
    set free_x [expr {$free_x + [[$inst getMaster] getWidth] + 2 * $site_width}]
}

# PCLK REGION
# The APB side runs on pclk, which stays live in idle. Its registers and clock gate are kept in a region
# beside the APB pins, above the baseline SRAM, so that the pclk tree is short.
set pclk_pin [lindex [[$block findBTerm pclk] getBPins] 0]
set pclk_y [expr {([[$pclk_pin getBBox] yMin] + [[$pclk_pin getBBox] yMax]) / 2}]
set pclk_members {}
foreach pin [get_pins -of_objects [get_nets pclk] -filter "direction == input"] {
    lappend pclk_members [db_inst [$pin instance]]
}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins u_apb_slave.u_request_gate.u_cell/GCLK]] \
        -filter "direction == input"] {
    lappend pclk_members [db_inst [$pin instance]]
}
set baseline_top [expr {[[[find_macro BL] getBBox] yMax] + [dbu $macro_halo]}]
set x0 [$core xMin]
set x1 [expr {$x0 + [dbu $pclk_region_width]}]
set y0 [expr {max($baseline_top, $pclk_y - [dbu $pclk_region_height] / 2)}]
set y1 [expr {$y0 + [dbu $pclk_region_height]}]
set region [odb::dbRegion_create $block pclk]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region pclk]
foreach inst [lsort -unique $pclk_members] {
    $group addInst $inst
}
puts [format "pclk: %d cells in %.0f x %.0f um at %.0f %.0f um" [llength [lsort -unique $pclk_members]] \
    $pclk_region_width $pclk_region_height [microns $x0] [microns $y0]]

# LANE REGIONS
# Each lane's table address, capture and multiply stages stay under its own tone table. Only the transport
# registers (acc_*) and their clock gate are left free, so that the distance to the register file lies in a
# stage without logic.
foreach {lane table} {0 TT0 1 TT1 2 TT2 3 TT3} {
    set members {}
    foreach cell [get_cells u_lane$lane.*] {
        set inst [db_inst $cell]
        set name [get_full_name $cell]
        if {[[$inst getMaster] getType] eq "CORE" && ![string match u_lane$lane.acc_* $name] &&
            ![string match u_lane$lane.u_acc_gate.* $name]} {
            lappend members $inst
        }
    }
    # Only the data inputs are traced: the reset pins' fan-in would pull the reset synchronizer's bypass in.
    set products [get_pins -of_objects [get_cells u_lane$lane.product_*] -filter "name == D"]
    foreach cell [get_fanin -to $products -flat -only_cells] {
        set inst [db_inst $cell]
        if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]} {
            lappend members $inst
        }
    }
    set members [lsort -unique $members]

    set box [[find_macro $table] getBBox]
    set half_channel [dbu [expr {$macro_channel / 2}]]
    set x0 [expr {max([$core xMin], [$box xMin] - $half_channel)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $half_channel)}]
    set y1 [expr {[$box yMin] - [dbu $macro_halo]}]
    set y0 [expr {$y1 - [dbu $lane_depth]}]
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region lane$lane]
    set area 0.0
    foreach inst $members {
        $group addInst $inst
        set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
    puts [format "lane %d: %d cells, %.0f um2 under %s in %.0f x %.0f um" $lane [llength $members] $area \
        $table [microns [expr {$x1 - $x0}]] $lane_depth]
}

# Registers are placed in lines by clock, so that each gated net spans less of the core. The timing-driven
# placer also takes out synthesis's buffers and buffers and sizes the nets as it spreads the cells (some
# 8,500 small buffers and inverters). Left to repair_design and setup repair after placement instead, the
# same nets took some 5,000 slew and fanout buffers of larger sizes and 1% more cell area (record 18).
eval $placement_settings
global_placement -timing_driven -density $place_density

# CHECKS
estimate_parasitics -placement
require_constrained [file join $build_dir reports global_place_setup.rpt]
report_worst_slack -max
report_tns

save_stage 6_global
