source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
set out $::env(GATES_OUT)
file mkdir $out

set inputs [list $::env(GATES_DB) $::env(GATES_SPEF)]
if {[info exists ::env(GATES_SPEF_FAST)]} { lappend inputs $::env(GATES_SPEF_FAST) }
foreach path $inputs {
  if {![file exists $path]} {
    puts "gate slack: cannot run: no $path"
    exit 1
  }
}

open_corners $::env(GATES_DB)
if {[info exists ::env(GATES_SPEF_FAST)]} {
  read_spef -corner slow $::env(GATES_SPEF)
  read_spef -corner fast $::env(GATES_SPEF_FAST)
} else {
  read_spef $::env(GATES_SPEF)
}
if {[info exists ::env(GATES_HOOK)]} { source $::env(GATES_HOOK) }

# flip-flop clock pins reached from a net through buffers and inverters
proc sinks_of {net} {
  set count 0
  set arrivals {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      lassign [sinks_of [get_nets -of_objects $output]] more times
      incr count $more
      set arrivals [concat $arrivals $times]
    } elseif {[regexp {^(DFF|SDF)} $cell]} {
      incr count
      lappend arrivals [get_property $pin arrival_max_rise]
      lappend ::flop_places [place_of [get_full_name [get_cells -of_objects $pin]]]
    }
  }
  return [list $count $arrivals]
}

proc place_of {name} {
  set block [ord::get_db_block]
  lassign [[$block findInst $name] getLocation] x y
  set scale [$block getDbUnitsPerMicron]
  return [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
}

proc mean {values} {
  if {![llength $values]} { return 0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# one line a gate: enable slack at both corners, the gate's clock and place against its flip-flops'
set gates [get_cells -filter "ref_name =~ ICG*"]
if {![llength $gates]} {
  puts "gate slack: FAIL: no clock gate in the layout"
  exit 1
}
set lines {}
foreach gate $gates {
  set name [get_full_name $gate]
  set enable [get_pins $name/ENA]
  set clock [get_pins $name/CLK]
  set row [list $name]
  foreach corner {slow fast} check {max min} {
    set path [lindex [find_timing_paths -to $enable -path_delay $check -corner $corner] 0]
    if {$path eq ""} {
      lappend row "untimed"
    } else {
      lappend row [format %.1f [expr {[$path slack] * 1e12}]]
    }
  }
  set ::flop_places {}
  lassign [sinks_of [get_nets -of_objects [get_pins $name/GCLK]]] count arrivals
  lassign [place_of $name] gate_x gate_y
  set xs [lmap place $::flop_places { lindex $place 0 }]
  set ys [lmap place $::flop_places { lindex $place 1 }]
  set distance [expr {abs([mean $xs] - $gate_x) + abs([mean $ys] - $gate_y)}]
  # pin arrivals come in the library's unit, ps
  set arrival [get_property $clock arrival_max_rise]
  lappend row $count [format %.1f $arrival] [format %.1f [expr {[mean $arrivals] - $arrival}]] [format %.1f $distance]
  lappend lines $row
}

# the whole block's worst, for a comparison with the sign-off on the same parasitics
foreach corner {slow fast} check {max min} kind {setup hold} {
  set path [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
  puts [format "gate slack: worst %s of the block at the %s corner %.1f ps, at %s" $kind $corner \
    [expr {[$path slack] * 1e12}] [get_full_name [get_property $path endpoint]]]
}

set channel [open $out/gate_slack.tsv w]
puts $channel "gate\tsetup_slow_ps\thold_fast_ps\tflops\tclock_arrival_ps\tlead_ps\tto_flops_um"
foreach row [lsort -index 1 -real [lsearch -all -inline -not -index 1 $lines untimed]] {
  puts $channel [join $row \t]
}
foreach row [lsearch -all -inline -index 1 $lines untimed] {
  puts $channel [join $row \t]
}
close $channel
set untimed [llength [lsearch -all -index 1 $lines untimed]]
puts "gate slack: [llength $lines] gates, $untimed untimed at the slow corner, table in $out/gate_slack.tsv"
if {$untimed} {
  puts "gate slack: FAIL: $untimed enables have no setup check"
  exit 1
}
