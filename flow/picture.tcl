source [file join [file dirname [info script]] common.tcl]

read_layout_views
read_def [file join $build_dir layout 8_placed.def]

# Cells and macros under the SRAM stripes and TopMetal1 straps, without the rails and signal pins.
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$hidden [file join $build_dir placed.png]
