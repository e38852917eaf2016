source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners $::env(FLOW_IN)
set out $::env(FLOW_OUT)

foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route
lassign [split $routing_layers -] bottom top
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $out/antenna.rpt

save_stage 10_detailed_route
