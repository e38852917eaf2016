# kit and derived stack
set platform $::env(FLOW_PLATFORM)
set stack $::env(FLOW_STACK)
set vts {R L}
set cell_lefs {}
foreach vt $vts { lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set macro_cells {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64}
set macro_lefs {}
foreach macro $macro_cells { lappend macro_lefs $platform/lef/$macro.lef }

set slow_libs {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $macro_cells { lappend slow_libs $platform/lib/NLDM/$macro.lib }

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# floorplan
# core 1.6 wide to 1 high at 48% of cells and macros, from flow/size_floorplan.py
set core_width 278.100
set core_height 173.880
set core_margin 2.16
set macro_halo 2.0
set region_widths {ingress 10.0 program 20.72 lanes 10.0 list 12.36 bank_a 37.25 channel 140.52 bank_b 37.25 egress 10.0}
set region_members {
  ingress {u_fifo.* u_reader.* u_decoder.* u_rst_*}
  lanes   {g_lane* u_list.* u_sequencer.*}
  channel {u_merge.* u_capture.*}
  egress  {u_formatter.*}
}
set macro_groups {
  program {g_lane*.u_program.* fakeram7_128x64 MY}
  list    {u_list.u_list.* fakeregfile_64x64 R0}
  bank_a  {u_capture.g_bank*.u_bank.* fakeram7_64x256 MY {0 2}}
  bank_b  {u_capture.g_bank*.u_bank.* fakeram7_64x256 R0 {1 3}}
}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# taps
set tap_distance 25
# sizing allowances that the netlist does not hold, as run r04 measured them: taps took
# 0.404% of the core (4,958 taps, 145 um2), and the timing-driven global placement's
# buffers and sizing added 3.84% to the cell area (413 um2)
set tap_share 0.00404
set place_growth 0.0384

# power grid
set rail_width 0.018
set m5_width 0.216
set m5_pitch 2.7
set macro_strap_pitch 1.35
set m6_width 0.544
set m7_width 0.544
set feed_lattice 50.0
set feed_origin {10.0 10.0}
# bump pad, fed every feed_step along each strap of its rail under it; 0 feeds one point
set feed_pad 16.0
set feed_step 2.0
# odd counts of strap pairs a lattice pitch put the VSS straps under the VSS bumps too
set m6_pairs_per_lattice 11
set m6_pitch [expr {$feed_lattice / $m6_pairs_per_lattice}]
set m7_pairs_per_lattice 9
set m7_pitch [expr {$feed_lattice / $m7_pairs_per_lattice}]
set slow_supply 0.63
set macro_power {fakeram7_128x64 2.0e-3 fakeram7_64x256 4.0e-3 fakeregfile_64x64 3.0e-3}

# placement
set place_density 0.62
set routing_layers M2-M7
set clock_layers M4-M7
set setup_margin 0
set hold_margin 0

# scan
set scan_chains 8
# reset synchronizers and the FIFO's pointer synchronizers
set scan_exclude {u_rst_*.stage* u_fifo.u_*_gray_sync.stage*}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_port_enable scan_en
# Slew kept in hand by every electrical repair: the sign-off's extraction read a delay cell's
# output 1.8% over its limit where the flow's own read it under (run r08).
set slew_margin 10
# The capture banks' read data runs up to 175 um from the banks' pins to EP and the formatter.
# On one such net the extracted wire delay was 190 ps where the global routes' estimate gave
# 53 ps (run r16a), so each repair ahead of a timing repair buffers a net longer than 100 um,
# which keeps each piece's wire delay near a quarter of that. The repair after hold buffering
# does not: its buffers on 209 long nets took the global route's slack to -70.9 ps (run r16b).
set max_wire_length 100

# corners of the back end: the slow one for setup, the fast one for hold, macros' one view in both
set fast_libs {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    # the kit has two dates of some fast libraries; the older matches the slow set
    lappend fast_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib.gz]] 0]
  }
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
foreach macro $macro_cells { lappend fast_libs $platform/lib/NLDM/$macro.lib }
set corner_libs [dict create slow $slow_libs fast $fast_libs]
set typical_libs {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend typical_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]] 0]
  }
  lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro $macro_cells { lappend typical_libs $platform/lib/NLDM/$macro.lib }

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set cts_setup_margin 10
# Hold repaired at the tree only to a small margin: in run r06 the global routes moved hold
# by up to 25 ps either way, so most padding against the placement's estimate was wasted.
set cts_hold_margin 5
# The sign-off picks the reference register of the port budgets at each corner alone. With
# both corners loaded the flow's pick was clocked 10.2 ps later at the fast corner (run r08),
# so hold at the inputs is repaired against budgets 12 ps earlier.
set input_hold_allowance 12
# At the slow corner alone the sign-off picked for clk_core's budgets a register clocked
# 8.5 ps later than the flow's pick (run r09: 287.0 against 278.5 ps), so an input path that
# the flow read at +25.1 ps signed off at +23.6 ps; inputs' setup is repaired against
# budgets 10 ps later.
set input_setup_allowance 10
# the delay cells give a hold buffer's delay in less area than a buffer
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
# the repair aims about 10 ps further on global routes; long nets out of the macros still
# lost up to 20 ps to their routed wires in trials, which the eco rounds take up
set route_setup_margin 20
# In run r06 the fast corner's worst hold fell 0.5 ps from the global routes to the
# extracted layout and 0.6 ps more to the sign-off (13.0, 12.5, 11.9 ps), and legalizing
# after repair costs about 1 ps. 8 ps here keeps the routed layout above the eco margin.
set route_hold_margin 8

# repair on extracted wires after routing
set eco_rounds 2
# 25 ps, 7 ps above what the sign-off must keep, since in run r06 the sign-off read setup
# 7 ps better than the flow's extracted layout (+44.1 ps against +37.1 ps)
set eco_setup_margin 25
# the 5 ps that the sign-off must keep at the fast corner, and the 5.5 ps by which it read
# below the flow's extracted layout in run r16h, at a capture bank's write data (+4.9 ps
# against +10.4 ps, on the sign-off's own extraction at FF; 2.5 ps in run r13, at the program
# copies' write data), and 1.5 ps more
set eco_hold_margin 12

# threshold voltage after routing
# the eco stage's setup margin, for the same reason
set leakage_setup_guard 25
set leakage_steps {400 300 200 150 100 70 50 30 20}
set leakage_group 500
# a swap also slows paths two cells away through the slew at a side input; paths that
# lose less than this are left as they are
set leakage_slew_spread 0.5

# finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
