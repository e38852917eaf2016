set clock clk_core
if {[info exists ::env(CLOCK_NAME)]} { set clock $::env(CLOCK_NAME) }
set corners {slow SS fast FF}
if {[info exists ::env(CLOCK_CORNERS)]} { set corners $::env(CLOCK_CORNERS) }
set limit_corner slow
set register_skew_ps 50.0
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} { set register_skew_ps $::env(CLOCK_SKEW_LIMIT) }
# macro clock pins may lead the registers' mean arrival by up to 100 ps and trail it by 50 ps
set macro_lead_ps {-50.0 100.0}
set clocks {clk_core 1250 clk_pb 1000}
set platform $::env(FLOW_PLATFORM)
set stack $::env(CLOCK_STACK)
set out $::env(CLOCK_OUT)
set macro_cells {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64}
file mkdir $out

proc fail {message} {
  puts "clock branches: FAIL, $message"
  exit 1
}

proc read_design {corner} {
  global platform stack macro_cells
  read_lef $stack/tech.lef
  foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro $macro_cells { read_lef $platform/lef/$macro.lef }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {$found eq ""} { fail "no $group $vt library at $corner" }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro $macro_cells { read_liberty $platform/lib/NLDM/$macro.lib }
  read_def $::env(CLOCK_DEF)
}

# the class of a clock net: the way back to the port passes only buffers (free) or a clock gate (gated)
proc net_class {net} {
  global net_classes
  set name [get_full_name $net]
  if {[info exists net_classes($name)]} { return $net_classes($name) }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] != 1} { fail "clock net $name has no driver" }
    set result [list free 0]
  } elseif {[llength $drivers] > 1} {
    fail "clock net $name has [llength $drivers] drivers"
  } else {
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
      if {[llength $clock_pin] != 1} { fail "clock gate [get_full_name $cell] has no single clock pin" }
      set result [list gated [expr {[lindex [net_class [get_nets -of_objects $clock_pin]] 1] + 1}]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} { fail "clock buffer [get_full_name $cell] has [llength $inputs] inputs" }
      lassign [net_class [get_nets -of_objects $inputs]] kind depth
      set result [list $kind [expr {$depth + 1}]]
    } else {
      fail "clock net $name is driven by $master ([get_full_name $cell]), neither a buffer nor a clock gate"
    }
  }
  set net_classes($name) $result
  return $result
}

