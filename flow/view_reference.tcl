source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] view_corners.tcl]

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set target $::env(VIEW_TARGET)

# DESIGN
# The routed block is timed flat with its netlist and the corner's SPEF. The model is timed as the only
# instance of a top that has the block's ports.
read_corner_views $corner
if {$target eq "block"} {
    read_verilog [file join $views_dir $design.v]
    link_design $design
} else {
    read_liberty [file join $views_dir ${design}_$corner.lib]
    set file [open [file join $views_dir $design.v]]
    set text [read $file]
    close $file
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $text]
    set ports {}
    foreach declaration $declarations {
        lappend ports [lindex [regexp -all -inline {[^\s;]+} $declaration] end]
    }
    if {![llength $ports]} {
        error "no port declarations in [file join $views_dir $design.v]"
    }
    set wrapper [file join $views_dir model_top_$corner.v]
    set file [open $wrapper w]
    puts $file "module model_top ([join $ports {, }]);"
    foreach declaration $declarations {
        puts $file "  [string trim $declaration]"
    }
    puts $file "  $design u_block ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design model_top
}

read_model_constraints read_sdc
if {$target eq "block"} {
    read_spef [file join $views_dir ${design}_$corner.spef]
    report_parasitic_annotation
}

# IDEAL PORTS
# Every compared port has a delay of zero to its own clock and the clocks have no uncertainty, so that each
# figure is the block's own share of the cycle.
set_clock_uncertainty 0 [all_clocks]
set input_ports {
    smp_valid     clk
    smp_data[0]   clk
    smp_data[39]  clk
    apb_psel      pclk
    apb_pwdata[0] pclk
}
set output_ports {
    hop_valid     clk
    hop_freq[0]   clk
    res_tvalid    clk
    res_tdata[0]  clk
    apb_pready    pclk
}
foreach {port clock} $input_ports {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $output_ports {
    set_output_delay 0 -clock $clock [get_ports $port]
}

# FIGURES
# For an input, setup = data path - clock insertion + library setup, and hold = clock insertion - data path
# + library hold, as the model states them. For an output, the clock-to-output delay is the arrival at the
# port, clock insertion included.
proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

proc worst_end {from_to port clock delay} {
    set worst ""
    foreach path_end [find_timing_paths $from_to [get_ports $port] -path_delay $delay -group_path_count 50] {
        if {[$path_end is_unconstrained]} continue
        set path_clock [$path_end target_clk]
        if {$path_clock eq "NULL" || [get_name $path_clock] ne $clock} continue
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        error "no $delay path of $clock through $port"
    }
    return $worst
}

# The launching register's clock pin follows the path's start in its list of pins.
proc launch_insertion {path_end delay} {
    set path [$path_end path]
    set pins [$path pins]
    set start [lsearch -exact $pins [[$path start_path] pin]]
    if {$start < 0 || $start + 1 >= [llength $pins]} {
        error "no clock pin before [get_full_name [[$path start_path] pin]]"
    }
    set clock_pin [lindex $pins [expr {$start + 1}]]
    return [expr {[get_property $clock_pin arrival_${delay}_rise] * 1e-9}]
}

set report [open [file join $views_dir timing_${target}_$corner.txt] w]
foreach {port clock} $input_ports {
    foreach {check delay} {setup max hold min} {
        set path_end [worst_end -from $port $clock $delay]
        set data [$path_end data_arrival_time]
        set insertion [$path_end target_clk_delay]
        set library [$path_end margin]
        if {$check eq "setup"} {
            set value [expr {$data - $insertion + $library}]
        } else {
            set value [expr {$insertion - $data + $library}]
        }
        puts $report "$check $port $clock [ns $value] data [ns $data] insertion [ns $insertion] library [ns $library]"
    }
}
foreach {port clock} $output_ports {
    foreach {check delay} {output_max max output_min min} {
        set path_end [worst_end -to $port $clock $delay]
        set arrival [$path_end data_arrival_time]
        set insertion [launch_insertion $path_end $delay]
        puts $report "$check $port $clock [ns $arrival] data [ns [expr {$arrival - $insertion}]] insertion [ns $insertion] library 0.0000"
    }
}
close $report
