source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
set layout $::env(BREAKDOWN_LAYOUT)
set stage $::env(BREAKDOWN_STAGE)
set spef $::env(BREAKDOWN_SPEF)
set out $::env(BREAKDOWN_OUT)
file mkdir $out

proc need_file {path} {
  if {![file exists $path]} {
    puts "hold breakdown: cannot run: no $path"
    exit 1
  }
}

proc median {values} {
  if {![llength $values]} { return "" }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc minimum {values} {
  if {![llength $values]} { return "" }
  return [lindex [lsort -real $values] 0]
}

proc maximum {values} {
  if {![llength $values]} { return "" }
  return [lindex [lsort -real $values] end]
}

proc ps {value} {
  if {$value eq ""} { return "" }
  return [format %.1f $value]
}

# a reStructuredText simple table
proc print_table {title head rows} {
  set widths {}
  foreach cell $head { lappend widths [string length $cell] }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths { lappend rule [string repeat = $width] }
  puts "\n$title\n"
  puts [join $rule "  "]
  foreach row [concat [list $head] [list $rule] $rows [list $rule]] {
    set line {}
    foreach cell $row width $widths { lappend line [format "%-*s" $width $cell] }
    puts [string trimright [join $line "  "]]
  }
}

# hold buffers of the earlier stages
foreach earlier {8_cts 9_global_route} {
  need_file $layout/$earlier/$earlier.odb
  read_db $layout/$earlier/$earlier.odb
  set present($earlier) {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { dict set present($earlier) [$inst getName] 1 }
  }
  ord::clear
}

need_file $layout/$stage/$stage.odb
open_corners $layout/$stage/$stage.odb
if {$spef ne ""} {
  need_file $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# endpoints of each hold buffer, through further hold buffers
proc endpoint_class {pin} {
  global macro_cells
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {[lsearch -exact $macro_cells $master] >= 0} { return macro }
  if {[string match SDF* $master] && $name eq "SI"} { return SI }
  if {[regexp {^(DFF|SDF|DLL)} $master] && $name eq "D"} { return D }
  return other
}

set buffers {}
set endpoints {}
set throughs {}
set other_loads {}
foreach cell [get_cells hold*] {
  set name [get_full_name $cell]
  set queue [list $cell]
  set classes {}
  set ends {}
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==output"]]
    foreach port [get_ports -quiet -of_objects $net] {
      lappend classes port
      lappend ends [get_full_name $port]
      dict set endpoints [get_full_name $port] $port
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set load [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $load]]} {
        lappend queue $load
        continue
      }
      set class [endpoint_class $pin]
      lappend classes $class
      lappend ends [get_full_name $pin]
      if {$class eq "other"} {
        dict set throughs [get_full_name $pin] $pin
        dict incr other_loads [regsub {_ASAP7.*} [get_property $load ref_name] {}]/[get_property $pin lib_pin_name]
      } else {
        dict set endpoints [get_full_name $pin] $pin
      }
    }
  }
  if {[dict exists $present(8_cts) $name]} {
    set added tree
  } elseif {[dict exists $present(9_global_route) $name]} {
    set added global_route
  } else {
    set added routed
  }
  lappend buffers [list $name [get_property $cell ref_name] $added [join [lsort -unique $classes] +] $ends]
}

# hold slack of every buffered endpoint at both corners
foreach corner {fast slow} {
  set slack($corner) {}
  foreach path [find_timing_paths -to [dict values $endpoints] -path_delay min -corner $corner \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slack($corner) [get_full_name [get_property $path endpoint]] [expr {[$path slack] * 1e12}]
  }
  # a load that is no endpoint takes the worst path through it
  dict for {name pin} $throughs {
    set path [find_timing_paths -through $pin -path_delay min -corner $corner]
    if {$path ne ""} { dict set slack($corner) $name [expr {[$path slack] * 1e12}] }
  }
}

set file [open $out/hold_buffers_$stage.tsv w]
puts $file "buffer\tcell\tadded\tclass\tendpoints\tfast_ps\tslow_ps\tlower"
foreach buffer $buffers {
  lassign $buffer name master added class ends
  set worst {}
  foreach corner {fast slow} {
    set values {}
    foreach end $ends {
      if {[dict exists $slack($corner) $end]} { lappend values [dict get $slack($corner) $end] }
    }
    lappend worst [minimum $values]
  }
  lassign $worst fast slow
  if {$fast eq "" || $slow eq ""} {
    set lower untimed
  } else {
    set lower [expr {$fast < $slow ? "fast" : ($slow < $fast ? "slow" : "equal")}]
  }
  puts $file [join [list $name $master $added $class [join $ends " "] [ps $fast] [ps $slow] $lower] \t]
  dict lappend by_class $class [list $added $fast $slow $lower]
}
close $file

