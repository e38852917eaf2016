source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)
source $stack/setRC.tcl

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $stack/make_tracks.tcl

# region edges from west to east; logic regions share what the macro columns leave
set macro_columns {program list bank_a bank_b}
set fixed 0.0
set logic 0.0
foreach {region width} $region_widths {
  if {$region in $macro_columns} { set fixed [expr {$fixed + $width}] } else { set logic [expr {$logic + $width}] }
}
set scale [expr {($core_width - $fixed) / $logic}]
set edge $core_margin
foreach {region width} $region_widths {
  if {$region ni $macro_columns} { set width [expr {$width * $scale}] }
  dict set region_left $region $edge
  set edge [expr {$edge + $width}]
  dict set region_right $region $edge
  puts [format "region %-8s %8.2f to %8.2f um" $region [dict get $region_left $region] $edge]
}

# macros: stacked in their column, centred on the core height, on the M4 and M5 grid
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
set block [ord::get_db_block]
foreach {region spec} $macro_groups {
  lassign $spec pattern master orientation picks
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {$picks ne ""} {
    set chosen {}
    foreach index $picks { lappend chosen [lindex $found $index] }
    set found $chosen
  }
  if {[llength $found] == 0 || "" in $found} {
    error "floorplan: no $master instance for region $region ($pattern)"
  }
  set width [[[$block findInst [lindex $found 0]] getMaster] getWidth]
  set height [[[$block findInst [lindex $found 0]] getMaster] getHeight]
  set width [expr {$width / 1000.0}]
  set height [expr {$height / 1000.0}]
  set count [llength $found]
  set stack_height [expr {$count * $height + ($count - 1) * 2 * $macro_halo}]
  set x [snap [expr {([dict get $region_left $region] + [dict get $region_right $region] - $width) / 2}] 0.048]
  set y [snap [expr {$core_margin + ($core_height - $stack_height) / 2}] 0.048]
  foreach name $found {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set y [snap_up [expr {$y + $height + 2 * $macro_halo}] 0.048]
  }
}

# pins: data in from the west, results out to the east, clocks, resets and scan from the south
set_io_pin_constraint -pin_names [concat [get_ports desc_*] [get_ports pay_*]] -region left:*
set_io_pin_constraint -pin_names [get_ports res_*] -region right:*
set_io_pin_constraint -pin_names [concat [get_ports rst_*] [get_ports scan_*]] -region bottom:*
set clock_core_x [snap [expr {([dict get $region_left channel] + [dict get $region_right channel]) / 2}] 0.048]
set clock_pb_x [snap [expr {([dict get $region_left ingress] + [dict get $region_right ingress]) / 2}] 0.048]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $clock_core_x 0] -force_to_die_boundary
place_pin -pin_name clk_pb -layer $pin_layer_vertical -location [list $clock_pb_x 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 1_floorplan
