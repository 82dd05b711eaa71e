source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)

# The constraints are read as behind the clock tree, so the port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_libraries
read_db [file join $build_dir final $design.odb]
read_constraints [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
write_sdc -digits 4 [file join $views_dir ${design}_$mode.sdc]