set rows {}
set totals {0 0 0 0 0 0 0}
foreach class [lsort [dict keys $by_class]] {
  set counts [dict create tree 0 global_route 0 routed 0 fast 0 slow 0 equal 0 untimed 0]
  set fast_values {}
  set slow_values {}
  foreach item [dict get $by_class $class] {
    lassign $item added fast slow lower
    dict incr counts $added
    dict incr counts $lower
    if {$fast ne ""} { lappend fast_values $fast }
    if {$slow ne ""} { lappend slow_values $slow }
  }
  set count [llength [dict get $by_class $class]]
  lappend rows [list $class $count {*}[dict values [dict filter $counts key tree global_route routed]] \
    [dict get $counts fast] [dict get $counts slow] [expr {[dict get $counts equal] + [dict get $counts untimed]}] \
    [ps [median $fast_values]] [ps [minimum $fast_values]] [ps [median $slow_values]] [ps [minimum $slow_values]]]
}
print_table "Hold buffers of $stage by endpoint class, stage that added them and lower corner (slack in ps)" \
  {Class Buffers Tree Route Routed "Fast lower" "Slow lower" "Equal or untimed" "Fast median" "Fast worst" \
  "Slow median" "Slow worst"} $rows

puts "\nloads of class other: $other_loads"

# scan links: launch QN to capture SI at the fast corner
proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} { return "" }
  return [get_cells -of_objects $driver]
}

# the clock gate above a leaf buffer, or none
proc clock_gate {leaf} {
  global gate_of
  set name [get_full_name $leaf]
  if {[info exists gate_of($name)]} { return $gate_of($name) }
  set cell $leaf
  set gate none
  while {$cell ne ""} {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set gate [get_full_name $cell]
      break
    }
    if {![regexp {^(BUF|INV)} $master]} { break }
    set cell [clock_driver [get_pins -of_objects $cell -filter "direction==input"]]
  }
  set gate_of($name) $gate
  return $gate
}

set si_pins [get_pins -of_objects [get_cells -filter "ref_name=~SDF*"] -filter "lib_pin_name==SI"]
set links {}
set starts [dict create]
foreach path [find_timing_paths -to $si_pins -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1] {
  set points [$path points]
  set start [[lindex $points 0] pin]
  set launch_cell [get_cells -quiet -of_objects $start]
  if {$launch_cell eq "" || ![regexp {^(DFF|SDF)} [get_property $launch_cell ref_name]]} {
    dict incr starts [expr {$launch_cell eq "" ? "port" : [get_property $launch_cell ref_name]}]
    continue
  }
  set capture_cell [get_cells -of_objects [get_property $path endpoint]]
  set launch_clock [get_pins -of_objects $launch_cell -filter "lib_pin_name==CLK"]
  set capture_clock [get_pins -of_objects $capture_cell -filter "lib_pin_name==CLK"]
  set held 0
  foreach point $points {
    set pin [$point pin]
    if {[get_property $pin direction] eq "output" && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} { incr held }
  }

  # early launch arrival is the least over both corners, which is the fast one
  set launch [get_property $launch_clock arrival_min_rise]
  set clock_to_output [expr {[[lindex $points 0] arrival] * 1e12 - $launch}]
  set capture [expr {[$path target_clk_arrival] * 1e12}]
  # the timer gives the hold check's pessimism removal as a negative term of the required time;
  # the credit is its size
  set credit [expr {-[$path check_crpr] * 1e12}]
  set hold [expr {[$path margin] * 1e12}]
  set uncertainty [expr {[$path data_required_time] * 1e12 - $capture + $credit - $hold}]
  set skew [expr {$capture - $credit - $launch}]
  set own [expr {$hold - $clock_to_output}]
  set unbuffered [expr {-($skew + $own + $uncertainty)}]

  set launch_leaf [clock_driver $launch_clock]
  set capture_leaf [clock_driver $capture_clock]
  set launch_gate [clock_gate $launch_leaf]
  set capture_gate [clock_gate $capture_leaf]
  if {[get_full_name $launch_leaf] eq [get_full_name $capture_leaf]} {
    set share "same leaf"
  } elseif {$launch_gate eq $capture_gate} {
    set share [expr {$launch_gate eq "none" ? "other leaf, both ungated" : "other leaf, same gate"}]
  } else {
    set share "other gate"
  }
  lappend links [list [get_full_name $launch_cell] [get_full_name $capture_cell] $share $held $launch $capture \
    $credit $clock_to_output $hold $uncertainty $skew $own $unbuffered [expr {[$path slack] * 1e12}]]
}

