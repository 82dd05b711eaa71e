source [file join [file dirname [info script]] common.tcl]

open_stage 2_macros

set block [ord::get_db_block]
set die_x1 [microns [[$block getDieArea] xMax]]

proc edge {name} {
    return [microns [[[find_macro [lindex $name 0]] getBBox] [lindex $name 1]]]
}

# Each edge region of the plan, as {patterns side from to} in um along the edge.
set regions {}
proc pins_at {patterns side from to} {
    lappend ::regions [list $patterns $side $from $to]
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
pins_at {pclk presetn apb_* irq} left [expr {[edge {BL yMax}] + $macro_halo}] [expr {[edge {TT0 yMin}] - $macro_halo}]

# PLACES
# The pins stand where release 1.2 put them in these regions, fixed, so that no later netlist moves them.
source [file join [file dirname [info script]] pin_places.tcl]

# Every port has a fixed pin inside its region.
set faults {}
foreach region $regions {
    lassign $region patterns side from to
    foreach port [get_ports $patterns] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set pins [$bterm getBPins]
        if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ne "FIRM" && [[lindex $pins 0] getPlacementStatus] ne "FIXED"} {
            lappend faults "[get_full_name $port] has no fixed pin"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set along [microns [expr {$side eq "bottom" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
        set edge_ok [expr {$side eq "bottom" ? [$box yMin] == 0 : [$box xMin] == 0}]
        if {!$edge_ok || $along < $from || $along > $to} {
            lappend faults [format "%s at %.2f um is outside its %s region %.2f-%.2f um" [get_full_name $port] $along \
                $side $from $to]
        }
    }
}
if {[llength $faults]} {
    error "pins: [join $faults {; }]"
}
puts "pins: [llength [get_ports *]] ports, each fixed inside its region"

save_stage 3_pins
