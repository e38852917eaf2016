# rxe_engine: the settings that every configuration of the block shares (the release
# layout's and the ECO's): modes, macros, inserted scan, port budgets of the test modes,
# crossings, the stack and the listed structures

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the drop is judged at the corner of the specification's targets
[power]
corner = "SS"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# the handshake returns in shift mode, at their func budgets
[[timing.port]]
name = "desc_ready"
modes = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "res_ready"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "pay_tready"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "pay_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.56]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pb_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter only two-stage reset synchronizers, one in each domain for rst_core_n and rst_pb_n and one on clk_pb for their AND"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray pointers of the payload FIFO, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*.word"]
reason = "payload FIFO words, read on clk_core only once the synchronized write pointer covers them"

# the derived stack that ends at M7
[platform]
lef = ["build/flow/stack/tech.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the lockup latch where chain 0 passes from clk_pb to clk_core flip-flops, open while clk_pb is low"

[[allow]]
what = "unread_input"
names = ["desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]"]
reason = "bits 93 to 80 are reserved in every kind of descriptor and are written as zero, so no kind reads them"
