source [file join [file dirname [info script]] common.tcl]

open_stage 3_pins

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# SWAP
# The kit's scan flops carry the plain flops' pins under the same names, so every connection moves across
# unchanged and SCE joins the scan enable. Until the chains are stitched SCD takes the flop's own Q, so
# that no endpoint is left unconstrained.
set swapped [dict create]
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_flops $plain]} continue
    set scan_master [$db findMaster [dict get $scan_flops $plain]]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${name}_q]
    }
    [$scan_inst findITerm SCD] connect [$output getNet]
    dict incr swapped "$plain -> [$scan_master getName]"
}

# REPORT
dict for {kind count} $swapped {
    puts [format "%-40s %6d" $kind $count]
}
foreach inst [$block getInsts] {
    if {[dict exists $scan_flops [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a plain flop"
    }
}

save_stage 4_scan
