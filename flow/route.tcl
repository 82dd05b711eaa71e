source [file join [file dirname [info script]] common.tcl]

open_stage 10_global_route built

# FILL
# Plain fill cells go in ahead of detailed routing. The kit's decap cells break rule M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name [file join $build_dir reports route_placement.rpt]

# DETAILED ROUTE
detailed_route -output_drc [file join $build_dir reports route_drc.rpt]

# CHECKS
check_antennas -report_file [file join $build_dir reports antenna.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $build_dir reports routed_power_$net.rpt]
}

# The router's patches are lost once parasitics are extracted, so the layout is written first.
save_stage 11_route

# REPORTS
extract_parasitics -for_timing -ext_model_file $kit_platform/IHP_rcx_patterns.rules
set timing_report [file join $build_dir reports route_timing.rpt]
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 5 -format end >> $timing_report
}
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $timing_report
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report
