module rxe_result_formatter (
  input  logic         clk,
  input  logic         rst_core,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [23:0]  req_tag,
  input  logic [7:0]   req_status,
  input  logic         req_match,
  input  logic [7:0]   req_ptr,

  output logic         fmt_rd_valid,
  input  logic         fmt_rd_ready,
  output logic [7:0]   fmt_rd_ptr,
  input  logic [255:0] fmt_rd_data,
  output logic         fmt_release,
  output logic [7:0]   fmt_release_ptr,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [287:0] res_data
);

  localparam logic [7:0] STATUS_MATCH = 8'h01;

  logic         pending;
  logic         granted;
  logic [23:0]  pending_tag;
  logic [7:0]   pending_status;
  logic [7:0]   pending_ptr;

  logic         out_valid;
  logic         skid_valid;
  logic [287:0] skid_data;

  logic         req_fire;
  logic         take;
  logic         write;
  logic [287:0] write_data;

  // requests
  assign req_ready = !pending && !skid_valid;
  assign req_fire = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      pending <= 1'b0;
      granted <= 1'b0;
    end else if (req_fire && req_match) begin
      pending <= 1'b1;
      granted <= 1'b0;
    end else if (pending && granted) begin
      pending <= 1'b0;
      granted <= 1'b0;
    end else if (fmt_rd_valid && fmt_rd_ready) begin
      granted <= 1'b1;
    end
  end

  logic pending_clk;

  rxe_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (req_fire),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_tag <= req_tag;
    pending_status <= req_status;
    pending_ptr <= req_ptr;
  end

  // vector read and release
  assign fmt_rd_valid = pending && !granted;
  assign fmt_rd_ptr = pending_ptr;
  assign fmt_release = pending && granted;
  assign fmt_release_ptr = pending_ptr;

  // result assembly
  always_comb begin
    if (pending && granted) begin
      write = 1'b1;
      write_data = {fmt_rd_data | {256{pending_status != STATUS_MATCH}}, pending_status, pending_tag};
    end else begin
      write = req_fire && !req_match;
      write_data = {{256{1'b1}}, req_status, req_tag};
    end
  end

  // output register and skid buffer
  // a request is taken only while the skid buffer is empty, so a new result
  // always finds room
  assign take = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (take) begin
      out_valid <= skid_valid || write;
      skid_valid <= 1'b0;
    end else if (write) begin
      out_valid <= 1'b1;
      skid_valid <= out_valid;
    end
  end

  logic result_load;
  logic skid_load;
  logic result_clk;
  logic skid_clk;

  assign result_load = take ? skid_valid || write : write && !out_valid;
  assign skid_load = write && out_valid && !take;

  rxe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= skid_valid ? skid_data : write_data;
  end

  rxe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= write_data;
  end

  assign res_valid = out_valid && !rst_core;

endmodule
