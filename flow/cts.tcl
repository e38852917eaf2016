source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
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

# The tree builder leaves each root buffer near the middle of its loads, so the chip's
# driver would see the wire across the block. Each root is moved to its clock pin.
foreach clock {clk_core clk_pb} {
  set bterm [$block findBTerm $clock]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  foreach iterm [[$bterm getNet] getITerms] {
    set root [$iterm getInst]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - [[$root getMaster] getWidth] / 2, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
    puts [format "clock tree: root %s of %s moved to the pin, %.1f um of wire before it" [$root getName] $clock \
      [expr {(abs([lindex [$root getLocation] 0] - $x) + abs([lindex [$root getLocation] 1] - $y)) / double([$block getDbUnitsPerMicron])}]]
    $root setLocation $x $y
  }
}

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

# Each macro clock pin gets a clock buffer of its own, driven from the net above the leaf
# buffer nearest the pin. Hung on the leaf itself, 25 fF a pin slowed the edges at the
# registers of that leaf past the clock slew limit, and one buffer for both pins of the
# thread list reached 57 ps of the 60 ps limit at the typical corner.
set units [$block getDbUnitsPerMicron]
set count 0
foreach item $held {
  lassign $item iterm root
  set inst [$iterm getInst]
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
  if {$best eq ""} { error "clock tree: no leaf of $root for [$inst getName]" }
  set leaf_driver ""
  foreach pin [$best getITerms] {
    if {[$pin isOutputSignal]} { set leaf_driver [$pin getInst] }
  }
  set parent [[$leaf_driver findITerm A] getNet]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buf_$count]
  set net [odb::dbNet_create $block macro_clock_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr count

  # beside the pin edge, outside the halo; the legalizer finds the row
  set macro_box [$inst getBBox]
  set offset [expr {round(($macro_halo + 1.0) * $units)}]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set buffer_x [expr {[$macro_box xMin] - $offset}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/%s on %s from %s, beside %s" [$inst getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$parent getName] [$leaf_driver getName]]
}
order_scan_chains $scan_chains $cts_hold_margin
global_connect
detailed_placement

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
with_scan_enable_free { repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length }
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $out
save_stage 8_cts
