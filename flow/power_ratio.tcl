source [file join [file dirname [info script]] common.tcl]

# TYPICAL CORNER
read_liberty $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty $kit_views/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db [file join $build_dir final $design.odb]
read_constraints $func_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit_platform/IHP_rcx_patterns.rules

# ACTIVITIES
# Standard-cell power is the total less the SRAMs, and the clock tree is counted with it. The tree above the
# clock gates is taken at the constraints' clock rates whatever the file says, so the bench runs both clocks
# at exactly those periods.
set report [open $::env(POWER_REPORT) w]
foreach activity {idle full} {
    read_saif -scope power_tb/dut $::env(POWER_[string toupper $activity]_SAIF)

    set annotation [file join [file dirname $::env(POWER_REPORT)] annotation_$activity.rpt]
    report_activity_annotation > $annotation
    set annotated 0
    set unannotated 0
    set file [open $annotation]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\w+)\s+(\d+)$} $line -> origin count]} {
            if {$origin eq "unannotated"} {
                set unannotated $count
            } else {
                incr annotated $count
            }
        }
    }
    close $file
    set annotated_pct($activity) [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]

    set power_file [file join [file dirname $::env(POWER_REPORT)] power_$activity.rpt]
    report_power -digits 4 > $power_file
    set file [open $power_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^(Total|Macro|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
            set power($activity,$group) [expr {$total * 1e3}]
        }
    }
    close $file
    set cells_mw($activity) [expr {$power($activity,Total) - $power($activity,Macro)}]

    puts $report [format "power_%s_mw %.4f" $activity $cells_mw($activity)]
    puts $report [format "clock_%s_mw %.4f" $activity $power($activity,Clock)]
    puts $report [format "macro_%s_mw %.4f" $activity $power($activity,Macro)]
    puts $report [format "annotated_%s_pct %.2f (%d of %d pins)" $activity $annotated_pct($activity) \
        $annotated [expr {$annotated + $unannotated}]]
}

# RATIO
# The specification's limit on idle standard-cell power, as a share of full load
set idle_limit 0.15
if {[info exists ::env(IDLE_POWER_LIMIT)]} {
    set idle_limit $::env(IDLE_POWER_LIMIT)
}
set ratio [expr {$cells_mw(idle) / $cells_mw(full)}]
puts $report [format "power_ratio %.4f (limit %.4f)" $ratio $idle_limit]

# An activity file that misses more than 5% of the pins leaves the figures incomplete.
set verdict pass
foreach activity {idle full} {
    if {$annotated_pct($activity) < 95.0} {
        puts $report "the $activity activity covers [format %.1f $annotated_pct($activity)]% of the pins"
        set verdict fail
    }
}
if {$ratio > $idle_limit} {
    set verdict fail
}
puts $report "power ratio $verdict"
close $report
