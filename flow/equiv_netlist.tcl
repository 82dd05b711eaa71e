source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [stage_db 7_stitch]

# The scan outputs carry the chains' last flops, where the RTL ties them low, so the netlist for the
# equivalence check leaves them out, as the reference does.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}

set out_dir $::env(EQUIV_NETLIST_DIR)
file mkdir $out_dir
write_verilog [file join $out_dir $design.v]
