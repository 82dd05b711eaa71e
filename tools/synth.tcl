set out_dir $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner comes first because it sets the units, and the macros come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops stay out of the netlist, so that the layout's scan swap finds only plain flops and no scan mux
# is taken for an enable. Clock gates come only from the RTL's wrapper.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# RULES
# Registers keep their names and polarity, so that equivalence and the RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)
link_design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# High effort builds the netlist twice and keeps the better; at this size it takes about 90 s.
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$::env(SYNTH_TOP).v

# REPORTS
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_cell_usage -flat > $out_dir/cells.rpt

# CELL COUNT
# Logic cells exclude macros, buffers and tie cells, because layout rebuilds the buffering anyway.
set counts [dict create total 0 macros 0 buffers 0 ties 0 registers 0 clock_gates 0]
set report [open $out_dir/cells.rpt]
foreach line [split [read $report] \n] {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} continue
    lassign $line count area cell
    switch -glob -- $cell {
        RM_IHPSG13_* { dict incr counts macros $count }
        sg13g2_buf_* { dict incr counts buffers $count }
        sg13g2_tie* { dict incr counts ties $count }
        sg13g2_dfrbp* -
        sg13g2_sdf* { dict incr counts registers $count }
        sg13g2_slgcp_1 { dict incr counts clock_gates $count }
    }
    if {[string match sg13g2_* $cell] || [string match RM_* $cell]} { dict incr counts total $count }
}
close $report
dict set counts logic [expr {[dict get $counts total] - [dict get $counts macros] - [dict get $counts buffers] - [dict get $counts ties]}]

set summary [open $out_dir/counts.txt w]
dict for {name value} $counts {
    puts $summary [format "%-12s %8d" $name $value]
}
close $summary
puts "logic cells [dict get $counts logic], registers [dict get $counts registers], buffers [dict get $counts buffers], ties [dict get $counts ties]"
