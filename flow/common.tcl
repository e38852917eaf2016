source [file join [file dirname [info script]] settings.tcl]
# a trial may change settings without touching the file
if {[info exists ::env(FLOW_TRIAL)]} { source $::env(FLOW_TRIAL) }

proc read_views {} {
  global stack cell_lefs macro_lefs slow_libs
  read_lef $stack/tech.lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib $slow_libs { read_liberty $lib }
}

# the router's own settings of its repair, which the tool's folder holds
proc repair_hook {} {
  if {[info exists ::env(FLOW_REPAIR_HOOK)]} { source $::env(FLOW_REPAIR_HOOK) }
}

# the router's own settings of every stage, which the tool's folder holds
proc stage_hook {} {
  if {[info exists ::env(FLOW_STAGE_HOOK)]} { source $::env(FLOW_STAGE_HOOK) }
}

proc open_stage {db} {
  global stack dont_use routing_layers clock_layers
  read_views
  read_db $db
  stage_hook
  read_sdc $::env(FLOW_SDC)
  source $stack/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $routing_layers -clock $clock_layers
}

# The functional constraints hold the scan enable at 0, and the timer then reports no slew
# on its tree, which the sign-off still limits. Its electrical repair and reports run with
# the enable free.
proc with_scan_enable_free {body} {
  global scan_port_enable
  unset_case_analysis [get_ports $scan_port_enable]
  uplevel 1 $body
  set_case_analysis 0 [get_ports $scan_port_enable]
}

# Hold repair may use the delay cells, which the rest of the flow leaves alone. Without
# -hold_missed_only it also pads ends that already meet the margin, about ten buffers an end.
proc repair_hold {margin} {
  global dont_use hold_cells
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use $dont_use
  # a delay cell on a long net breaks the slew limit; no wire-length buffers here, since
  # nothing times them after this repair
  with_scan_enable_free { repair_design -slew_margin $::slew_margin }
}

proc save_stage {name} {
  set out $::env(FLOW_OUT)
  write_db $out/$name.odb
  write_def $out/$name.def
}

# the buffer that a port alone connects to, input or output
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { continue }
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

proc find_ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend found $bterm }
  }
  return $found
}

# feed points of the assumed chip interface: a bump of each rail on a square lattice, VSS
# half a pitch off in both directions; each bump feeds the M7 strap of its rail under its
# centre, or with a pad size every such strap under the pad, feed_step apart along it
proc feed_points {} {
  global feed_lattice feed_origin feed_pad feed_step
  lassign $feed_origin origin_x origin_y
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x_max [expr {[$core xMax] / double($units)}]
  set y_min [expr {[$core yMin] / double($units)}]
  set y_max [expr {[$core yMax] / double($units)}]
  set straps [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} { continue }
        dict lappend straps $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      }
    }
  }
  set half [expr {$feed_pad / 2}]
  set points {}
  foreach {net shift} {VDD 0.0 VSS 0.5} {
    set columns [lsort -real -unique [dict get $straps $net]]
    for {set x [expr {$origin_x + $shift * $feed_lattice}]} {$x < $x_max} {set x [expr {$x + $feed_lattice}]} {
      for {set y [expr {$origin_y + $shift * $feed_lattice}]} {$y < $y_max} {set y [expr {$y + $feed_lattice}]} {
        if {$feed_pad <= 0} {
          set nearest [lindex [lsort -real -command [list apply {{x a b} {
            expr {abs($a - $x) < abs($b - $x) ? -1 : 1}}} $x] $columns] 0]
          lappend points [list $net $nearest $y]
          continue
        }
        foreach column $columns {
          if {abs($column - $x) > $half} { continue }
          for {set along [expr {$y - $half}]} {$along <= $y + $half + 1e-6} {set along [expr {$along + $feed_step}]} {
            if {$along > $y_min && $along < $y_max} { lappend points [list $net $column $along] }
          }
        }
      }
    }
  }
  return $points
}
