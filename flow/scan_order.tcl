# stages of a chain reached from a net through buffers and inverters
proc scan_stages {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      } elseif {([string match SDFH* $master] && $pin eq "SI") || ($inst eq [scan_lockup] && $pin eq "D")} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc scan_lockup {} {
  return [[ord::get_db_block] findInst scan_lockup_0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# nets from a leaf clock net up to its port, through buffers, inverters and clock gates
proc clock_path {net} {
  set path {}
  while {$net ne "NULL" && [llength $path] < 64} {
    lappend path $net
    set driver [net_driver $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  return [lreverse $path]
}

proc pin_of {inst name} {
  return [get_pins -quiet "[$inst getName]/$name"]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# buffers and inverters left without loads go, back to the first net that still has one
proc sweep_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# flip-flops from the one nearest the given point onwards
proc nearest_order {flops x y} {
  set ordered {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [centre [lindex $flops $index]] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lappend ordered [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lassign [centre [lindex $ordered end]] x y
  }
  return [list $ordered $x $y]
}

# Each branch of the clock tree is taken whole, its sub-branches nearest first, so that a
# link leaves the common clock path as low in the tree as the chain's members allow.
proc tree_order {flops level x y} {
  global scan_order_path
  set branches {}
  foreach inst $flops {
    set path $scan_order_path($inst)
    dict lappend branches [lindex $path [expr {min($level, [llength $path] - 1)}]] $inst
  }
  if {[dict size $branches] == 1} {
    if {$level >= [llength $scan_order_path([lindex $flops 0])] - 1} { return [nearest_order $flops $x $y] }
    return [tree_order $flops [expr {$level + 1}] $x $y]
  }

  set ordered {}
  while {[dict size $branches]} {
    set best ""
    set best_distance Inf
    dict for {branch members} $branches {
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lassign [centre $inst] flop_x flop_y
        incr sum_x $flop_x
        incr sum_y $flop_y
      }
      set count [llength $members]
      set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
      if {$distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
    lassign [tree_order [dict get $branches $best] [expr {$level + 1}] $x $y] part x y
    lappend ordered {*}$part
    dict unset branches $best
  }
  return [list $ordered $x $y]
}

# The hold need of a link from the skew alone: the capture's late arrival less the launch's
# early one, less the common path's credit. Early arrivals are those of the fast corner.
proc link_need {launch capture spread} {
  global scan_order_arrival scan_order_path
  set launch_path $scan_order_path($launch)
  set capture_path $scan_order_path($capture)
  set common [lindex $capture_path 0]
  foreach a $launch_path b $capture_path {
    if {$a ne $b} { break }
    set common $a
  }
  set common_arrival $scan_order_arrival($common)
  set capture_arrival $scan_order_arrival($capture)
  return [expr {$capture_arrival - $scan_order_arrival($launch) + $spread * ($capture_arrival - $common_arrival)}]
}

proc chain_figures {flops spread units} {
  set same 0
  set wire 0.0
  set needs {}
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    set launch_leaf [[$launch findITerm CLK] getNet]
    if {$launch_leaf eq [[$capture findITerm CLK] getNet]} { incr same }
    set wire [expr {$wire + [manhattan $launch $capture] / $units}]
    lappend needs [link_need $launch $capture $spread]
  }
  return [list $same $wire $needs]
}

# Chains are ordered again once the clock tree stands, so that flip-flops of one leaf clock
# net follow each other. Membership and the scan ports stay as stitched, and the clk_pb
# flip-flops of chain 0 stay ahead of its lockup latch.
proc order_scan_chains {chains hold_margin} {
  global scan_order_arrival scan_order_path
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # trace each chain from its scan input
  set members {}
  set head_flops {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set found [scan_stages $net]
      if {[llength $found] != 1} { error "scan order: chain $chain forks or stops after [llength $flops] stages" }
      set stage [lindex $found 0]
      if {[string match *dbBTerm $stage]} {
        if {[$stage getName] ne "scan_out\[$chain\]"} { error "scan order: chain $chain ends at [$stage getName]" }
        break
      }
      set inst [$stage getInst]
      if {$inst eq [scan_lockup]} {
        set head_flops $flops
        set flops {}
        set net [[$inst findITerm Q] getNet]
        continue
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    lappend members $flops
  }

  # early clock arrivals at the flip-flops and along their tree
  array unset scan_order_arrival
  array unset scan_order_path
  foreach flops [concat $members [list $head_flops]] {
    foreach inst $flops {
      set nets [clock_path [[$inst findITerm CLK] getNet]]
      set path {}
      foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq ""} { continue }
        if {![info exists scan_order_arrival($driver)]} {
          set pin [pin_of [$driver getInst] [[$driver getMTerm] getName]]
          set scan_order_arrival($driver) [get_property $pin arrival_min_rise]
        }
        lappend path $driver
      }
      lappend path $inst
      set scan_order_path($inst) $path
      set scan_order_arrival($inst) [get_property [pin_of $inst CLK] arrival_min_rise]
    }
  }

  # the derates of the functional constraints, late over early
  set spread [expr {1.05 / 0.95 - 1}]

  # links under the hold margin by the timer, as stitched
  set under_before {}
  foreach flops $members {
    set count 0
    foreach inst $flops {
      if {[get_property [pin_of $inst SI] slack_min] < $hold_margin} { incr count }
    }
    lappend under_before $count
  }

  # order and rewire
  set stale {}
  set figures {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $members $chain]
    set head [[[lindex $flops 0] findITerm SI] getNet]
    lassign [centre [[net_driver $head] getInst]] x y
    set ordered [lindex [tree_order $flops 0 $x $y] 0]
    if {[lsort $ordered] ne [lsort $flops]} { error "scan order: chain $chain lost flip-flops" }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tail [net_driver [$port getNet]]
    if {$tail eq "" || [[$tail getInst] findITerm A] eq "NULL"} { error "scan order: scan_out\[$chain\] has no output buffer" }
    set tail [[$tail getInst] findITerm A]
    lappend stale [[$tail getNet] getName]
    foreach inst $flops { lappend stale [[[$inst findITerm SI] getNet] getName] }

    set previous $head
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail connect $previous

    lappend figures [list $chain [chain_figures $flops $spread $units] [chain_figures $ordered $spread $units]]
  }
  # the clk_pb flip-flops at the head of chain 0 are ordered among themselves, ahead of the latch
  set lockup [scan_lockup]
  set head [[[lindex $head_flops 0] findITerm SI] getNet]
  lassign [centre [[net_driver $head] getInst]] x y
  set ordered [lindex [tree_order $head_flops 0 $x $y] 0]
  if {[lsort $ordered] ne [lsort $head_flops]} { error "scan order: the head of chain 0 lost flip-flops" }
  lappend stale [[[$lockup findITerm D] getNet] getName]
  foreach inst $head_flops { lappend stale [[[$inst findITerm SI] getNet] getName] }
  set previous $head
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$lockup findITerm D] connect $previous
  lassign [chain_figures $head_flops $spread $units] same_before wire_before
  lassign [chain_figures $ordered $spread $units] same_after wire_after
  puts [format "scan order: head of chain 0, %d clk_pb links, same leaf %d -> %d, wire %.0f -> %.0f um" \
    [expr {[llength $head_flops] - 1}] $same_before $same_after $wire_before $wire_after]

  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { sweep_unloaded $net }
  }

  # links under the hold margin by the timer, fast corner, before the repairs
  estimate_parasitics -placement
  set under_after {}
  foreach flops $members {
    set count 0
    foreach inst $flops {
      if {[get_property [pin_of $inst SI] slack_min] < $hold_margin} { incr count }
    }
    lappend under_after $count
  }
  foreach item $figures under $under_before after $under_after {
    lassign $item chain before ordered
    lassign $before same_before wire_before needs_before
    lassign $ordered same_after wire_after needs_after
    puts [format "scan order: chain %d, %d links, same leaf %d -> %d, wire %.0f -> %.0f um, skew need worst %.1f -> %.1f ps, mean %.2f -> %.2f ps, SI under %g ps %d -> %d" \
      $chain [llength $needs_before] $same_before $same_after $wire_before $wire_after \
      [tcl::mathfunc::max {*}$needs_before] [tcl::mathfunc::max {*}$needs_after] \
      [expr {[tcl::mathop::+ {*}$needs_before] / [llength $needs_before]}] \
      [expr {[tcl::mathop::+ {*}$needs_after] / [llength $needs_after]}] $hold_margin $under $after]
  }
  unset_propagated_clock [all_clocks]
}
