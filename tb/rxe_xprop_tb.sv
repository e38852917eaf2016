`timescale 1ns / 1ps

module rxe_xprop_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 100;
  // the interface allows three edges of each clock before the handshakes fall
  localparam int SETTLE_EDGES = 3;

  logic         clk_core = 1'b0;
  logic         clk_pb = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_pb_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [95:0]  desc_data = '0;
  logic         pay_tvalid = 1'b0;
  logic         pay_tready;
  logic [63:0]  pay_tdata = '0;
  logic [7:0]   pay_tkeep = '0;
  logic         pay_tlast = 1'b0;
  logic [15:0]  pay_tuser = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [287:0] res_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #0.625 clk_core = ~clk_core;
  always #0.5 clk_pb = ~clk_pb;

  rxe_engine dut (
    .clk_core   (clk_core),
    .clk_pb     (clk_pb),
    .rst_core_n (rst_core_n),
    .rst_pb_n   (rst_pb_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .pay_tvalid (pay_tvalid),
    .pay_tready (pay_tready),
    .pay_tdata  (pay_tdata),
    .pay_tkeep  (pay_tkeep),
    .pay_tlast  (pay_tlast),
    .pay_tuser  (pay_tuser),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int core_edges = 0;
  int pb_edges = 0;
  int samples = 0;
  int unknown [string];

  task automatic sample(string port, logic [7:0] value, int width, int edges, bit released);
    string bits;
    if ($isunknown(value)) begin
      if (!unknown.exists(port)) unknown[port] = 0;
      unknown[port]++;
      bits = $sformatf("%b", value);
      if (unknown[port] <= 4)
        $display("ERROR %t edge %0d of its clock (%s): %s is %s", $realtime, edges,
                 released ? "released" : "in reset", port, bits.substr(8 - width, 7));
    end
  endtask

  // outputs are sampled just before each edge of their clock
  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    if (core_edges > SETTLE_EDGES) begin
      samples++;
      sample("desc_ready", desc_ready, 1, core_edges, rst_core_n);
      sample("res_valid", res_valid, 1, core_edges, rst_core_n);
    end
  end

  always @(posedge clk_pb) begin
    pb_edges <= pb_edges + 1;
    if (pb_edges > SETTLE_EDGES) begin
      samples++;
      sample("pay_tready", pay_tready, 1, pb_edges, rst_pb_n);
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_pb_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    #0.1;
    foreach (unknown[port]) $display("%s unknown at %0d edges", port, unknown[port]);
    $display("FIGURE unknown_samples %0d of %0d", unknown.sum(), samples);
    if (unknown.size() != 0) begin
      $display("XPROP FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
