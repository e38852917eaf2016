source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners $::env(FLOW_IN)
set out $::env(FLOW_OUT)
set db [ord::get_db]
set block [ord::get_db_block]

# the last extraction of the routed layout; a cell of the other threshold voltage has the
# same layout, so the wires stay
read_spef [file rootname $::env(FLOW_IN)].spef

proc worst {check corner} {
  set path [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
  expr {$path eq "" ? 1000.0 : [$path slack] * 1e12}
}

proc leakage_mw {} {
  set total 0.0
  foreach inst [get_cells *] {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::find_corner slow]] 2]}]
  }
  expr {$total * 1e3}
}

proc electrical_pins {} {
  with_scan_enable_free { set text [report_check_types -max_slew -max_capacitance -max_fanout -violators] }
  set pins {}
  foreach line [split $text \n] {
    set word [lindex [string trim $line] 0]
    if {[string first / $word] > 0} { lappend pins $word }
  }
  return $pins
}

# Cells move from the low to the regular threshold voltage, the cells with most setup slack
# first, a group at a time. A group that takes the worst setup slack under the guard goes
# back and is tried again in halves, down to single cells that then stay.
set setup_before [worst max slow]
set hold_before [worst min fast]
set guard [expr {min($leakage_setup_guard, $setup_before)}]
set electrical_before [llength [electrical_pins]]
set leakage_before [leakage_mw]

set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} { continue }
  # cells on clock nets stay, so that the tree's timing stays as it was built
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
  }
  if {$clocked} { continue }
  set regular [$db findMaster [string range $name 0 end-1]R]
  if {$regular eq "NULL"} { continue }
  lappend candidates [list [$inst getName] $name [$regular getName]]
}
puts [format "leakage: %d cells at the low threshold voltage may move, setup %.1f ps, guard %.1f ps" \
  [llength $candidates] $setup_before $guard]

proc instance_slack {name} {
  set slack 1000.0
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "INF" && $value < $slack} { set slack $value }
  }
  return $slack
}

proc try_swap {items} {
  global guard leakage_slew_spread swapped kept
  foreach item $items {
    lassign $item name low regular
    replace_cell $name $regular
  }
  if {[worst max slow] >= $guard - $leakage_slew_spread} {
    foreach item $items { dict set swapped [lindex $item 0] $item }
    return
  }
  foreach item $items {
    lassign $item name low regular
    replace_cell $name $low
  }
  if {[llength $items] == 1} {
    dict set kept [lindex $items 0 0] 1
    return
  }
  set half [expr {[llength $items] / 2}]
  try_swap [lrange $items 0 [expr {$half - 1}]]
  try_swap [lrange $items $half end]
}

set swapped [dict create]
set kept [dict create]
foreach step $leakage_steps {
  set group {}
  foreach item $candidates {
    set name [lindex $item 0]
    if {[dict exists $swapped $name] || [dict exists $kept $name]} { continue }
    set slack [instance_slack $name]
    if {$slack >= $guard + $step} { lappend group [list $slack $item] }
  }
  set group [lmap entry [lsort -real -decreasing -index 0 $group] { lindex $entry 1 }]
  set moved [dict size $swapped]
  for {set first 0} {$first < [llength $group]} {incr first $leakage_group} {
    try_swap [lrange $group $first [expr {$first + $leakage_group - 1}]]
  }
  puts [format "leakage: step %s ps, %d tried, %d moved, setup %.1f ps" $step [llength $group] \
    [expr {[dict size $swapped] - $moved}] [worst max slow]]
}

# electrical limits: the drivers of pins over a limit go back
foreach pin [electrical_pins] {
  set name [file dirname $pin]
  if {[dict exists $swapped $name]} {
    lassign [dict get $swapped $name] name low regular
    replace_cell $name $low
    dict unset swapped $name
  }
}
set electrical_after [llength [electrical_pins]]
set setup_after [worst max slow]
set hold_after [worst min fast]
set leakage_after [leakage_mw]
puts [format "leakage: %d cells moved; setup %.1f to %.1f ps, hold %.1f to %.1f ps, electrical %d to %d pins" \
  [dict size $swapped] $setup_before $setup_after $hold_before $hold_after $electrical_before $electrical_after]
puts [format "leakage: %.3f mW to %.3f mW at the slow corner" $leakage_before $leakage_after]
# hold may lose the same spread as setup: a swap slows a path's side inputs as well
if {$setup_after < $guard - $leakage_slew_spread || $hold_after < min($hold_before, $eco_hold_margin) - $leakage_slew_spread
    || $electrical_after > $electrical_before} {
  error "leakage: the swaps broke a guard"
}

report_stage $out
save_stage 12_leakage
