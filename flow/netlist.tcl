source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $build_dir final $design.odb]

# Fill and decap cells have no function and stay out of the netlist.
set physical_only [concat $filler_cells sg13g2_decap_4 sg13g2_decap_8]
write_verilog -remove_cells $physical_only [file join $build_dir final $design.v]
