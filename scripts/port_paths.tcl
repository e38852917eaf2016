source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(FLOW_CORNER)
set top $::env(FLOW_TOP)

# the sign-off's own netlist and parasitics, one corner, the functional constraints with their drivers
read_lef $stack/tech.lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] { read_liberty $lib }
read_verilog $::env(FLOW_IN)
link_design $top
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# worst path through every port
# The slack of a port is that of the worst path through it, where the sign-off's path list
# keeps only the worst path of each end point. The path search names the two ends, and its
# slack must be the port's own, or the file is left unwritten.
set lines [list "# netlist\t[file normalize $::env(FLOW_IN)]" "# parasitics\t[file normalize $::env(FLOW_SPEF)]" \
  "# port\tdirection\tcheck\tslack ps\tstart\tend"]
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} { continue }
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {delay check} {max setup min hold} {
    # A port that drives or loads nothing (desc_data[80] to [93] in release 1.4) is written as
    # unloaded, and a port without a path for another reason (scan_en held at 0, the reset
    # pins' hold) as none, which the check refuses within a port group.
    # the port's slack is read ahead of the search, since a later query frees the found paths
    set slack [get_property $port slack_$delay]
    set path [lindex [find_timing_paths -path_delay $delay $side $port -sort_by_slack] 0]
    if {$path eq ""} {
      set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
      lappend lines [join [list $name $direction $check [expr {$loads ? "none" : "unloaded"}] - -] \t]
      continue
    }
    set found [expr {1e12 * [$path slack]}]
    if {abs($found - $slack) > 0.005} {
      puts "port paths: cannot run: $name $check slack $slack ps, its worst path $found ps"
      exit 1
    }
    lappend lines [join [list $name $direction $check [format %.3f $slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
  }
}

set file [open $::env(FLOW_OUT) w]
puts $file [join $lines \n]
close $file
puts "port paths: $corner [expr {[llength $lines] - 3}] port checks"
