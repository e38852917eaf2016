source [file join [file dirname [info script]] settings.tcl]

read_lef $stack/tech.lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_PICTURE_DEF)

# rails and signal wires are left out, so that macros, grid and cells show
set options {}
foreach layer {M1 M2 M3 M4} { lappend options -display_option [list Layers/$layer false] }
lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
save_image -width 640 {*}$options $::env(FLOW_PICTURE)
