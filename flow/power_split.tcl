source [file join [file dirname [info script]] common.tcl]

# POWER BY INSTANCE AND CLOCK STRUCTURE
# The same corner, database, parasitics and activity files as the power check. For each activity the power of
# every instance is written, and once the clock network: every buffer and gate from the clock ports down, with
# its driver, level, place and the routed length of the net that it drives, and every sink under it.
# flow/power_split.py reads these files.
read_liberty $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty $kit_views/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
# POWER_STAGE names an earlier stage of the build, or a database by its path, which is then timed on
# estimated wires.
set stage_db [file join $build_dir final $design.odb]
if {[info exists ::env(POWER_STAGE)]} {
    set stage_db $::env(POWER_STAGE)
    if {![string match *.odb $stage_db]} {
        set stage_db [stage_db $stage_db]
    }
}
read_db $stage_db
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
set_routing_layers -signal $signal_layers
set routed [expr {![info exists ::env(POWER_STAGE)]}]
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $kit_platform/IHP_rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set out_dir $::env(POWER_SPLIT_DIR)
file mkdir $out_dir
set block [ord::get_db_block]

# CLOCK NETWORK
# Walked from each clock port through buffers, inverters and clock gates. Wire length is the routed length
# where the net is routed, else half the perimeter of its pins' box.
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] / 1000.0}]
    }
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / 1000.0}]
}

set file [open [file join $out_dir clock_tree.tsv] w]
puts $file "kind\tname\tmaster\tparent\tlevel\tx_um\ty_um\tnet\tnet_um\tloads"
foreach port {clk pclk} {
    set pending [list [list [[$block findBTerm $port] getNet] $port 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parent level
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            lassign [$inst getLocation] x y
            if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] ||
                [string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
                set kind [expr {[string match *gcp* $master] ? "gate" : "buffer"}]
                if {$kind eq "gate" && [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
                    # the enable of a gate is data
                    continue
                }
                set output ""
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        set output [$out getNet]
                    }
                }
                set loads [expr {[llength [$output getITerms]] - 1}]
                puts $file [format "%s\t%s\t%s\t%s\t%d\t%.2f\t%.2f\t%s\t%.1f\t%d" $kind [$inst getName] $master \
                    $parent [expr {$level + 1}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$output getName] \
                    [net_length $output] $loads]
                lappend pending [list $output [$inst getName] [expr {$level + 1}]]
            } else {
                puts $file [format "sink\t%s\t%s\t%s\t%d\t%.2f\t%.2f\t%s\t%.1f\t0" [$inst getName] $master $parent \
                    [expr {$level + 1}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [[$iterm getMTerm] getName] \
                    [net_length $net]]
            }
        }
    }
    # the port's own net
    set net [[$block findBTerm $port] getNet]
    puts $file [format "port\t%s\t-\t-\t0\t0\t0\t%s\t%.1f\t%d" $port [$net getName] [net_length $net] \
        [llength [$net getITerms]]]
}
close $file

# LOGIC BY UNIT
# The flat netlist names registers and SRAMs by their unit, logic cells mostly not. Each cell is written with
# every unit whose registers or SRAMs its output reaches before a register, and output ports count as the
# unit "ports"; flow/power_split.py shares its power among them.
proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return top
}
set endpoints [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && [$master getType] ne "BLOCK"} continue
    set unit [unit_of [plain_name $inst]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        dict lappend endpoints $unit "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
}
set file [open [file join $out_dir units.tsv] w]
foreach unit [lsort [dict keys $endpoints]] {
    foreach cell [get_fanin -to [get_pins [dict get $endpoints $unit]] -flat -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
            puts $file "[get_full_name $cell]\t$unit"
        }
    }
}
foreach cell [get_fanin -to [get_ports -filter "direction == output" *] -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
        puts $file "[get_full_name $cell]\tports"
    }
}
close $file

# POWER BY INSTANCE
foreach activity {idle full} {
    read_saif -scope power_tb/dut $::env(POWER_[string toupper $activity]_SAIF)
    report_power -digits 4 > [file join $out_dir power_$activity.rpt]
    report_power -instances [get_cells *] -digits 8 > [file join $out_dir instances_$activity.rpt]
}
