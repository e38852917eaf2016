set max_latency_ps 350.0
set max_skew_ps 80.0
set corners {slow SS typical TT fast FF}
set limit_corner slow
set clocks {clk_core 1250 clk_pb 1000}
if {[info exists ::env(CLOCK_NAMES)]} { set clocks $::env(CLOCK_NAMES) }
set thresholds {RVT LVT SLVT}
if {[info exists ::env(CLOCK_THRESHOLDS)]} { set thresholds $::env(CLOCK_THRESHOLDS) }
set platform $::env(FLOW_PLATFORM)
set stack $::env(CLOCK_STACK)
set out $::env(CLOCK_OUT)
file mkdir $out

proc fail {message} {
  puts "clock tree: FAIL, $message"
  exit 1
}

proc read_design {corner} {
  global platform stack thresholds
  read_lef $stack/tech.lef
  foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
  if {$corner ne ""} {
    foreach vt $thresholds {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {$found eq ""} { fail "no $group $vt library at $corner" }
        read_liberty [lindex $found 0]
      }
    }
    # the macros have one view for every corner
    foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
  }
  if {[info exists ::env(CLOCK_DEF)]} {
    read_def $::env(CLOCK_DEF)
  } else {
    read_verilog $::env(CLOCK_NETLIST)
    link_design $::env(CLOCK_TOP)
  }
}

proc spef_of {name} {
  if {![info exists ::env(CLOCK_SPEF)]} { return "" }
  return [string map [list CORNER $name] $::env(CLOCK_SPEF)]
}

# one corner: print its figures on one line for the session above
if {[info exists ::env(CLOCK_CORNER)]} {
  lassign $::env(CLOCK_CORNER) name corner clock
  read_design $corner
  set spef [spef_of $name]
  if {$spef eq ""} { set spef $out/extracted.spef }
  if {![file exists $spef]} { fail "no parasitics $spef" }
  read_spef $spef

  foreach {port period} $clocks { create_clock -name $port -period $period [get_ports $port] }
  set_propagated_clock [all_clocks]

  # latency of the edge that clocks the sink
  set latencies {}
  foreach {edge pins} [list rise [all_registers -rise_clock $clock -clock_pins] fall [all_registers -fall_clock $clock -clock_pins]] {
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_$edge]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { fail "$name: no arrival at [get_full_name $pin]" }
      # a sink of the falling edge (the scan lockup latch) counts from that edge
      if {$edge eq "fall"} { set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}] }
      lappend latencies [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $latencies] == 0} { fail "$name: no register is clocked by $clock" }

  # macro clock pins that clock no storage group in their Liberty (rclk of the list) are not registers
  set listed [lmap item $latencies {lindex $item 1}]
  set macro_pins 0
  set macro_cells [expr {$clock eq "clk_core" ? [get_cells -quiet -filter "ref_name =~ fake*" *] : {}}]
  foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock]} { continue }
      incr macro_pins
      set pin_name [get_full_name $pin]
      if {$pin_name in $listed} { continue }
      if {"clk_core" ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} { continue }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { fail "$name: no arrival at $pin_name" }
      lappend latencies [list $arrival $pin_name]
    }
  }
  set macros [llength [lsearch -all -regexp [lmap item $latencies {lindex $item 1}] {/(clk|rclk|wclk)$}]]
  if {$clock eq "clk_core" && $macros != $macro_pins} { fail "$name: only $macros of $macro_pins macro clock pins are clocked by clk_core" }

  set sorted [lsort -real -index 0 $latencies]
  lassign [lindex $sorted end] latest latest_pin
  lassign [lindex $sorted 0] earliest earliest_pin
  set sum 0.0
  foreach item $latencies { set sum [expr {$sum + [lindex $item 0]}] }
  puts [format "corner %s sinks %d macros %d max %.1f min %.1f mean %.1f skew %.1f latest %s earliest %s" \
    $name [llength $latencies] $macros $latest $earliest [expr {$sum / [llength $latencies]}] \
    [expr {$latest - $earliest}] $latest_pin $earliest_pin]
  exit 0
}

# parasitics: a SPEF given, or extracted here from the routed wires
if {[spef_of slow] eq ""} {
  if {![info exists ::env(CLOCK_DEF)]} { fail "no SPEF for a netlist" }
  read_design ""
  set root [[ord::get_db_block] findNet clk_core]
  if {$root eq "NULL" || [$root getWire] eq "NULL"} { fail "clk_core is not routed in $::env(CLOCK_DEF)" }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $stack/rcx_patterns.rules
  write_spef $out/extracted.spef
}

# each corner and clock in a session of its own, so that no view of another corner mixes in;
# clk_pb is reported for the chip's tree but has no limit
set failed 0
puts [format "%-8s %-9s %6s %6s %9s %9s %9s %9s" corner clock sinks macros "max ps" "min ps" "mean ps" "skew ps"]
foreach {clock period} $clocks {
  foreach {name corner} $corners {
    set ::env(CLOCK_CORNER) [list $name $corner $clock]
    if {[catch {exec [info nameofexecutable] -exit -no_splash [info script] 2>@1} output]} {
      puts $output
      fail "the $name corner of $clock did not run"
    }
    if {![regexp {corner \S+ sinks (\d+) macros (\d+) max (\S+) min (\S+) mean (\S+) skew (\S+) latest (\S+) earliest (\S+)} \
          $output -> sinks macros latest earliest mean skew latest_pin earliest_pin]} {
      puts $output
      fail "no figures from the $name corner of $clock"
    }
    puts [format "%-8s %-9s %6d %6d %9.1f %9.1f %9.1f %9.1f" $name $clock $sinks $macros $latest $earliest $mean $skew]
    if {$name eq $limit_corner && $clock eq "clk_core"} {
      set figures [list $latest $skew $sinks]
      set extremes "latest $latest_pin, earliest $earliest_pin"
    }
  }
}
unset ::env(CLOCK_CORNER)

lassign $figures latest skew sinks
set verdict pass
if {$latest > $max_latency_ps || $skew > $max_skew_ps} { set verdict FAIL }
puts "  $extremes"
puts [format "clock tree: %s, %s corner: insertion %.1f ps (max %.0f), skew %.1f ps (max %.0f) over %d sinks" \
  $verdict $limit_corner $latest $max_latency_ps $skew $max_skew_ps $sinks]
exit [expr {$verdict eq "pass" ? 0 : 1}]
