source [file join [file dirname [info script]] common.tcl]
open_stage $::env(FLOW_IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap offsets put every bump of the lattice over a crossing of an M7 and an M6 strap of
# its rail: VDD straps every pitch from the lattice origin, VSS straps half a pitch later
lassign $feed_origin origin_x origin_y
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / 1000.0}]
set m7_offset [expr {fmod($origin_x - $core_x, $m7_pitch)}]
while {$m7_offset < 0} { set m7_offset [expr {$m7_offset + $m7_pitch}] }
set m6_offset [expr {fmod($origin_y - $core_y, $m6_pitch)}]
while {$m6_offset < 0} { set m6_offset [expr {$m6_offset + $m6_pitch}] }

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.0 -starts_with POWER
# spacings are cut to whole nanometres, or the grid builder's pitch check fails by rounding
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset \
  -spacing [expr {floor(($m6_pitch / 2 - $m6_width) * 1000) / 1000}] -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
  -spacing [expr {floor(($m7_pitch / 2 - $m7_width) * 1000) / 1000}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, under the 45 nm that the deck asks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros: M5 straps across their M4 supply pins, clear of the signal pins on the west edge
# (east once mirrored); the grid builder does not stop a macro's pattern at a count, so a
# mirrored macro's pattern is shifted until its next strap would fall just outside the edge
set macro_pitch $macro_strap_pitch
set macro_step [expr {$macro_pitch / 2}]
set seen {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set key "[$master getName] [$inst getOrient]"
  if {$key in $seen} { continue }
  lappend seen $key
  lassign $key cell orient
  set width [expr {[$master getWidth] / 1000.0}]
  if {$orient eq "R0"} {
    set offset [expr {1.0 + $m5_width}]
  } else {
    set offset [expr {fmod($width + 0.01, $macro_step)}]
    if {$offset < 0.3} { set offset [expr {$offset + $macro_step}] }
  }
  set grid macro_${cell}_$orient
  define_pdn_grid -name $grid -macro -cells $cell -orient $orient -voltage_domains CORE -starts_with POWER
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -pitch $macro_pitch \
    -spacing [expr {$macro_step - $m5_width}] -offset $offset -starts_with POWER
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# the same points as the sign-off's sources of the drop analysis
set points [feed_points]
set sources [open $::env(FLOW_OUT)/feed_points.txt w]
foreach point $points { puts $sources $point }
close $sources
set sources [open $::env(FLOW_OUT)/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set items {}
  foreach point $points {
    lassign $point rail x y
    if {$rail eq $net} { lappend items [format {["M7", %.3f, %.3f]} $x $y] }
  }
  puts $sources "sources.$net = \[[join $items {, }]\]"
}
close $sources

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
