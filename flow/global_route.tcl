source [file join [file dirname [info script]] common.tcl]

open_stage 9_cts built

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -congestion_report_file [file join $build_dir reports congestion.rpt]

# ROUTED WIRE VALUES
# The routed repair reads the slow corner's wires at 1.12 times the nominal capacitance and with the LEF's
# via resistance. With the platform's values the estimates here read the lanes' bin-select paths 0.3 ns
# better than that, and the routed repair buffered them (record 21). The slow corner's estimates take the
# same scale and vias.
set routed_capacitance_scale 1.12
set file [open $kit_platform/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -corner slow -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $routed_capacitance_scale}]
    }
}
close $file
foreach {layer ohms} [cut_resistances] {
    set_layer_rc -corner slow -via $layer -resistance [expr {$ohms / 1000.0}]
}

# TIMING REPAIR
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Setup repair keeps the routed repair's margin and 0.10 ns more for the detours that detailed routing adds,
# so that the routed repair is left with single ends (record 21).
set global_route_setup_margin 0.60
if {[worst_slack -max] < $global_route_setup_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $global_route_setup_margin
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
