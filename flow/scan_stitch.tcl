source [file join [file dirname [info script]] common.tcl]

open_stage 6_global

set block [ord::get_db_block]

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$port getNet]
}

# A tie cell or buffer left without loads once a chain output takes its port goes too.
proc remove_unloaded {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        odb::dbNet_destroy $net
        if {$driver eq ""} return
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} return
        set input [$driver findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        if {$net eq "NULL"} return
    }
}

# SCAN FLOPS BY DOMAIN
set scan_masters [dict values $scan_flops]
set domains [lsort -unique $scan_chain_clocks]
set total 0
foreach clock $domains {
    set flops($clock) {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops($clock) $inst
        }
    }
    incr total [llength $flops($clock)]
}
set all_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr all_flops }
}
if {$total != $all_flops} {
    error "$total of $all_flops scan flops belong to exactly one of the clocks $domains"
}

# CHAINS PER DOMAIN
# The chains are shared in proportion to each domain's flops, at least one each, and the chains left over
# go to the largest remainders. The SDC names the clock of every chain port, so a different share stops
# the flow here.
set given 0
set remainders {}
foreach clock $domains {
    set ideal [expr {$scan_chain_count * double([llength $flops($clock)]) / $total}]
    set share($clock) [expr {max(1, int($ideal))}]
    incr given $share($clock)
    lappend remainders [list $clock [expr {$ideal - int($ideal)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $scan_chain_count} break
    incr share([lindex $entry 0])
    incr given
}
foreach clock $domains {
    set planned [llength [lsearch -all $scan_chain_clocks $clock]]
    puts [format "%-5s %6d flops, %d chains in proportion, %d planned" $clock [llength $flops($clock)] $share($clock) $planned]
    if {$share($clock) != $planned} {
        error "$clock needs $share($clock) chains in proportion to its flops, the SDC and settings give $planned"
    }
}

# STITCH
set report [open [file join $build_dir reports scan_chains.rpt] w]
foreach clock $domains {
    set chains [lsearch -all $scan_chain_clocks $clock]

    # Sweep the domain's flops in bands from south to north, alternating west and east.
    set ordered {}
    foreach inst $flops($clock) {
        lassign [$inst getLocation] x y
        set band [expr {int([microns $y] / $scan_band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend ordered [list $band $key $inst]
    }
    set ordered [lmap entry [lsort -integer -index 1 $ordered] { set entry }]
    set ordered [lmap entry [lsort -integer -index 0 $ordered] { lindex $entry 2 }]

    set count [llength $ordered]
    set position 0
    foreach chain $chains {
        set first [expr {$position * $count / [llength $chains]}]
        set last [expr {($position + 1) * $count / [llength $chains] - 1}]
        incr position
        set members [lrange $ordered $first $last]

        # A chain must not end on a synchronizer's first stage, nor on a flop without reset, whose unknown
        # state would show on scan_out in functional use. The nearest other flop takes the end.
        for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
            set name [plain_name [lindex $members $index]]
            if {![regexp $synchronizer_first_stage $name] && ![regexp $reset_free_register $name]} break
        }
        if {$index < 0} {
            error "chain $chain holds only synchronizer stages and flops without reset"
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $members {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        set output [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
        set old [$output getNet]
        $output disconnect
        if {$old ne "NULL"} {
            remove_unloaded $old
        }
        $output connect $previous

        puts $report [format "chain %d %-5s %5d flops  first %s  last %s" $chain $clock [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}
close $report

# CHECKS
estimate_parasitics -placement
require_constrained [file join $build_dir reports scan_stitch_setup.rpt]

save_stage 7_stitch
