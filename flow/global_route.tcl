source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners $::env(FLOW_IN)
set out $::env(FLOW_OUT)

foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $out/congestion.rpt

estimate_parasitics -global_routing
report_stage $out
file rename -force $out/paths_clk_core.txt $out/paths_clk_core_before.txt

# repair on the routes' wires, then the changed nets are routed again
global_route -start_incremental
with_scan_enable_free { repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length }
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage $out
save_stage 9_global_route
