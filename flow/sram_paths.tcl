source [file join [file dirname [info script]] common.tcl]

# The SRAMs' own paths on a routed stage, extracted as the routed repair reads them: before the repair
# (11_route) no hold cell pads them yet, which the clock plan's windows are derived from.
set stage [expr {[info exists ::env(SRAM_PATHS_STAGE)] ? $::env(SRAM_PATHS_STAGE) : "11_route"}]
open_stage $stage built
read_corner_parasitics sram_paths

proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

foreach corner {slow fast} {
    set times {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getType] ne "BLOCK"} {
            lappend times [arrival $pin $corner]
        }
    }
    set mean($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set report [open [file join $build_dir reports sram_paths_$stage.rpt] w]
puts $report "SRAM paths of $stage (ns): clock against the clk registers' mean, worst slacks, worst hold start"
puts $report [format "%-5s %7s %7s %7s %7s %7s %7s %7s  %s" sram clk_slow clk_fast read in_setup hold_fast \
    hold_slow start_clk "worst hold at the fast corner"]
foreach {label master path place orientation} $macro_plan {
    set name [get_full_name [sta::db_to_sta_inst [find_macro $label]]]
    set clock [get_pins $name/A_CLK]
    set read [get_property [find_timing_paths -from [get_cells $name] -path_delay max -scene slow] slack]
    set setup [get_property [find_timing_paths -to [get_pins $name/A_*] -path_delay max -scene slow] slack]
    set hold_path [find_timing_paths -to [get_pins $name/A_*] -path_delay min -scene fast]
    set hold_fast [get_property $hold_path slack]
    set hold_slow [get_property [find_timing_paths -to [get_pins $name/A_*] -path_delay min -scene slow] slack]
    set start [get_full_name [get_property $hold_path startpoint]]
    set start_clock [get_pins -quiet [file dirname $start]/CLK]
    set start_at [expr {$start_clock eq "" ? "port" : [format %+.3f [expr {[arrival $start_clock fast] - $mean(fast)}]]}]
    puts $report [format "%-5s %+7.3f %+7.3f %7.3f %7.3f %7.3f %7.3f %7s  %s -> %s" $label \
        [expr {[arrival $clock slow] - $mean(slow)}] [expr {[arrival $clock fast] - $mean(fast)}] \
        $read $setup $hold_fast $hold_slow $start_at $start [get_full_name [get_property $hold_path endpoint]]]
}
close $report
