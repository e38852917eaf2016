source [file join [file dirname [info script]] common.tcl]
open_stage $::env(FLOW_IN)

global_placement -timing_driven -routability_driven -density $place_density

save_stage 5_global_place
