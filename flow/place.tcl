source [file join [file dirname [info script]] common.tcl]
open_stage $::env(FLOW_IN)
set out $::env(FLOW_OUT)

# every port that switches gets a buffer, the scan enable its tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
with_scan_enable_free { repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length }
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Each port's buffer stays at its pin from here on: firm cells are left where they stand by the
# later repairs' cell moves and by legalization. The repair after the clock tree moved
# res_ready's buffer 24 um inside the block (run r16o), a wire that the hand-off views lump into
# the port's pin load; held firm, it stayed at its pin (run r16r). The finish stage places them
# as any other cell again.
set port_buffers [port_buffers]
foreach inst $port_buffers { $inst setPlacementStatus FIRM }
puts "place: [llength $port_buffers] port buffers held at their places"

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
with_scan_enable_free { report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt }

# static drop on the feed points, with the default activity of the timer and each macro's
# estimated power added to its own; a first look, the sign-off judges it on the workload
check_power_grid -net VDD
check_power_grid -net VSS
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_corner]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + [dict get $macro_power $master]}]
  }
}
report_power > $out/power.txt
set supply $slow_supply
foreach net {VDD VSS} {
  set file [open $out/$net.sources w]
  foreach point [feed_points] {
    lassign $point rail x y
    if {$rail eq $net} { puts $file "$x, $y, 1.0, [expr {$net eq "VDD" ? $supply : 0.0}]" }
  }
  close $file
  analyze_power_grid -net $net -vsrc $out/$net.sources -voltage_file $out/$net.voltage.csv
}

save_stage 7_place
write_verilog $out/7_place.v
