source [file join [file dirname [info script]] common.tcl]

read_layout_views
read_def $::env(PICTURE_DEF)

# The placed picture shows cells and macros under the Metal5 and TopMetal1 straps, the routed one the
# signal wires on Metal2 to Metal5.
set hidden {}
foreach layer $::env(PICTURE_HIDDEN) {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$hidden $::env(PICTURE)
