source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. tools layout.tcl]
set_thread_count $thread_count

# STAGE FILES
proc stage_db {stage} {
    return [file join $::build_dir layout $stage.odb]
}

# Placement times the slow corner with ideal clocks. The clock tree stage adds the fast corner for hold, and
# the stages behind it also take the tree's latencies.
proc open_stage {stage {view ideal}} {
    if {$view eq "ideal"} {
        read_libraries
    } else {
        read_corner_libraries
    }
    if {$view eq "built"} {
        set ::clock_tree_built 1
    }
    read_db [stage_db $stage]
    read_constraints $::func_sdc
    source $::kit_platform/setRC.tcl
    set_routing_layers -signal $::signal_layers
}

proc save_stage {stage} {
    write_db [stage_db $stage]
    write_def [file join $::build_dir layout $stage.def]
}

# VIEWS
proc read_libraries {} {
    read_liberty $::cell_lib
    foreach master $::macro_masters {
        read_liberty $::kit_views/sg13g2_sram/lib/${master}_[dict get $::macro_corners slow].lib
    }
}

# Behind the clock tree hold is repaired and reported at both corners.
proc read_corner_libraries {} {
    define_corners slow fast
    read_liberty -corner slow $::cell_lib
    read_liberty -corner fast $::fast_cell_lib
    foreach corner {slow fast} {
        foreach master $::macro_masters {
            read_liberty -corner $corner $::kit_views/sg13g2_sram/lib/${master}_[dict get $::macro_corners $corner].lib
        }
    }
}

proc read_layout_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::macro_masters {
        read_lef [macro_lef $master]
    }
}

# An SRAM's LEF comes from the platform where it has one, else from the kit.
proc macro_lef {master} {
    set lef $::kit_platform/lef/$master.lef
    if {![file exists $lef]} {
        set lef $::kit_views/sg13g2_sram/lef/$master.lef
    }
    return $lef
}

# CONSTRAINTS
# A pattern that matches nothing stops the flow, because the timer would only warn and drop the constraint.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options} {
                foreach pattern $patterns {
                    if {[llength [::loose_QUERY {*}$options $pattern]] == 0} {
                        error "QUERY $pattern matches nothing"
                    }
                }
            }
            return [::loose_QUERY {*}$args]
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "$sdc: $message"
    }
}

# An unclocked register, a port without a delay or an untimed endpoint stops the flow. Behind the tree the
# router's timer also lists an input port that drives nothing once its delay counts from a reference pin
# (apb_paddr[1:0], unused by word addressing). OpenROAD's timer does not, and such ports are passed over.
proc require_constrained {report} {
    check_setup -verbose > $report
    set unloaded {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] eq "INPUT" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] == 0} {
            lappend unloaded [$port getName]
        }
    }
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set faults 0
    set listed -1
    foreach line [concat $lines Warning:] {
        set name [string trim $line]
        if {[string match Warning:* $line]} {
            if {$listed == 0} { incr faults }
            set listed 0
        } elseif {$name ne ""} {
            incr listed
            if {$name ni $unloaded} { incr faults }
        }
    }
    if {$faults} {
        error "timing setup is incomplete, see $report"
    }
}

# QUERIES
proc find_macro {name} {
    foreach {label master path place orientation} $::macro_plan {
        if {$label ne $name} continue
        set pattern "^[join $path {[./]}]\$"
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain_name $inst]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "macro $name ($master [join $path /]) matches [llength $found] instances"
        }
        return [lindex $found 0]
    }
    error "macro $name is not in the floorplan table"
}

# the instance name as the timer spells it, without the database's escapes
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

