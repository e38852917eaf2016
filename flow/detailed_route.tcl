source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners $::env(FLOW_IN)
set out $::env(FLOW_OUT)

# the global routes of the stage before are kept in its database
lassign [split $routing_layers -] bottom top
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $out/antenna.rpt

save_stage 10_detailed_route
