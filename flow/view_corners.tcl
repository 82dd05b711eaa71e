# CORNERS
# A corner is named as the kit's cell Liberty file ends (slow_1p08V_125C).
proc corner_name {corner} {
    set library [dict get [list slow $::cell_lib fast $::fast_cell_lib] $corner]
    if {![regexp {_stdcell_(.+)\.lib$} [file tail $library] -> name]} {
        error "no corner in the name of $library"
    }
    return $name
}

proc read_corner_views {corner} {
    read_liberty [dict get [list slow $::cell_lib fast $::fast_cell_lib] $corner]
    foreach master $::macro_masters {
        read_liberty $::kit_views/sg13g2_sram/lib/${master}_[dict get $::macro_corners $corner].lib
    }
}

# CONSTRAINTS
# The model's arcs start and end at the block's pins, and the top brings its own drivers. The functional
# constraints are therefore read without their driving cells, which the model writer would otherwise count
# into every arc. Clocks are propagated through the built tree.
proc read_model_constraints {reader} {
    rename ::set_driving_cell ::functional_set_driving_cell
    proc ::set_driving_cell {args} {}
    set failed [catch {$reader $::func_sdc} message]
    rename ::set_driving_cell {}
    rename ::functional_set_driving_cell ::set_driving_cell
    if {$failed} {
        error $message
    }
    set_propagated_clock [all_clocks]
}
