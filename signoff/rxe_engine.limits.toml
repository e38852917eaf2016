# rxe_engine: limits of the specification, ASAP7 with the stack cut at M7

kind = "block"
kit = "asap7"

# twice the planned 50,000 cells, as a ceiling for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
# gray pointers and reset copies settle within one packet-buffer period
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_pb"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# port budgets by interface
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "pay_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# handshake returns, derived in the specification's timing chapter
[[timing.port]]
name = "desc_ready"
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "pay_tready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# estimated SRAM powers for the drop analysis
[power]
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_64x64 = 3.0

# sustained throughput against max(ceil(T/4), 6) cycles a list read
[[goal]]
figure = "bench_step_cost_ratio"
max = 1.05

# the same bound on timed windows whose threads sit at backreference-live addresses
[[goal]]
figure = "bench_step_cost_ratio_backref"
max = 1.05

# outline at 1.6 to 1 and 48% starting utilization, sized from the netlist with the
# redesigned backreference path (about 263 x 166 um); the bound admits 47.6%
[[goal]]
figure = "die_area_um2"
max = 44000
