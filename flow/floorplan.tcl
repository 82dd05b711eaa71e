source [file join [file dirname [info script]] common.tcl]

read_layout_views
read_libraries
read_verilog $netlist
link_design $design
read_constraints $func_sdc

# DIE AND CORE
# Core and margins are whole sites and rows, so that nothing is lost to snapping.
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$margin_x + round($core_width / $site_width) * $site_width}]
set core_y1 [expr {$margin_y + round($core_height / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $margin_x $margin_y $core_x1 $core_y1]

# TRACKS
# Metal1 to Metal5 follow the cells' own grid (0.48 um across, 0.42 um along the rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" \
    [microns [$core dx]] [microns [$core dy]] [microns [$die dx]] [microns [$die dy]]]

require_constrained [file join $build_dir reports floorplan_setup.rpt]
save_stage 1_floorplan
