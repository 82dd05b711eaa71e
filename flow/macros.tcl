source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [stage_db 1_floorplan]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc macro_width {name} {
    return [microns [[[find_macro $name] getMaster] getWidth]]
}

proc macro_height {name} {
    return [microns [[[find_macro $name] getMaster] getHeight]]
}

proc put_macro {name x y orientation} {
    set inst [find_macro $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc snap_down {value origin} {
    return [expr {$origin + floor(($value - $origin) / $::site_width + 1e-6) * $::site_width}]
}

proc snap_up {value origin} {
    return [expr {$origin + ceil(($value - $origin) / $::site_width - 1e-6) * $::site_width}]
}

# NORTH EDGE
# The tone tables fill the edge from corner to corner with equal channels, pins facing south to their lanes.
set table_width [macro_width TT0]
set table_height [macro_height TT0]
set table_gap [expr {($core_x1 - $core_x0 - 4 * $table_width) / 3}]
if {$table_gap < $macro_channel} {
    error "tone tables leave channels of $table_gap um, less than $macro_channel um"
}
foreach {index name} {0 TT0 1 TT1 2 TT2 3 TT3} {
    set x [snap_down [expr {$core_x0 + $index * ($table_width + $table_gap)}] $core_x0]
    if {$name eq "TT3"} {
        set x [expr {$core_x1 - $table_width}]
    }
    put_macro $name $x [expr {$core_y1 - $table_height}] R0
}

# SOUTH EDGE, WEST PART
# The banks face north toward the register file, from the south-west corner.
set bank_width [macro_width BANK0]
put_macro BANK0 $core_x0 $core_y0 MX
put_macro BANK1 [snap_up [expr {$core_x0 + $bank_width + $macro_channel}] $core_x0] $core_y0 MX

# EAST AND WEST EDGES
set middle [expr {($core_y0 + $core_y1) / 2}]
put_macro SB [expr {$core_x1 - [macro_width SB]}] [expr {$middle - [macro_height SB] / 2}] MX
put_macro BL $core_x0 [expr {$middle - [macro_height BL] / 2}] R0

# KEEP-OUTS
# A hard halo around every macro, and rows cut beneath macros and halos.
foreach {name master path place orientation} $macro_plan {
    set box [[find_macro $name] getBBox]
    create_blockage -region [list \
        [expr {max($core_x0, [microns [$box xMin]] - $macro_halo)}] \
        [expr {max($core_y0, [microns [$box yMin]] - $macro_halo)}] \
        [expr {min($core_x1, [microns [$box xMax]] + $macro_halo)}] \
        [expr {min($core_y1, [microns [$box yMax]] + $macro_halo)}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channel between the banks carries the clock, its reset and the banks' pin wires. No TopMetal1 strap
# crosses it, so its rows could get no supply and are removed.
set bank0_box [[find_macro BANK0] getBBox]
set bank1_box [[find_macro BANK1] getBBox]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$bank0_box xMax] && [$box xMax] <= [$bank1_box xMin]} {
        odb::dbRow_destroy $row
    }
}

# The channels between the tone tables carry their pins' wires, so the placer may fill them only in part.
foreach {west east} {TT0 TT1 TT1 TT2 TT2 TT3} {
    set west_box [[find_macro $west] getBBox]
    set east_box [[find_macro $east] getBBox]
    create_blockage -max_density 50 -region [list \
        [microns [$west_box xMax]] [microns [$west_box yMin]] [microns [$east_box xMin]] $core_y1]
}

# CHECK AND REPORT
set faults [macro_faults]
if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
}
foreach {name master path place orientation} $macro_plan {
    set inst [find_macro $name]
    set box [$inst getBBox]
    puts [format "%-6s %-34s %-3s %9.2f %9.2f %9.2f %9.2f" $name [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

save_stage 2_macros
