source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners $::env(FLOW_IN) 0
set out $::env(FLOW_OUT)
set block [ord::get_db_block]

# The macros' clock pins leave the net while the tree is built. The tree builder would give
# them a tree of their own, clocked well ahead of the registers that read them.
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    lappend held [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $held] macro clock pins held off the tree"

# clock wires are estimated on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# the leaf nets reached from a clock port through buffers alone, none behind a clock gate
proc ungated_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $port]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        incr sinks
      }
    }
    if {$sinks > 0} { lappend leaves $net }
  }
  return $leaves
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

# each macro clock pin joins the nearest ungated leaf of its clock's register tree
foreach item $held {
  lassign $item iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance Inf
  foreach net [ungated_leaves $root] {
    set place [driver_place $net]
    if {$place eq ""} { continue }
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "clock tree: no leaf of $root for [[$iterm getInst] getName]" }
  $iterm connect $best
  puts [format "clock tree: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $out
save_stage 8_cts
