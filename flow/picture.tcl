source [file join [file dirname [info script]] settings.tcl]

read_lef $stack/tech.lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_PICTURE_DEF)

# wires and the grid are left out, since at this pitch the grid hides the cells; below about
# 0.25 um a pixel the cells are not drawn at all
set options {}
foreach kind {Signal Clock Power Ground} { lappend options -display_option [list Nets/$kind false] }
save_image -width 1000 {*}$options $::env(FLOW_PICTURE)
