source [file join [file dirname [info script]] settings.tcl]

proc read_views {} {
  global stack cell_lefs macro_lefs slow_libs
  read_lef $stack/tech.lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib $slow_libs { read_liberty $lib }
}

proc open_stage {db} {
  global stack dont_use routing_layers clock_layers
  read_views
  read_db $db
  read_sdc $::env(FLOW_SDC)
  source $stack/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $routing_layers -clock $clock_layers
}

proc save_stage {name} {
  set out $::env(FLOW_OUT)
  write_db $out/$name.odb
  write_def $out/$name.def
}

proc find_ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend found $bterm }
  }
  return $found
}
