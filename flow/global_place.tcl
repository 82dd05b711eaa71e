source [file join [file dirname [info script]] common.tcl]

open_stage 5_power

global_placement -timing_driven -density $place_density

# CHECKS
estimate_parasitics -placement
require_constrained [file join $build_dir reports global_place_setup.rpt]
report_worst_slack -max
report_tns

save_stage 6_global
