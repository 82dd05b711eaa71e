source [file join [file dirname [info script]] common.tcl]

open_stage 9_cts built

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -congestion_report_file [file join $build_dir reports congestion.rpt]

# TIMING REPAIR
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Setup repair runs only on a miss: with every end met it still resized cells down and then buffered
# 1,017 nets again for the slews that followed (record 18).
if {[worst_slack -max] < 0} {
    global_route -start_incremental
    repair_timing -setup
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $build_dir reports congestion.rpt]
}

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file [file join $build_dir reports antenna_global.rpt]
check_placement -verbose -report_file_name [file join $build_dir reports global_route_placement.rpt]

# REPORTS
estimate_parasitics -global_routing
require_constrained [file join $build_dir reports global_route_setup.rpt]
set timing_report [file join $build_dir reports global_route_timing.rpt]
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 5 -format end >> $timing_report
}
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

save_stage 10_global_route
