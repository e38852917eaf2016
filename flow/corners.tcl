# both corners of a saved stage, its clocks propagated once the tree stands
proc open_corners {db {tree_built 1}} {
  global stack cell_lefs macro_lefs corner_libs dont_use routing_layers clock_layers
  read_lef $stack/tech.lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
  }
  read_db $db
  stage_hook
  repair_hook
  set ::clock_tree_built $tree_built
  set ::flow_input_hold_allowance $::input_hold_allowance
  set ::flow_input_setup_allowance $::input_setup_allowance
  read_sdc $::env(FLOW_SDC)
  if {$tree_built} { set_propagated_clock [all_clocks] }
  source $stack/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $routing_layers -clock $clock_layers
}

proc report_stage {out} {
  report_design_area
  foreach corner {slow fast} {
    foreach {check kind} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
      if {$path eq ""} { continue }
      puts [format "worst %s slack %s %.1f ps" $kind $corner [expr {[$path slack] * 1e12}]]
    }
  }
  report_tns
  foreach clock {clk_core clk_pb} {
    report_checks -path_delay max -group_path_count 5 -path_group $clock -corner slow \
      -fields {slew capacitance fanout} > $out/paths_$clock.txt
    report_checks -path_delay min -group_path_count 5 -path_group $clock -corner fast > $out/hold_$clock.txt
  }
  report_clock_skew > $out/skew.txt
  with_scan_enable_free { report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt }
}
