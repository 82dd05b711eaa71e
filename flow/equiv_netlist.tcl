source [file join [file dirname [info script]] common.tcl]

# The stitched netlist after global placement by default; EQUIV_STAGE=final takes the routed block.
read_libraries
if {[info exists ::env(EQUIV_STAGE)] && $::env(EQUIV_STAGE) eq "final"} {
    read_db [file join $build_dir final $design.odb]
} else {
    read_db [stage_db 7_stitch]
}

# The scan outputs carry the chains' last flops, where the RTL ties them low, so the netlist for the
# equivalence check leaves them out, as the reference does. Fill and decap cells have no function.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}

set out_dir $::env(EQUIV_NETLIST_DIR)
file mkdir $out_dir
write_verilog -remove_cells [concat $filler_cells sg13g2_decap_4 sg13g2_decap_8] [file join $out_dir $design.v]
