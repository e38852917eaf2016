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
# first. Swapped cells that end on a path under the guard go back, and stay.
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
  lappend candidates [list $inst $name [$regular getName]]
}
puts [format "leakage: %d cells at the low threshold voltage may move, setup %.1f ps, guard %.1f ps" \
  [llength $candidates] $setup_before $guard]

proc instance_slack {inst} {
  set slack 1000.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$value ne "INF" && $value < $slack} { set slack $value }
  }
  return $slack
}

set swapped [dict create]
set kept [dict create]
foreach step $leakage_steps {
  set batch {}
  foreach item $candidates {
    lassign $item inst low regular
    set name [$inst getName]
    if {[dict exists $swapped $name] || [dict exists $kept $name]} { continue }
    if {[instance_slack $inst] >= $guard + $step} { lappend batch $item }
  }
  foreach item $batch {
    lassign $item inst low regular
    replace_cell [$inst getName] $regular
    dict set swapped [$inst getName] $item
  }
  set restored 0
  set back -1
  while {1} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $guard \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} { break }
    set back 0
    foreach path $paths {
      set pins [[$path path] pins]
      set names {}
      foreach pin $pins { lappend names [get_full_name [$pin instance]] }
      # a swapped load on the path's nets slows it too
      if {[llength [lmap name $names { expr {[dict exists $swapped $name] ? $name : [continue]} }]] == 0} {
        foreach pin $pins {
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            lappend names [get_full_name [$load instance]]
          }
        }
      }
      foreach name [lsort -unique $names] {
        if {![dict exists $swapped $name]} { continue }
        lassign [dict get $swapped $name] inst low regular
        replace_cell $name $low
        dict unset swapped $name
        dict set kept $name 1
        incr back
      }
    }
    incr restored $back
    # a path slowed from outside it ends the steps: the whole batch goes back
    if {$back == 0} {
      foreach item $batch {
        lassign $item inst low regular
        set name [$inst getName]
        if {![dict exists $swapped $name]} { continue }
        replace_cell $name $low
        dict unset swapped $name
      }
      puts "leakage: step $step taken back whole, a path under the guard held none of its cells"
      break
    }
  }
  if {$back == 0} { break }
  puts [format "leakage: step %s ps, %d moved, %d taken back, setup %.1f ps" $step [llength $batch] $restored [worst max slow]]
}

# electrical limits: the drivers of pins over a limit go back
foreach pin [electrical_pins] {
  set name [file dirname $pin]
  if {[dict exists $swapped $name]} {
    lassign [dict get $swapped $name] inst low regular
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
if {$setup_after < $guard - 0.05 || $hold_after < min($hold_before, $eco_hold_margin) || $electrical_after > $electrical_before} {
  error "leakage: the swaps broke a guard"
}

report_stage $out
save_stage 12_leakage