# MACRO LEGALITY
# Every macro sits inside the core, flush with its own edge, in its planned orientation, and keeps the
# channel to every other macro.
proc macro_faults {} {
    set core [[ord::get_db_block] getCoreArea]
    set faults {}
    set boxes {}
    foreach {name master path place orientation} $::macro_plan {
        set inst [find_macro $name]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ne $orientation} {
            lappend faults "$name is [$inst getOrient], planned $orientation"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        set side [dict get {north yMax south yMin east xMax west xMin} $place]
        if {[$box $side] != [$core $side]} {
            lappend faults "$name is not flush with the $place core edge"
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set least [dbu $::macro_channel]
    foreach {name box} $boxes {
        foreach {other other_box} $boxes {
            if {[string compare $name $other] >= 0} continue
            lassign $box x0 y0 x1 y1
            lassign $other_box u0 v0 u1 v1
            set gap [expr {max($u0 - $x1, $x0 - $u1, $v0 - $y1, $y0 - $v1)}]
            if {$gap < $least} {
                lappend faults [format "%s and %s are %.2f um apart" $name $other [microns $gap]]
            }
        }
    }
    return $faults
}

# PARASITICS
# cut layers of the technology LEF with their resistance per cut
proc cut_resistances {} {
    set found {}
    set layer ""
    set cut 0
    set file [open $::tech_lef]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            lappend found $layer $ohms
            set cut 0
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $file
    if {[llength $found] == 0} {
        error "$::tech_lef gives no cut layer a resistance"
    }
    return $found
}

# The sign-off extracts with the kit's nominal rules and takes the slow corner's wires as that capacitance
# times 1.12 and the fast corner's times 0.88. The repair reads the same, because the nominal extraction
# alone left paths up to 0.3 ns better than the sign-off saw them.
proc read_corner_parasitics {{prefix eco}} {
    # The platform's wire values give each via a ten-thousandth of the technology LEF's resistance, for the
    # estimates. Extraction takes the LEF's, as the sign-off does: with the platform's, hold at the fast
    # corner read up to 0.08 ns better on paths through the long nets of the gated tree.
    foreach {layer ohms} [cut_resistances] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::kit_platform/IHP_rcx_patterns.rules
    set nominal_spef [file join $::build_dir layout ${prefix}_nominal.spef]
    write_spef $nominal_spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set source [open $nominal_spef]
        set corner_spef [file join $::build_dir layout ${prefix}_$corner.spef]
        set target [open $corner_spef w]
        set scaled 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF} $line]} {
                set line "*C_UNIT $scale PF"
                incr scaled
            }
            puts $target $line
        }
        close $source
        close $target
        if {$scaled != 1} {
            error "$nominal_spef has no capacitance unit of 1 PF in its header"
        }
        read_spef -corner $corner $corner_spef
    }

    # Port delays count from the register nearest the mean clock arrival, which the sign-off picks on the
    # extracted wires. Picked on the estimated wires, it was a pclk register 0.1 ns late at the fast corner,
    # which hid a hold slack of 0.012 ns on the APB inputs. The loads in the constraints then need the
    # parasitics again.
    read_constraints $::func_sdc
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $::build_dir layout ${prefix}_$corner.spef]
    }
}

# SPARE CELLS
# Hard blockages and macros with their halos, as boxes in database units.
proc blocked_areas {} {
    set found {}
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            set area [$blockage getBBox]
            lappend found [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
        }
    }
    set halo [dbu $::macro_halo]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set area [$inst getBBox]
            lappend found [list [expr {[$area xMin] - $halo}] [expr {[$area yMin] - $halo}] \
                [expr {[$area xMax] + $halo}] [expr {[$area yMax] + $halo}]]
        }
    }
    return $found
}

# Points of the standard-cell rows on a grid of about the step, clear of blocked areas, as a flat x y list.
proc row_points {step} {
    set found {}
    set blocked [blocked_areas]
    set pitch [dbu $step]
    set rows [[ord::get_db_block] getRows]
    set level_step [expr {max(1, int(round($step / [microns [[[lindex $rows 0] getBBox] dy]])))}]
    set levels [lsort -integer -unique [lmap row $rows {[$row getBBox] yMin}]]
    set taken {}
    for {set level 0} {$level < [llength $levels]} {incr level $level_step} {
        dict set taken [lindex $levels $level] 1
    }
    foreach row $rows {
        set box [$row getBBox]
        if {![dict exists $taken [$box yMin]]} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax]} {incr x $pitch} {
            set free 1
            foreach area $blocked {
                lassign $area x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend found $x $y
            }
        }
    }
    return $found
}
