# clocks
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_pb -period 1000 [get_ports clk_pb]
set_clock_uncertainty -setup 38 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_pb]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_pb}]

# scan shift is off in function, so the test muxes select functional data
set_case_analysis 0 [get_ports scan_en]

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

# The layout flow repairs hold against inputs that come earlier than their budgets, and setup
# against inputs that come later, by the allowances that flow/corners.tcl gives; everywhere
# else the minimum input delay is 0 and the maximum is the budget.
set input_min 0
if {[info exists ::flow_input_hold_allowance]} { set input_min [expr {-$::flow_input_hold_allowance}] }
set input_late 0
if {[info exists ::flow_input_setup_allowance]} { set input_late $::flow_input_setup_allowance }

# descriptor port (clk_core)
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max [expr {500 + $input_late}] [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_edge -min $input_min [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_edge -max 560 [get_ports desc_ready]
set_output_delay {*}$core_edge -min 0 [get_ports desc_ready]

# result port (clk_core)
set_output_delay {*}$core_edge -max 560 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_edge -max [expr {500 + $input_late}] [get_ports res_ready]
set_input_delay {*}$core_edge -min $input_min [get_ports res_ready]

# payload port (clk_pb)
set pb_edge [at_mean_arrival clk_pb]
set payload_inputs [get_ports {pay_tvalid pay_tdata[*] pay_tkeep[*] pay_tlast pay_tuser[*]}]
set_input_delay {*}$pb_edge -max [expr {400 + $input_late}] $payload_inputs
set_input_delay {*}$pb_edge -min $input_min $payload_inputs
set_output_delay {*}$pb_edge -max 450 [get_ports pay_tready]
set_output_delay {*}$pb_edge -min 0 [get_ports pay_tready]

# scan ports in function
# chain 0 starts in the clk_pb domain, every chain ends in clk_core
set_input_delay {*}$pb_edge -max [expr {400 + $input_late}] [get_ports {scan_in[0]}]
set_input_delay {*}$pb_edge -min $input_min [get_ports {scan_in[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -max [expr {400 + $input_late}] $core_scan_inputs
set_input_delay {*}$core_edge -min $input_min $core_scan_inputs
set_output_delay {*}$core_edge -max 560 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# resets
# Both reset pins are asynchronous and reach only the first stages of the reset
# synchronizers. Bound them to one clk_pb period so that every copy sees a pin
# edge within one cycle of the others, and drop hold, which a synchronizer absorbs.
set reset_pins [get_ports {rst_core_n rst_pb_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# payload FIFO crossing
# The clocks are asynchronous and meet in the payload FIFO, where Gray pointers
# pass into two-stage synchronizers both ways and the read side takes a storage
# word at least two core cycles after it was written. The lockup latch of chain 0
# crosses too, but it is idle while scan_en is 0. One clk_pb period bounds the
# skew between Gray bits and settles each word long before it is read. Hold is
# not checked, because a synchronizer takes any arrival and a word is read only
# after it has settled.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_pb] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pb]
set_false_path -hold -from [get_clocks clk_pb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pb]
