source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(READ_CORNER)
set views $::env(READ_VIEWS)
set out $::env(READ_OUT)
set top $::env(FLOW_TOP)
file mkdir $out

# views
foreach view [list $views/$top.lef $views/${top}_$corner.lib $views/${top}_${corner}_arrival.tsv $stack/tech.lef] {
  if {![file isfile $view]} {
    puts "read back: cannot run: no view $view"
    exit 1
  }
}
read_lef $stack/tech.lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $views/$top.lef
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
foreach lib [lsearch -all -inline $libs *INVBUF_RVT*] { read_liberty $lib }
read_liberty $views/${top}_$corner.lib

# one-instance top with every signal pin of the abstract on a port of its own
set master [[ord::get_db] findMaster $top]
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  if {![dict exists $widths $name] || $index > [dict get $widths $name]} { dict set widths $name $index }
  dict set directions $name [string tolower [$mterm getIoType]]
}
set names [lsort -dictionary [dict keys $widths]]
set lines [list "module ${top}_top ([join $names {, }]);"]
foreach name $names {
  set range [expr {[dict get $widths $name] >= 0 ? "\[[dict get $widths $name]:0\] " : ""}]
  lappend lines "  [dict get $directions $name] $range$name;"
}
lappend lines "  $top u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);" endmodule
set netlist $out/${top}_top.v
set file [open $netlist w]
puts $file [join $lines \n]
close $file
read_verilog $netlist
link_design ${top}_top

# clocks and drive as in the block's sign-off
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_pb -period 1000 [get_ports clk_pb]
set_clock_uncertainty -setup 38 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_pb]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_pb}]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, counted from the block's register nearest the mean arrival of the clock, whose
# figures hold the specification's driver at the clock pin as the top's own drive does
set reference {}
set file [open $views/${top}_${corner}_arrival.tsv]
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [llength [split $line \t]] != 5} { continue }
  lassign [split $line \t] clock pin mean early late
  dict set reference $clock [list $mean $early $late]
}
close $file
set budgets {
  desc_in    clk_core input  {desc_valid desc_data[*]}                                  500
  desc_ready clk_core output {desc_ready}                                               560
  res_out    clk_core output {res_valid res_data[*]}                                    560
  res_ready  clk_core input  {res_ready}                                                500
  pay_in     clk_pb   input  {pay_tvalid pay_tdata[*] pay_tkeep[*] pay_tlast pay_tuser[*]} 400
  pay_tready clk_pb   output {pay_tready}                                               450
}
foreach {group clock direction ports budget} $budgets {
  if {![dict exists $reference $clock]} {
    puts "read back: cannot run: no arrival of $clock in ${top}_${corner}_arrival.tsv"
    exit 1
  }
  lassign [dict get $reference $clock] mean early late
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] [get_ports $ports]
    set_input_delay -clock $clock -min $early [get_ports $ports]
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $late}] [get_ports $ports]
    set_output_delay -clock $clock -min [expr {-$early}] [get_ports $ports]
  }
}

# worst slack of each group
proc worst {check direction ports} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $check $side [get_ports $ports] -group_path_count 1000 -sort_by_slack]
  if {![llength $paths]} { return "" }
  return [format %.2f [expr {1e12 * [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]}]]
}
foreach {group clock direction ports budget} $budgets {
  puts "read back: $corner $group setup [worst max $direction $ports] hold [worst min $direction $ports]"
}

# clock pins as the view gives them: load, and the tree's insertion at the slew the top drives
set file [open $views/${top}_$corner.lib]
set liberty [read $file]
close $file
proc table_at {liberty pin type slew} {
  set start [string first "pin(\"$pin\")" $liberty]
  set body [string range $liberty $start [string first "pin(" $liberty [expr {$start + 1}]]]
  set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $type]
  if {![regexp $pattern $body -> template values]} {
    return ""
  }
  regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $liberty -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
  lassign [lrange $index $at-1 $at] x0 x1
  lassign [lrange $values $at-1 $at] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
foreach clock {clk_core clk_pb} {
  set pin [get_pins u_block/$clock]
  set slew [get_property $pin slew_max_rise]
  set figures [list capacitance_ff [get_property [get_lib_pins ${top}_$corner/$top/$clock] capacitance] \
    drive_ps [get_property $pin arrival_max_rise] slew_ps $slew]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set value [table_at $liberty $clock $type $slew]
    if {$value eq ""} {
      puts "read back: cannot run: no $type of $clock in ${top}_$corner.lib"
      exit 1
    }
    lappend figures [lindex [split $type _] 0]_insertion_ps $value
  }
  lassign [dict get $reference $clock] mean early late
  lappend figures mean_arrival_ps $mean early_arrival_ps $early late_arrival_ps $late
  puts "read back: $corner clock $clock [join [lmap {key value} $figures { format %s=%.2f $key $value }]]"
}
