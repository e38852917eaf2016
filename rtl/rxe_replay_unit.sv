module rxe_replay_unit (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         write,
  input  logic [6:0]   write_index,
  input  logic [7:0]   write_byte,

  input  logic [7:0]   compare_byte,
  output logic [127:0] same
);

  logic [7:0] history [128];

  // one clock gate for each byte, so the history needs no hold multiplexers
  for (genvar index = 0; index < 128; index++) begin : g_byte
    logic byte_clk;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index == 7'(index)),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    logic [7:0] stored;

    always_ff @(posedge byte_clk) begin
      stored <= write_byte;
    end

    assign history[index] = stored;
  end

  // every byte against the step's byte, so a lane selects one bit instead of a byte
  for (genvar index = 0; index < 128; index++) begin : g_same
    assign same[index] = history[index] == compare_byte;
  end

endmodule
