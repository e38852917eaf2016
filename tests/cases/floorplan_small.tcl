set platform $::env(FLOW_PLATFORM)
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs {}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} { lappend macro_lefs $platform/lef/$macro.lef }

set core_width 112.0
set core_height 70.0
set core_margin 2.16
set macro_halo 2.0
set region_widths {ingress 10.0 program 20.72 lanes 8.0 list 12.36 bank_a 37.25 channel 10.0 bank_b 37.25 egress 6.0}
set macro_groups {
  program {*u_prog* fakeram7_128x64 MY}
  list    {*u_list* fakeregfile_64x64 R0}
  bank_a  {*u_cap* fakeram7_64x256 MY {0}}
  bank_b  {*u_cap* fakeram7_64x256 R0 {1}}
}

set pin_layer_horizontal M4
set pin_layer_vertical M5
set routing_layers M2-M7
set clock_layers M4-M7

set scan_chains 2
set scan_exclude {*u_sync*}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_port_enable scan_en