set file [open $out/scan_links_$stage.tsv w]
puts $file "launch\tcapture\tshare\thold_buffers\tlaunch_ps\tcapture_ps\tcredit_ps\tclock_to_qn_ps\thold_ps\tuncertainty_ps\tskew_ps\town_ps\tunbuffered_ps\tslack_ps"
foreach link $links {
  lassign $link launch_cell capture_cell share held
  set values {}
  foreach value [lrange $link 4 end] { lappend values [ps $value] }
  puts $file [join [list $launch_cell $capture_cell $share $held {*}$values] \t]
  dict lappend by_share $share $link
}
close $file

set rows {}
set terms {}
foreach share {"same leaf" "other leaf, same gate" "other leaf, both ungated" "other gate"} {
  if {![dict exists $by_share $share]} { continue }
  set group [dict get $by_share $share]
  set buffered 0
  set buffers_on 0
  set skews {}
  set owns {}
  set misses {0 0 0 0}
  set columns {}
  foreach link $group {
    lassign $link - - - held
    set index 0
    foreach value [lrange $link 4 9] {
      dict lappend columns $index $value
      incr index
    }
    lassign $link - - - held - - - - - - skew own unbuffered
    incr buffers_on $held
    if {$held} { incr buffered }
    lappend skews $skew
    lappend owns $own
    set index 0
    foreach margin {0 5 10 15} {
      if {$unbuffered < $margin} { lset misses $index [expr {[lindex $misses $index] + 1}] }
      incr index
    }
  }
  set term [list $share]
  dict for {index values} $columns { lappend term [ps [median $values]] }
  lappend terms $term
  lappend rows [list $share [llength $group] $buffered $buffers_on [ps [median $skews]] [ps [maximum $skews]] \
    [ps [median $owns]] [ps [maximum $owns]] {*}$misses]
}
print_table "Scan links of $stage at the fast corner (ps)" \
  {"Launch and capture" Links Buffered Buffers "Skew median" "Skew worst" "Own median" "Own worst" \
  "Unbuffered < 0" "< 5" "< 10" "< 15"} $rows
print_table "Clock arrival and cell terms of the scan links of $stage at the fast corner (medians, ps)" \
  {"Launch and capture" "Launch clock" "Capture clock" "Pessimism credit" "Clock to QN" "SI hold" Uncertainty} $terms
puts "\nscan links not from a flip-flop, by launch: $starts"
puts "unbuffered slack is minus (skew + own term + uncertainty), with skew = capture - pessimism credit - launch and own term = SI hold - clock-to-QN"

# threshold voltage of the logic by its setup slack
set bins {25 50 100 200 400}
set counts {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L)$} $master - vt] || [regexp {^(TAPCELL|FILLER|DECAP|ICG|DFF|SDF|DLL|DHL)} $master]} { continue }
  set name [get_full_name $cell]
  if {[regexp {^(clkbuf|macro_clock_buf|hold)} $name]} { continue }
  set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
  set setup [get_property $output slack_max]
  set bin unconstrained
  if {$setup ne "" && $setup < 1e6} {
    set bin "> 400"
    foreach edge $bins {
      if {$setup < $edge} {
        set bin "< $edge"
        break
      }
    }
  }
  set origin [expr {[string match rebuffer* $name] ? "rebuffer" : ([string match remap* $name] ? "remap" : "other")}]
  dict incr counts [list $bin $vt $origin]
}
set rows {}
foreach bin {"< 25" "< 50" "< 100" "< 200" "< 400" "> 400" unconstrained} {
  set row [list $bin]
  set all 0
  set low 0
  foreach vt {L R} {
    foreach origin {rebuffer remap other} {
      set count [expr {[dict exists $counts [list $bin $vt $origin]] ? [dict get $counts [list $bin $vt $origin]] : 0}]
      lappend row $count
      incr all $count
      if {$vt eq "L"} { incr low $count }
    }
  }
  lappend row [expr {$all ? [format %.0f%% [expr {100.0 * $low / $all}]] : ""}]
  lappend rows $row
}
print_table "Logic cells of $stage by worst setup slack at the output (ps) and threshold voltage" \
  {Slack "LVT rebuffer" "LVT remap" "LVT other" "RVT rebuffer" "RVT remap" "RVT other" "LVT share"} $rows