# one corner: the sinks of each class on lines of their own
if {[info exists ::env(CLOCK_CORNER)]} {
  lassign $::env(CLOCK_CORNER) name corner
  read_design $corner
  if {[info exists ::env(CLOCK_SPEF)]} {
    set spef [string map [list CORNER $name] $::env(CLOCK_SPEF)]
    if {![file exists $spef]} { fail "no parasitics $spef" }
    read_spef $spef
  } elseif {[info exists ::env(CLOCK_ESTIMATE_LAYER)]} {
    source $stack/setRC.tcl
    set_wire_rc -clock -layer $::env(CLOCK_ESTIMATE_LAYER)
    estimate_parasitics -placement
  } else {
    fail "neither parasitics (CLOCK_SPEF) nor a layer for estimates (CLOCK_ESTIMATE_LAYER)"
  }
  foreach {port period} $clocks { create_clock -name $port -period $period [get_ports $port] }
  set_propagated_clock [all_clocks]

  # a tree stands when the port drives buffers alone
  foreach pin [get_pins -quiet -of_objects [get_nets $clock]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^BUF} $master]} { fail "$clock drives $master ([get_full_name $pin]) from its port: no clock tree" }
  }

  set sinks {}
  foreach {edge pins} [list rise [all_registers -rise_clock $clock -clock_pins] fall [all_registers -fall_clock $clock -clock_pins]] {
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_$edge]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { fail "$name: no arrival at [get_full_name $pin]" }
      # the falling edge (the scan lockup latch) counts from that edge
      if {$edge eq "fall"} { set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}] }
      lassign [net_class [get_nets -of_objects $pin]] kind depth
      set cell [get_cells -of_objects $pin]
      if {[string match fake* [get_property $cell ref_name]]} {
        if {$kind ne "free"} { fail "$name: macro clock pin [get_full_name $pin] is behind a clock gate" }
        set kind macro
        set listed([get_full_name $pin]) 1
      }
      lappend sinks [list $kind $arrival $depth [get_full_name $pin]]
    }
  }

  # macro clock pins that clock no storage group in their Liberty (rclk of the list) are not registers
  foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock] || [info exists listed([get_full_name $pin])]} { continue }
      if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} { continue }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { fail "$name: no arrival at [get_full_name $pin]" }
      lassign [net_class [get_nets -of_objects $pin]] kind depth
      if {$kind ne "free"} { fail "$name: macro clock pin [get_full_name $pin] is behind a clock gate" }
      lappend sinks [list macro $arrival $depth [get_full_name $pin]]
    }
  }

  # the gates' own clock pins
  set leads {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set gate_pin [get_pins -of_objects $gate -filter "is_clock == 1 && direction == input"]
    set gate_arrival [get_property $gate_pin arrival_max_rise]
    if {$gate_arrival eq "" || $gate_arrival eq "INF" || $gate_arrival eq "-INF"} { continue }
    lappend leads [list $gate_arrival [get_full_name $gate]]
  }

  set table [open $out/sinks_$name.tsv w]
  foreach sink $sinks { puts $table [join $sink \t] }
  close $table

  foreach kind {gated free macro} {
    set chosen [lsearch -all -inline -index 0 -exact $sinks $kind]
    if {[llength $chosen] == 0} {
      if {$kind eq "macro" && $clock ne "clk_core"} { continue }
      fail "$name: no $kind sink of $clock"
    }
    set sorted [lsort -real -index 1 $chosen]
    set sum 0.0
    set depths {}
    foreach sink $chosen {
      set sum [expr {$sum + [lindex $sink 1]}]
      lappend depths [lindex $sink 2]
    }
    set depths [lsort -integer -unique $depths]
    puts [format "class %s %s sinks %d max %.1f min %.1f mean %.1f depth %s-%s latest %s earliest %s" $name $kind \
      [llength $chosen] [lindex $sorted end 1] [lindex $sorted 0 1] [expr {$sum / [llength $chosen]}] \
      [lindex $depths 0] [lindex $depths end] [lindex $sorted end 3] [lindex $sorted 0 3]]
  }
  if {[llength $leads]} {
    set sorted [lsort -real -index 0 $leads]
    puts [format "gates %s count %d max %.1f min %.1f latest %s earliest %s" $name [llength $leads] \
      [lindex $sorted end 0] [lindex $sorted 0 0] [lindex $sorted end 1] [lindex $sorted 0 1]]
  }
  exit 0
}

if {![info exists ::env(CLOCK_DEF)] || ![file exists $::env(CLOCK_DEF)]} { fail "no layout '[expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : {}}]'" }
if {![info exists ::env(CLOCK_SPEF)] && ![info exists ::env(CLOCK_ESTIMATE_LAYER)]} {
  fail "neither parasitics (CLOCK_SPEF) nor a layer for estimates (CLOCK_ESTIMATE_LAYER)"
}

