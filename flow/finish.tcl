source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners $::env(FLOW_IN)
set out $::env(FLOW_OUT)
set final [file join [file dirname $out] final]
file mkdir $final

# the ports' buffers, held since placement, are placed cells again in the final layout
foreach inst [port_buffers] {
  if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}

# fill every gap in the rows; the taps stay where they are
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# the router's patches are kept only in what is written before extraction
save_stage 13_finish
write_verilog $out/13_finish.v
write_db $final/$::env(FLOW_TOP).odb
write_def $final/$::env(FLOW_TOP).def
write_verilog $final/$::env(FLOW_TOP).v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $stack/rcx_patterns.rules
write_spef $final/$::env(FLOW_TOP).spef
read_spef $final/$::env(FLOW_TOP).spef
report_stage $out
