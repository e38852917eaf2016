source [file join [file dirname [info script]] common.tcl]
open_stage $::env(FLOW_IN)

# rows stop at the macros' halos; each row piece gets end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_taps
