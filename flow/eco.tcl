source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners $::env(FLOW_IN)
set out $::env(FLOW_OUT)

proc extract_and_read {out name} {
  global stack
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $stack/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
}

proc worst_slacks {} {
  set slacks {}
  foreach {corner check} {slow max fast min slow min} {
    set path [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
    lappend slacks [expr {$path eq "" ? 1.0 : [$path slack] * 1e12}]
  }
  return $slacks
}

# timing on the extracted wires decides whether a round is needed
extract_and_read $out routed
lassign [worst_slacks] setup hold_fast hold_slow
puts [format "eco: routed setup %.1f ps, hold %.1f ps fast, %.1f ps slow" $setup $hold_fast $hold_slow]
with_scan_enable_free { report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_routed.txt }
set limits [file size $out/electrical_routed.txt]

set round 0
while {$round < $eco_rounds && ($setup < $eco_setup_margin || $hold_fast < $eco_hold_margin \
    || $hold_slow < $eco_hold_margin || $limits > 0)} {
  incr round
  global_route -start_incremental
  with_scan_enable_free { repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  lassign [split $routing_layers -] bottom top
  detailed_route -output_drc $out/drc_$round.rpt -bottom_routing_layer $bottom -top_routing_layer $top
  save_stage 11_eco
  extract_and_read $out round_$round
  lassign [worst_slacks] setup hold_fast hold_slow
  puts [format "eco: round %d setup %.1f ps, hold %.1f ps fast, %.1f ps slow" $round $setup $hold_fast $hold_slow]
  with_scan_enable_free { report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$round.txt }
  set limits [file size $out/electrical_$round.txt]
}

# the extraction leaves the database without the router's patches, so a database with no
# round is the one that was read
if {$round == 0} {
  file copy -force $::env(FLOW_IN) $out/11_eco.odb
  file copy -force [file rootname $::env(FLOW_IN)].def $out/11_eco.def
}
file copy -force $out/[expr {$round ? "round_$round" : "routed"}].spef $out/11_eco.spef
report_stage $out
