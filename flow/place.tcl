source [file join [file dirname [info script]] common.tcl]
open_stage $::env(FLOW_IN)
set out $::env(FLOW_OUT)

# every port that switches gets a buffer, the scan enable its tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
foreach clock {clk_core clk_pb} {
  report_checks -path_delay max -group_path_count 5 -path_group $clock -fields {slew capacitance fanout} \
    > $out/paths_$clock.txt
  set worst [lindex [find_timing_paths -path_group $clock -sort_by_slack] 0]
  puts [format "worst setup slack %s %.1f ps" $clock [expr {[$worst slack] * 1e12}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

save_stage 7_place
write_verilog $out/7_place.v
