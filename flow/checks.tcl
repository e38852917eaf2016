source [file join [file dirname [info script]] common.tcl]

# every literal object pattern of the constraints must find something
proc check_constraint_names {sdc} {
  set text [read [set file [open $sdc]]]
  close $file
  set failures {}
  foreach {match command patterns} [regexp -all -inline {\[(get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells)\s+((?:-\w+\s+)*\{[^\}\$\[]*\}|(?:-\w+\s+)*[^\s\]\$\[]+)\s*\]} $text] {
    regsub -all {^(-\w+\s+)+} $patterns {} patterns
    foreach pattern [string trim $patterns "{} "] {
      if {[llength [$command -quiet $pattern]] == 0} { lappend failures "$command $pattern" }
    }
  }
  return $failures
}

# an endpoint that only a delay bound covers, as the first stage of a reset synchronizer,
# is constrained although the timer lists it
proc check_endpoints {report} {
  check_setup -unconstrained_endpoints -no_clock -verbose > $report
  set file [open $report]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set failures {}
  set heading ""
  foreach line $lines {
    if {![string match " *" $line]} {
      set heading $line
      continue
    }
    set name [string trim $line]
    set pins [get_pins -quiet $name]
    if {$pins ne "" && [string match "*unconstrained endpoint*" $heading]} {
      set paths [find_timing_paths -to $pins]
      if {[llength $paths] > 0 && [[lindex $paths 0] slack] < 1e29} { continue }
    }
    lappend failures "$heading $name"
  }
  return $failures
}

# macros: fixed, R0 or MY, inside the core, none within another's halo, pins on the M4 tracks
proc check_macros {halo} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] track_origin track_count track_step
  set failures {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni {R0 MY}} { lappend failures "$name is turned [$inst getOrient]" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name leaves the core"
    }
    set grown [list [expr {[$box xMin] - $halo * $units}] [expr {[$box yMin] - $halo * $units}] \
      [expr {[$box xMax] + $halo * $units}] [expr {[$box yMax] + $halo * $units}]]
    foreach {other frame} $boxes {
      lassign $frame x0 y0 x1 y1
      if {[lindex $grown 0] < $x1 && $x0 < [lindex $grown 2] && [lindex $grown 1] < $y1 && $y0 < [lindex $grown 3]} {
        lappend failures "$name and $other stand within the halo"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
      set pin_box [$iterm getBBox]
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($centre - $track_origin) % $track_step != 0} {
        lappend failures "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
      }
    }
  }
  return $failures
}

# every supply pin sits on a supply net, and the grid of both nets is whole; cells meet
# the rails only once they are legal, which the placement stage checks
proc check_supplies {} {
  set failures {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "$net: $message" }
  }
  return $failures
}

proc report_failures {title failures} {
  if {[llength $failures] == 0} {
    puts "check $title: pass"
    return 0
  }
  puts "check $title: [llength $failures] faults"
  foreach line [lrange $failures 0 19] { puts "  $line" }
  return 1
}
