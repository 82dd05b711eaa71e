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
        if {[regexp {^(Clock|Sequential|Combinational|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
                -> group internal switching leakage total]} {
            set parts($activity,$group) [list $internal $switching $leakage $total]
        }
    }
    close $file
    set cells_mw($activity) [expr {$power($activity,Total) - $power($activity,Macro)}]

    puts $report [format "power_%s_mw %.4f" $activity $cells_mw($activity)]
    puts $report [format "clock_%s_mw %.4f" $activity $power($activity,Clock)]
    puts $report [format "macro_%s_mw %.4f" $activity $power($activity,Macro)]
    puts $report [format "annotated_%s_pct %.2f (%d of %d pins)" $activity $annotated_pct($activity) \
        $annotated [expr {$annotated + $unannotated}]]

    # SPLIT
    # Each group is taken without its leakage, which is given once for all groups. The parts must add up to
    # the report's total, so that a group left out of the report or a misread line stops the check.
    foreach group {Clock Sequential Combinational Macro Total} {
        if {![info exists parts($activity,$group)]} {
            error "the $activity power report has no $group line"
        }
    }
    set leakage_mw 0.0
    set sum_mw 0.0
    foreach group {Clock Sequential Combinational Macro} {
        lassign $parts($activity,$group) internal switching leakage
        set dynamic_mw($group) [expr {($internal + $switching) * 1e3}]
        set leakage_mw [expr {$leakage_mw + $leakage * 1e3}]
        set sum_mw [expr {$sum_mw + $dynamic_mw($group)}]
    }
    set sum_mw [expr {$sum_mw + $leakage_mw}]
    set total_mw [expr {[lindex $parts($activity,Total) 3] * 1e3}]
    if {abs($sum_mw - $total_mw) > 0.001 * $total_mw + 1e-4} {
        error [format "the %s power parts add up to %.4f mW, the report's total is %.4f mW" $activity $sum_mw \
            $total_mw]
    }
    puts $report [format "split_%s_mw clock_tree %.4f registers %.4f logic %.4f sram %.4f leakage %.4f total %.4f" \
        $activity $dynamic_mw(Clock) $dynamic_mw(Sequential) $dynamic_mw(Combinational) $dynamic_mw(Macro) \
        $leakage_mw $total_mw]
}

# RATIO
# The specification's limit on idle standard-cell power, as a share of full load
set idle_limit 0.15
if {[info exists ::env(IDLE_POWER_LIMIT)]} {
    set idle_limit $::env(IDLE_POWER_LIMIT)
}
set ratio [expr {$cells_mw(idle) / $cells_mw(full)}]
puts $report [format "power_ratio %.4f (limit %.4f)" $ratio $idle_limit]

# TARGETS
# Standard-cell power in mW: idle as set at release 1.1, full load release 1.2's 22.40 mW, the bar since
# release 1.3
set idle_target 0.30
set full_target 22.40
puts $report [format "power_idle_target %.4f mW (at most %.2f)" $cells_mw(idle) $idle_target]
puts $report [format "power_full_target %.4f mW (at most %.2f)" $cells_mw(full) $full_target]

# An activity file that misses more than 5% of the pins leaves the figures incomplete.
set verdict pass
foreach activity {idle full} {
    if {$annotated_pct($activity) < 95.0} {
        puts $report "the $activity activity covers [format %.1f $annotated_pct($activity)]% of the pins"
        set verdict fail
    }
}
if {$ratio > $idle_limit || $cells_mw(idle) > $idle_target || $cells_mw(full) > $full_target} {
    set verdict fail
}
puts $report "power ratio $verdict"
close $report
