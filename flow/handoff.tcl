source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)

# one corner a session: with several loaded, a view takes clock-to-output times of another
read_lef $stack/tech.lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [dict get [dict merge $corner_libs [dict create typical $typical_libs]] $corner] { read_liberty $lib }
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# the views timed as the sign-off times the block, with settings from tools/
if {[info exists ::env(FLOW_VIEW_HOOK)]} { source $::env(FLOW_VIEW_HOOK) }

write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib

# every layer in use is closed over the whole outline, so that the chip routes nothing across
# the block through the gaps between its own shapes
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $out/$top.lef }
