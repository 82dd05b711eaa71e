lassign $argv netlist_file plusargs_file

set file [open $netlist_file]
set text [read $file]
close $file

# INSTANCES
# Every cell instance is one statement of the flat netlist. Its output pins Q, Q_N, X and Y name the net
# that it drives. Spare flip-flops stand off the chains, with their scan pins tied, and are counted apart.
set drivers [dict create]
set scan_cells {}
set spare_cells {}
foreach statement [split $text ";"] {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body]} continue
    if {$master eq "module"} continue
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pins $pin [string trim $net]
    }
    set cell_master($name) $master
    set cell_pins($name) $pins
    foreach output {Q Q_N X Y} {
        if {[dict exists $pins $output]} {
            dict set drivers [dict get $pins $output] [list $name $output]
        }
    }
    if {[dict exists $pins SCD] && [string match spare_* $name]} {
        lappend spare_cells $name
    } elseif {[dict exists $pins SCD]} {
        lappend scan_cells $name
    }
}

# CHAINS
# Each chain is followed back from its scan output through buffers and inverters to the scan data pin of
# the flop before, until its scan input is reached.
set plusargs [list +scan_cells=[llength $scan_cells]]
set faults 0
set chained 0
set chain 0
while {[dict exists $drivers "scan_out\[$chain\]"]} {
    set net "scan_out\[$chain\]"
    set length 0
    set inverted 0
    set flops {}
    while {$net ne "scan_in\[$chain\]"} {
        if {[string match {scan_in*} $net]} {
            puts "chain $chain: reaches $net"
            incr faults
            break
        }
        if {![dict exists $drivers $net]} {
            puts "chain $chain: net $net has no driver"
            incr faults
            break
        }
        lassign [dict get $drivers $net] name pin
        set master $cell_master($name)
        set pins $cell_pins($name)
        if {[dict exists $pins SCD] && $pin in {Q Q_N}} {
            if {[info exists on_chain($name)]} {
                puts "chain $chain: $name is reached twice"
                incr faults
                break
            }
            set on_chain($name) $chain
            lappend flops $name
            incr length
            if {$pin eq "Q_N"} {
                set inverted [expr {!$inverted}]
            }
            set net [dict get $pins SCD]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [dict get $pins A]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
            set net [dict get $pins A]
        } else {
            puts "chain $chain: $net is driven by $master $name"
            incr faults
            break
        }
    }
    incr chained $length
    puts [format "chain %d  %5d flops  inverted %d  first %s  last %s" $chain $length $inverted \
        [lindex $flops end] [lindex $flops 0]]
    lappend plusargs +chain${chain}_length=$length +chain${chain}_inverted=$inverted
    incr chain
}

# Scan cells that no chain reaches are left to the simulation, which fails on them.
puts "$chain chains, $chained of [llength $scan_cells] scan cells chained, [llength $spare_cells] spare scan cells off the chains"

if {$chain == 0 || $faults} {
    puts "the chains cannot be traced"
    exit 1
}

set file [open $plusargs_file w]
puts $file [join $plusargs \n]
close $file
