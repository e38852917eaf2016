source [file join [file dirname [info script]] settings.tcl]

read_lef $stack/tech.lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_IN)

# The extractor takes a via's resistance from its cut layer, which the technology LEF leaves
# at zero, so the cut layers get the values that the RC script gives the estimates (kohm there).
set file [open $stack/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000}]
  }
}
close $file

# the kit's own rules, as the block's sign-off extracts with them; the derived ones came out
# 6 ps slower on a 680 ps output path
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)
