# Hold cells of the routed block by the endpoint they pad: each hold cell's worst hold path at the fast
# corner, on the routed repair's parasitics, names its start and end.
source [file join [file dirname [info script]] common.tcl]

read_corner_libraries
set ::clock_tree_built 1
read_db [file join $build_dir final $design.odb]
read_constraints $func_sdc
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir layout eco_$corner.spef]
}

# a register is free-running when no clock gate lies between its clock pin and the port
proc free_running {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 1 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *gcp* $master]} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 1
}

set classes {sram port free_to_gated scan other unpadded}
foreach class $classes { set count($class) 0 }
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
    if {![regexp {(^|[./])hold[0-9]+$} [$inst getName]]} continue
    incr cells
    set output [sta::db_to_sta_pin [$inst findITerm X]]
    set path [find_timing_paths -through $output -path_delay min -scene fast]
    if {$path eq ""} {
        incr count(unpadded)
        continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    # a port's pin belongs to the top, which has no database instance
    set end_inst [sta::sta_to_db_inst [$end instance]]
    set start_inst [sta::sta_to_db_inst [$start instance]]
    set end_cell [$end instance]
    set start_cell [$start instance]
    if {$end_inst ne "NULL" && [[$end_inst getMaster] getType] eq "BLOCK"} {
        incr count(sram)
    } elseif {$end_inst eq "NULL" || $start_inst eq "NULL"} {
        incr count(port)
    } elseif {[get_property $end lib_pin_name] eq "SCD"} {
        incr count(scan)
    } else {
        set start_clock [get_pins -quiet [get_full_name $start_cell]/CLK]
        set end_clock [get_pins -quiet [get_full_name $end_cell]/CLK]
        if {$start_clock ne "" && $end_clock ne "" && [free_running $start_clock] && ![free_running $end_clock]} {
            incr count(free_to_gated)
        } else {
            incr count(other)
        }
    }
}

set report [open [file join $build_dir reports hold_census.rpt] w]
puts $report "Hold cells of the final database by the endpoint of their worst hold path (fast corner): $cells"
foreach {class label} {
    sram "SRAM inputs" port "port paths" free_to_gated "free-running clk to gated registers"
    scan "scan data inputs (SCD)" other "other register paths" unpadded "on no hold path"
} {
    puts $report [format "  %-40s %6d" $label $count($class)]
}
close $report
