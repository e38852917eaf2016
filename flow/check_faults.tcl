source [file join [file dirname [info script]] checks.tcl]
read_views
read_db $::env(FLOW_IN)
set out $::env(FLOW_OUT)

# each check must catch one planted fault
set bad_sdc $out/faults.sdc
set file [open $bad_sdc w]
puts $file "create_clock -name clk_core -period 1250 \[get_ports clk_core\]"
puts $file "set_false_path -from \[get_ports {no_such_port}\]"
close $file
read_sdc $bad_sdc

set block [ord::get_db_block]
set macro ""
set cell ""
foreach inst [$block getInsts] {
  if {$macro eq "" && [[$inst getMaster] isBlock]} { set macro $inst }
  if {$cell eq "" && [[$inst getMaster] getType] eq "CORE"} { set cell $inst }
}
$macro setPlacementStatus PLACED
$macro setOrient R90
[$cell findITerm VDD] disconnect

set caught 0
foreach {title failures} [list \
    names [check_constraint_names $bad_sdc] \
    endpoints [check_endpoints $out/check_setup_faults.txt] \
    macros [check_macros $macro_halo] \
    supplies [check_supplies]] {
  if {[llength $failures] > 0} {
    puts "fault $title: caught ([lindex $failures 0])"
    incr caught
  } else {
    puts "fault $title: missed"
  }
}
if {$caught != 4} { error "flow checks: [expr {4 - $caught}] planted faults went unseen" }
