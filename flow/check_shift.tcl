source [file join [file dirname [info script]] common.tcl]

# The shift constraints must match the stitched design as fully as the functional ones.
read_libraries
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [stage_db 8_placed]}]
read_constraints $shift_sdc
source $kit_platform/setRC.tcl
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
require_constrained [file join $build_dir reports shift_setup.rpt]
report_worst_slack -max
report_worst_slack -min
