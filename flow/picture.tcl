source [file join [file dirname [info script]] settings.tcl]

read_lef $stack/tech.lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_PICTURE_DEF)

# wires, the grid and the fill are left out, since at this pitch they hide the cells; above
# about 0.25 um a pixel the cells are not drawn at all, so the image gets 0.2 um a pixel
set die [[ord::get_db_block] getDieArea]
set width [expr {int(ceil([$die dx] / ([[ord::get_db_block] getDbUnitsPerMicron] * 0.2)))}]
set options {}
foreach kind {Signal Clock Power Ground} { lappend options -display_option [list Nets/$kind false] }
lappend options -display_option [list {Instances/Physical/Fill cell} false]
save_image -width $width {*}$options $::env(FLOW_PICTURE)
