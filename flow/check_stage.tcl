source [file join [file dirname [info script]] checks.tcl]
read_views
read_db $::env(FLOW_IN)
set out $::env(FLOW_OUT)

set faults 0
set sdc $::env(FLOW_CHECK_SDC)
set mode [file rootname [file tail $sdc]]
read_sdc $sdc
incr faults [report_failures "names in $mode" [check_constraint_names $sdc]]
incr faults [report_failures "endpoints in $mode" [check_endpoints $out/check_setup_$mode.txt]]
incr faults [report_failures macros [check_macros $macro_halo]]
incr faults [report_failures supplies [check_supplies]]
if {$faults > 0} { error "flow checks: $faults of them failed" }
