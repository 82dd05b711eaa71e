source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps by stacked vias. The Metal5 straps run across the whole core, over
# the SRAMs too, and join TopMetal1 where they cross it. The TopMetal1 straps run from die edge to die edge
# and are the block's supply pins. TopMetal2 stays free for the top level.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $mesh_width -pitch $mesh_pitch \
    -spacing $mesh_spacing -offset $mesh_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supplies are upright Metal4 pins (VDD! below the array, VDDARRAY! over it), which the core's
# Metal5 straps cross.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}

pdngen

# CHECKS
# Every supply shape must join the grid, the SRAMs' pins included.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [file join $build_dir reports power_$net.rpt]
}

# The grid check passes a macro pin that no via reaches, so each SRAM supply pin must hold Metal4 to Metal5
# vias of its own net.
proc sram_vias {net} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

set vias [dict create VDD [sram_vias VDD] VSS [sram_vias VSS]]
foreach {name master path place orientation} $macro_plan {
    set inst [find_macro $name]
    foreach pin {VDD! VDDARRAY! VSS!} {
        set iterm [$inst findITerm $pin]
        set net [[$iterm getNet] getName]
        set box [$iterm getBBox]
        set count 0
        foreach via [dict get $vias $net] {
            lassign $via x0 y0 x1 y1
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
                incr count
            }
        }
        puts [format "%-6s %-10s %-4s %4d vias" $name $pin $net $count]
        if {$count == 0} {
            error "$name $pin has no via to the grid"
        }
    }
}

save_stage 5_power