# each corner in a session of its own, so that no view of another corner mixes in
set figures [dict create]
puts [format "%-7s %-9s %6s %9s %9s %9s %9s %7s" corner class sinks "max ps" "min ps" "mean ps" "skew ps" depth]
foreach {name corner} $corners {
  set ::env(CLOCK_CORNER) [list $name $corner]
  if {[catch {exec [info nameofexecutable] -exit -no_splash [info script] 2>@1} output]} {
    puts $output
    fail "the $name corner did not run"
  }
  set found 0
  foreach line [split $output \n] {
    if {[regexp {^class (\S+) (\S+) sinks (\d+) max (\S+) min (\S+) mean (\S+) depth (\S+) latest (\S+) earliest (\S+)$} \
          $line -> corner_name kind sinks latest earliest mean depth latest_pin earliest_pin]} {
      dict set figures $name $kind [list $sinks $latest $earliest $mean $latest_pin $earliest_pin]
      puts [format "%-7s %-9s %6d %9.1f %9.1f %9.1f %9.1f %7s" $name $kind $sinks $latest $earliest $mean \
        [expr {$latest - $earliest}] $depth]
      incr found
    } elseif {[regexp {^gates (\S+) count (\d+) max (\S+) min (\S+) latest (\S+) earliest (\S+)$} \
          $line -> corner_name count latest earliest latest_gate earliest_gate]} {
      puts [format "%-7s %-9s %6d %9.1f %9.1f %9s %9.1f" $name "gate pins" $count $latest $earliest - \
        [expr {$latest - $earliest}]]
    }
  }
  if {$found < 2} {
    puts $output
    fail "no figures from the $name corner"
  }
  if {$clock eq "clk_core" && ![dict exists $figures $name macro]} { fail "no macro clock pins at the $name corner" }

  # registers: both register classes together
  lassign [dict get $figures $name gated] gated_sinks gated_max gated_min gated_mean
  lassign [dict get $figures $name free] free_sinks free_max free_min free_mean
  set register_sinks [expr {$gated_sinks + $free_sinks}]
  set register_max [expr {max($gated_max, $free_max)}]
  set register_min [expr {min($gated_min, $free_min)}]
  set register_mean [expr {($gated_mean * $gated_sinks + $free_mean * $free_sinks) / $register_sinks}]
  dict set figures $name registers [list $register_sinks $register_max $register_min $register_mean]
  puts [format "%-7s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $name registers $register_sinks $register_max $register_min \
    $register_mean [expr {$register_max - $register_min}]]
  if {[dict exists $figures $name macro]} {
    lassign [dict get $figures $name macro] macro_sinks macro_max macro_min
    set all_max [expr {max($register_max, $macro_max)}]
    set all_min [expr {min($register_min, $macro_min)}]
    puts [format "%-7s %-9s %6d %9.1f %9.1f %9s %9.1f" $name all [expr {$register_sinks + $macro_sinks}] $all_max $all_min - \
      [expr {$all_max - $all_min}]]
  }
}
unset ::env(CLOCK_CORNER)

# the verdict at the slow corner: skew between registers, and the macros' lead on the registers' mean
lassign [dict get $figures $limit_corner registers] sinks latest earliest mean
set skew [expr {$latest - $earliest}]
set verdict pass
set notes {}
if {$skew > $register_skew_ps} {
  set verdict FAIL
  lappend notes [format "register skew %.1f ps over %.1f" $skew $register_skew_ps]
}
if {[dict exists $figures $limit_corner macro]} {
  lassign [dict get $figures $limit_corner macro] macro_sinks macro_max macro_min
  lassign $macro_lead_ps least most
  set trail [expr {$macro_max - $mean}]
  set lead [expr {$mean - $macro_min}]
  if {$trail > -$least || $lead > $most} {
    set verdict FAIL
    lappend notes [format "macro pins from %.1f ps before to %.1f ps after the registers' mean" $lead $trail]
  }
}
puts [format "clock branches: %s, %s at the %s corner: register skew %.1f ps (max %.1f), gated mean %+.1f ps and macro mean %+.1f ps from the free mean%s" \
  $verdict $clock $limit_corner $skew $register_skew_ps \
  [expr {[lindex [dict get $figures $limit_corner gated] 3] - [lindex [dict get $figures $limit_corner free] 3]}] \
  [expr {[dict exists $figures $limit_corner macro] ? [lindex [dict get $figures $limit_corner macro] 3] - [lindex [dict get $figures $limit_corner free] 3] : 0.0}] \
  [expr {[llength $notes] ? ", [join $notes {, }]" : ""}]]
exit [expr {$verdict eq "pass" ? 0 : 1}]
