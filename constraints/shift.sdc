# clocks
# the tester drives both clocks from one source in shift, so they are timed as one phase
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_pb -period 10000 [get_ports clk_pb]
set_clock_uncertainty -setup 38 [get_clocks {clk_core clk_pb}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_pb}]

# scan shift is on, so every chain runs from scan_in to scan_out
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so their delays carry 10% each way
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports
set core_edge [at_mean_arrival clk_core]
set pb_edge [at_mean_arrival clk_pb]
set_input_delay {*}$pb_edge -max 2500 [get_ports {scan_in[0]}]
set_input_delay {*}$pb_edge -min 0 [get_ports {scan_in[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -max 2500 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# functional ports
# the tester holds them during shift, and they keep their functional budgets
set_input_delay {*}$core_edge -max 500 [get_ports {desc_valid desc_data[*] res_ready}]
set_input_delay {*}$core_edge -min 0 [get_ports {desc_valid desc_data[*] res_ready}]
set_output_delay {*}$core_edge -max 560 [get_ports {desc_ready res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {desc_ready res_valid res_data[*]}]
set payload_inputs [get_ports {pay_tvalid pay_tdata[*] pay_tkeep[*] pay_tlast pay_tuser[*]}]
set_input_delay {*}$pb_edge -max 400 $payload_inputs
set_input_delay {*}$pb_edge -min 0 $payload_inputs
set_output_delay {*}$pb_edge -max 450 [get_ports pay_tready]
set_output_delay {*}$pb_edge -min 0 [get_ports pay_tready]

# resets
# Both reset pins are asynchronous and reach only the first stages of the reset
# synchronizers, so they keep the bound of the functional mode and drop hold.
set reset_pins [get_ports {rst_core_n rst_pb_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# payload FIFO crossing
# The FIFO's Gray pointers and storage words cross between the clocks in every
# mode, and in shift the synchronizers capture nothing that a chain reads, so
# they keep the functional bound. Only rising-edge launches from clk_pb are
# bounded, because chain 0 passes into clk_core through a lockup latch that
# launches on the falling edge and must keep its setup and hold checks.
set_max_delay 1000 -ignore_clock_latency -rise_from [get_clocks clk_pb] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pb]
set_false_path -hold -rise_from [get_clocks clk_pb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pb]
