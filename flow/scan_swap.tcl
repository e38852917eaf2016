source [file join [file dirname [info script]] common.tcl]
open_stage $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[lindex [find_ports $scan_port_enable] 0] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_port_enable]
  [lindex [find_ports $scan_port_enable] 0] connect $enable_net
}

# each DFFHQN becomes the SDFH of the same drive and threshold; D, CLK and QN keep their nets
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} { continue }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} { incr kept; continue }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for $master" }

  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  $inst rename "${name}__unscanned"
  set twin [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $twin setLocation [lindex $location 0] [lindex $location 1]
    $twin setOrient $orient
    $twin setPlacementStatus $status
  }
  incr swapped
}
puts "scan_swap: $swapped flip-flops swapped, $kept left out"
global_connect

save_stage 4_scan_swap
