source [file join [file dirname [info script]] common.tcl]

open_stage 2_macros

set block [ord::get_db_block]
set die_x1 [microns [[$block getDieArea] xMax]]

proc edge {name} {
    return [microns [[[find_macro [lindex $name 0]] getBBox] [lindex $name 1]]]
}

proc pins_at {patterns side from to} {
    set names [lmap port [get_ports $patterns] { get_full_name $port }]
    set_io_pin_constraint -pin_names $names -region $side:[format %.2f $from]-[format %.2f $to]
}

# SOUTH EDGE
# The clock and its reset enter through the channel between the banks, the middle of the south edge.
pins_at {clk rst_n} bottom [expr {[edge {BANK0 xMax}] + $macro_halo}] [expr {[edge {BANK1 xMin}] - $macro_halo}]
set east_part [expr {[edge {BANK1 xMax}] + $macro_channel}]
set tone_end [expr {$east_part + 60}]                 ;# 15 tone-update pins nearest the banks
pins_at {hop_*} bottom $east_part $tone_end
pins_at {smp_*} bottom $tone_end [expr {$die_x1 - $pin_corner_keepout}]

# WEST EDGE
# Scan and results sit between the banks and the baseline table, APB above the table.
set south_end [expr {[edge {BANK0 yMax}] + $macro_halo}]
set scan_end [expr {$south_end + 90}]                 ;# 18 scan pins
pins_at {scan_*} left $south_end $scan_end
pins_at {res_*} left [expr {$scan_end + 10}] [expr {[edge {BL yMin}] - $macro_halo}]
pins_at {pclk presetn apb_*} left [expr {[edge {BL yMax}] + $macro_halo}] [expr {[edge {TT0 yMin}] - $macro_halo}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
