source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners $::env(FLOW_IN)
source [file join [file dirname [info script]] eco_settings.tcl]
source $::env(FLOW_ECO_PLAN)
set out $::env(FLOW_OUT)
set db [ord::get_db]
set block [ord::get_db_block]

# names as the netlist writes them; the database escapes the brackets of hierarchical names
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [$block find$kind $candidate]
    if {$found ne "NULL"} { return $found }
  }
  error "eco_patch: no [string tolower $kind] $name"
}

set created_nets {}
proc net_of {reference} {
  global created_nets
  lassign $reference kind name
  if {$kind eq "old"} { return [find_object Net $name] }
  if {![dict exists $created_nets $name]} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco_patch: net $name exists" }
    dict set created_nets $name $net
  }
  return [dict get $created_nets $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

remove_fillers
global_route -start_incremental

# cells of the patch; flip-flops become their scan twins
set added {}
set added_registers {}
foreach register $eco_registers {
  lassign $register name master clock pins siblings
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} { error "eco_patch: $name is a $master" }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin reference} $pins { [$inst findITerm $pin] connect [net_of $reference] }
  lappend added $inst
  lappend added_registers [list $inst $siblings]
}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco_patch: cannot create $name ($master)" }
  foreach {pin reference} $pins { [$inst findITerm $pin] connect [net_of $reference] }
  lappend added $inst
}

# end points that the patch drives anew
set loosened {}
set touched {}
foreach item $eco_reconnect {
  lassign $item name pin reference
  set iterm [[find_object Inst $name] findITerm $pin]
  lappend loosened [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [net_of $reference]
}

# gates left without loads, back to the first net that still has one
set removed {}
while {[llength $loosened] > 0} {
  set net [$block findNet [lindex $loosened 0]]
  set loosened [lrange $loosened 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set loaded 1 }
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loaded} { lappend touched [$net getName]; continue }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DLL|DHL|fake)} $master]} { lappend touched [$net getName]; continue }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend loosened [[$iterm getNet] getName] }
    }
    lappend removed "[$driver getName] $master"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "eco_patch: [llength $added] cells added, [llength $removed] removed"
foreach item $removed { puts "eco_patch: removed $item" }

# each new cell starts at the centre of its drivers and loads
proc connected_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  set register [string match SDFH* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    # a flip-flop goes to the logic of its data input, whose path is the tighter one
    if {$register && [[$iterm getMTerm] getName] ne "D"} { continue }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} { continue }
      # an input is pulled to its driver alone, not to the other loads of a wide net
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} { continue }
      lassign [centre $neighbour] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return "" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
# a copy of a start gate with one input changed goes beside that gate, whose nets it shares
set beside {}
foreach {name original} $eco_beside { dict set beside [find_object Inst $name] [find_object Inst $original] }
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set target [connected_centre $inst]
    if {[dict exists $beside $inst]} { set target [centre [dict get $beside $inst]] }
    if {$target eq ""} { continue }
    lassign $target x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# a far new load of a start net is buffered beside the net's driver
set isolated 0
set buffer_master [$db findMaster $eco_isolation_buffer]
set joined {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend joined [$iterm getNet] }
  }
}
foreach net [lsort -unique $joined] {
  if {[dict exists $created_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} { continue }
  set shared 0
  foreach iterm [$net getITerms] {
    if {[dict exists $beside [$iterm getInst]]} { set shared 1 }
  }
  if {$shared} { continue }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { continue }
  lassign [centre $driver] dx dy
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $added $inst] < 0} { continue }
    lassign [centre $inst] x y
    if {abs($x - $dx) + abs($y - $dy) > $eco_isolation_distance * [$block getDbUnitsPerMicron]} { lappend far $iterm }
  }
  if {[llength $far] == 0} { continue }
  incr isolated
  set name "[$net getName]_eco_isolated"
  set buffer [odb::dbInst_create $block $buffer_master "eco_isolation_$isolated"]
  set branch [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set created_nets $name $branch
}
puts "eco_patch: $isolated start nets reach the patch through a buffer beside their driver"

# only the new cells move: every start cell is locked while they are legalized
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked { $inst setPlacementStatus PLACED }
check_placement

# clock and scan: the nearest flip-flop of the same clock lends its leaf, its scan enable and
# its place in the chain, where the new flip-flop goes just ahead of it
foreach item $added_registers {
  lassign $item inst siblings
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach name $siblings {
    set sibling [find_object Inst $name]
    if {![string match SDFH* [[$sibling getMaster] getName]]} { continue }
    lassign [centre $sibling] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco_patch: no scan flip-flop on the clock of [$inst getName]" }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set chain_in [[$best findITerm SI] getNet]
  [$inst findITerm SI] connect $chain_in
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend touched [$leaf getName] [$chain_in getName] [[[$best findITerm SE] getNet] getName]
  puts [format "eco_patch: %s on %s beside %s (%.1f um), ahead of it in its chain" [$inst getName] [$leaf getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# every net with a new or lost pin is routed again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
  }
}
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted [$net getName]
}
puts "eco_patch: [llength $rerouted] nets routed again"
set handle [open $out/rerouted.txt w]
puts $handle [join $rerouted \n]
close $handle
set handle [open $out/removed.txt w]
puts $handle [join $removed \n]
close $handle

global_route -end_incremental
lassign [split $routing_layers -] bottom top
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
save_stage eco_routed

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

# Repair rounds where a margin misses. Start cells are dont_touch, so that repair sizes and
# buffers only the patch and the nets it joined, and every start cell keeps its place.
extract_and_read $out routed
lassign [worst_slacks] setup hold_fast hold_slow
puts [format "eco_patch: routed setup %.1f ps, hold %.1f ps fast, %.1f ps slow" $setup $hold_fast $hold_slow]
foreach inst $added { set is_added([$inst getName]) 1 }
proc new_cells {} {
  global is_added
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists ::start_names([$inst getName])]} { lappend names [$inst getName] }
  }
  return $names
}
foreach inst [$block getInsts] {
  if {![info exists is_added([$inst getName])]} { set start_names([$inst getName]) 1 }
}
set round 0
while {$round < $eco_rounds && ($setup < $eco_setup_margin || $hold_fast < $eco_hold_margin || $hold_slow < $eco_hold_margin)} {
  incr round
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells [new_cells]]
  global_route -start_incremental
  with_scan_enable_free { repair_design -slew_margin $slew_margin }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold $eco_hold_margin
  unset_dont_touch [get_cells *]
  set unlocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists start_names([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  detailed_route -output_drc $out/drc_$round.rpt -bottom_routing_layer $bottom -top_routing_layer $top
  save_stage eco_round_$round
  extract_and_read $out round_$round
  lassign [worst_slacks] setup hold_fast hold_slow
  puts [format "eco_patch: round %d setup %.1f ps, hold %.1f ps fast, %.1f ps slow" $round $setup $hold_fast $hold_slow]
}

# fill and the final views
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
set final [file join [file dirname $out] final]
file mkdir $final
save_stage eco_patch
write_db $final/$::env(FLOW_TOP).odb
write_def $final/$::env(FLOW_TOP).def
write_verilog $final/$::env(FLOW_TOP).v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $stack/rcx_patterns.rules
write_spef $final/$::env(FLOW_TOP).spef
read_spef $final/$::env(FLOW_TOP).spef
report_stage $out
