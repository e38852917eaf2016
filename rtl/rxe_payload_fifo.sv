module rxe_payload_fifo (
  input  logic        clk_pb,
  input  logic        wr_rst,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_pb_in_core,
  input  logic        scan_en,

  input  logic        pay_tvalid,
  output logic        pay_tready,
  input  logic [63:0] pay_tdata,
  input  logic [7:0]  pay_tkeep,
  input  logic        pay_tlast,
  input  logic [15:0] pay_tuser,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [63:0] fifo_tdata,
  output logic [7:0]  fifo_tkeep,
  output logic        fifo_tlast,
  output logic [15:0] fifo_tuser
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 89;

  // a side clears its pointers only this many of its own cycles after its
  // reset copy asserts, so the other side has stopped before it sees the jump
  localparam int CLEAR_DELAY = 6;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_pb;
  logic [CLEAR_DELAY-1:0] wr_hold;
  logic       wr_clear;
  logic       wr_full;
  logic       push;

  logic       rd_rst;
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_core;
  logic [CLEAR_DELAY-1:0] rd_hold;
  logic       rd_clear;
  logic       rd_empty;
  logic       pop;

  // write side

  assign wr_full = wr_gray == {~rd_gray_pb[3:2], rd_gray_pb[1:0]};
  assign pay_tready = !wr_rst && !wr_full;
  assign push = pay_tvalid && pay_tready;
  assign wr_clear = wr_rst && wr_hold[CLEAR_DELAY-1];

  // a shift register of ones rather than a counter, so it also settles from
  // an unknown start while the reset is held from power-up
  always_ff @(posedge clk_pb) begin
    if (!wr_rst) begin
      wr_hold <= '0;
    end else begin
      wr_hold <= {wr_hold[CLEAR_DELAY-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk_pb) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin + 4'd1;
      wr_gray <= to_gray(wr_bin + 4'd1);
    end
  end

  rxe_sync_cell #(.WIDTH(4), .STAGES(2)) u_rd_gray_sync (
    .clk (clk_pb),
    .d   (rd_gray),
    .q   (rd_gray_pb)
  );

  // storage, one clock gate per entry
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    rxe_clock_gate u_gate (
      .clk         (clk_pb),
      .enable      (push && wr_bin[2:0] == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {pay_tuser, pay_tlast, pay_tkeep, pay_tdata};
    end

    assign storage[entry] = word;
  end

  // read side
  assign rd_rst = rst_core || rst_pb_in_core;
  assign rd_empty = rd_gray == wr_gray_core;
  assign fifo_valid = !rd_rst && !rd_empty;
  assign pop = fifo_valid && fifo_ready;
  assign rd_clear = rd_rst && rd_hold[CLEAR_DELAY-1];

  always_ff @(posedge clk_core) begin
    if (!rd_rst) begin
      rd_hold <= '0;
    end else begin
      rd_hold <= {rd_hold[CLEAR_DELAY-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin <= rd_bin + 4'd1;
      rd_gray <= to_gray(rd_bin + 4'd1);
    end
  end

  rxe_sync_cell #(.WIDTH(4), .STAGES(2)) u_wr_gray_sync (
    .clk (clk_core),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  // the entry under the read pointer was written at least two core edges
  // before the synchronized write pointer shows it, so it is stable here
  assign {fifo_tuser, fifo_tlast, fifo_tkeep, fifo_tdata} = storage[rd_bin[2:0]];

endmodule
