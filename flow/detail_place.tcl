source [file join [file dirname [info script]] common.tcl]

open_stage 7_spares

# The root gate and its enable flop keep their places and sizes from here on.
set_dont_touch [get_cells {u_root_gate.u_cell root_enable*}]

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# LEGALIZE
# The spare cells are fixed where legalization puts them.
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# SETUP REPAIR
# Repair keeps a margin, because setup reads worse again at global route. Buffers are kept, because with
# their removal the repaired design timed worse in full than before repair, and the whole repair was undone.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [file join $build_dir reports placement.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $build_dir reports placed_power_$net.rpt]
}

# TIMING
estimate_parasitics -placement
require_constrained [file join $build_dir reports detail_place_setup.rpt]
set timing_report [file join $build_dir reports placed_timing.rpt]
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

save_stage 8_placed
