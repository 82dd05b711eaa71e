source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
read_libraries
read_db [file join $build_dir final $design.odb]
set block [ord::get_db_block]

# NETLIST
set physical_only [concat $filler_cells sg13g2_decap_4 sg13g2_decap_8]
write_verilog -remove_cells $physical_only [file join $views_dir $design.v]

# PARASITICS
# The kit has one set of extraction rules, at nominal. The sign-off times the slow corner with 12% more
# wire capacitance and the fast corner with 12% less, so each corner's SPEF scales the nominal extraction
# through its capacitance unit.
set rc_scale {slow 1.12 fast 0.88}
set nominal_spef [file join $views_dir nominal.spef]
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $nominal_spef

foreach {corner scale} $rc_scale {
    set source [open $nominal_spef]
    set target [open [file join $views_dir ${design}_$corner.spef] w]
    set unit_found 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF} $line]} {
            puts $target "*C_UNIT $scale PF"
            set unit_found 1
            break
        }
        puts $target $line
    }
    if {!$unit_found} {
        error "$nominal_spef has no capacitance unit of 1 PF in its header"
    }
    fcopy $source $target
    close $source
    close $target
}
file delete $nominal_spef

# ANTENNA FIGURES OF THE CELLS
# gate and diffusion area of every cell pin, from the kit's LEFs
proc read_antenna_figures {lef_file} {
    set file [open $lef_file]
    set master ""
    set pin ""
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set master [lindex $words 1] }
            PIN { set pin [lindex $words 1] }
            ANTENNAGATEAREA { dict set ::antenna_figures $master/$pin gate [lindex $words 1] }
            ANTENNADIFFAREA { dict set ::antenna_figures $master/$pin diffusion [lindex $words 1] }
        }
    }
    close $file
}

set antenna_figures {}
read_antenna_figures $cell_lef
foreach master $macro_masters {
    read_antenna_figures [macro_lef $master]
}

# ANTENNA FIGURES OF THE PORTS
# A port's gate area is that of every cell input on its net, and its diffusion area that of the driver and
# any diode on the net.
set port_antenna {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [[$port getNet] getITerms] {
        set pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $antenna_figures $pin]} {
            error "[$port getName] reaches $pin, which has no antenna figures in the kit's LEF"
        }
        if {[dict exists $antenna_figures $pin gate]} {
            set gate [expr {$gate + [dict get $antenna_figures $pin gate]}]
        }
        if {[dict exists $antenna_figures $pin diffusion]} {
            set diffusion [expr {$diffusion + [dict get $antenna_figures $pin diffusion]}]
        }
    }
    dict set port_antenna [$port getName] [list $gate $diffusion]
}

# ANTENNA FIGURES IN THE ABSTRACT
# The writer gives each figure at the layer where the net first reaches it, and again at every layer where
# it grows, so its largest value is the net's total. A figure that is missing or differs from the total is
# written anew, gate area at the pin's own layer and diffusion at the highest signal layer, which are the
# cautious sides for the top's antenna check.
set highest_signal_layer [lindex [split $signal_layers -] end]
set pins_changed 0

proc fix_antenna {lines pin_layer gate diffusion} {
    set changed 0
    foreach {keyword total layer} [list ANTENNAGATEAREA $gate $pin_layer ANTENNADIFFAREA $diffusion $::highest_signal_layer] {
        set largest 0.0
        foreach line $lines {
            set words [regexp -all -inline {[^\s;]+} $line]
            if {[lindex $words 0] eq $keyword} {
                set largest [expr {max($largest, [lindex $words 1])}]
            }
        }
        if {abs($largest - $total) <= 1e-4 + 1e-4 * $total} continue
        set changed 1
        set lines [lsearch -all -inline -not -regexp $lines "^\\s*$keyword\\s"]
        if {$total == 0} continue

        # LEF order: partial areas, diffusion, model, gate area, ratios
        set figure [format "    %s %.6f LAYER %s ;" $keyword $total $layer]
        if {$keyword eq "ANTENNADIFFAREA"} {
            set place [lsearch -regexp $lines {^\s*(ANTENNAMODEL|ANTENNAGATEAREA|ANTENNAMAX|PORT)}]
            set lines [linsert $lines $place $figure]
        } elseif {[set model [lsearch -regexp $lines {^\s*ANTENNAMODEL}]] >= 0} {
            set lines [linsert $lines [expr {$model + 1}] $figure]
        } else {
            set place [lsearch -regexp $lines {^\s*(ANTENNAMAX|PORT)}]
            set lines [linsert $lines $place "    ANTENNAMODEL OXIDE1 ;" $figure]
        }
    }
    incr ::pins_changed $changed
    return $lines
}

# ABSTRACT
set abstract_file [file join $views_dir ${design}_abstract.lef]
write_abstract_lef -bloat_occupied_layers $abstract_file
set file [open $abstract_file]
set lines [split [string trimright [read $file] \n] \n]
close $file
file delete $abstract_file

# The supply pins are the only shapes on TopMetal1, so that layer gets no obstruction. TopMetal2 belongs
# to the top and must be empty.
set fixed [list "# generated by make views"]
set in_obstruction 0
set skip_layer 0
set pin ""
set pin_layer ""
foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} $line]
    set keyword [lindex $words 0]
    if {[string match #* $keyword]} continue
    if {[lsearch -exact $words TopMetal2] >= 0} {
        error "the abstract has a shape on TopMetal2: [string trim $line]"
    }
    if {$keyword eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && $keyword eq "LAYER"} {
        set skip_layer [expr {[lindex $words 1] eq "TopMetal1"}]
        if {$skip_layer} continue
    } elseif {$in_obstruction && $keyword eq "END"} {
        set in_obstruction 0
        set skip_layer 0
    } elseif {$in_obstruction && $skip_layer} {
        continue
    }

    # each signal pin takes the figures of its net
    if {$keyword eq "PIN"} {
        set pin [lindex $words 1]
        set pin_lines {}
        set pin_layer ""
    }
    if {$pin eq ""} {
        lappend fixed $line
        continue
    }
    if {$keyword eq "LAYER" && $pin_layer eq ""} {
        set pin_layer [lindex $words 1]
    }
    lappend pin_lines $line
    if {$keyword ne "END" || [lindex $words 1] ne $pin} continue
    if {[dict exists $port_antenna $pin]} {
        set pin_lines [fix_antenna $pin_lines $pin_layer {*}[dict get $port_antenna $pin]]
    }
    lappend fixed {*}$pin_lines
    set pin ""
}
puts "abstract: antenna figures rewritten on $pins_changed of [dict size $port_antenna] signal pins"

set file [open [file join $views_dir $design.lef] w]
puts $file [join $fixed \n]
close $file
