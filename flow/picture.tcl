source [file join [file dirname [info script]] settings.tcl]

read_lef $stack/tech.lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_PICTURE_DEF)

# wires, the grid and the fill are left out, since at this pitch they hide the cells; below
# about 0.25 um a pixel the cells are not drawn at all
set options {}
foreach kind {Signal Clock Power Ground} { lappend options -display_option [list Nets/$kind false] }
lappend options -display_option [list {Instances/Physical/Fill cell} false]
save_image -width 1000 {*}$options $::env(FLOW_PICTURE)
