source [file join [file dirname [info script]] common.tcl]
open_stage $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]

# the port that clocks a register, found through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order over columns of the given width, west to east
proc serpentine {insts column} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {$x / $column}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

set by_clock [dict create clk_pb {} clk_core {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $by_clock $source]} { error "scan_stitch: [$inst getName] is clocked from '$source'" }
  dict lappend by_clock $source $inst
}
set band [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set pb_flops [serpentine [dict get $by_clock clk_pb] $band]
set core_flops [serpentine [dict get $by_clock clk_core] $band]
set total [expr {[llength $pb_flops] + [llength $core_flops]}]
if {[llength $pb_flops] > $total / $scan_chains} { error "scan_stitch: clk_pb flip-flops exceed one chain" }

# chain 0 starts with the clk_pb flip-flops, so its share of clk_core ones is smaller
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stop [expr {($chain + 1) * $total / $scan_chains - [llength $pb_flops]}]
  lappend chains [lrange $core_flops $start [expr {$stop - 1}]]
  set start $stop
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc sweep_dead {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} { return }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF|INV)} $master]} { return }
      if {[$driver findITerm A] ne "NULL"} { set next [[$driver findITerm A] getNet] }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "scan_stitch: net $name exists" }
  return $net
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net $block "scan_in\[$chain\]"]
  if {$chain == 0} {
    foreach inst $pb_flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    # lockup latch, open while clk_pb is low, holds the last clk_pb bit for half a cycle
    set last [lindex $pb_flops end]
    set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_0]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set previous [new_net $block scan_lockup_0_q]
    [$latch findITerm Q] connect $previous
    lassign [centre $last] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the scan output leaves its tie cell, and buffers left without loads go with it
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    sweep_dead $old
  }
  $bterm connect $previous
  set length [llength $members]
  if {$chain == 0} { incr length [llength $pb_flops] }
  lappend lengths $length
}
puts "scan_stitch: chain lengths $lengths, [llength $pb_flops] clk_pb flip-flops at the head of chain 0"
global_connect

save_stage 6_scan_stitch
write_verilog $::env(FLOW_OUT)/6_scan_stitch.v
