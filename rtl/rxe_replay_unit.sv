module rxe_replay_unit (
  input  logic       clk,
  input  logic       scan_en,

  input  logic       write,
  input  logic [6:0] write_index,
  input  logic [7:0] write_byte,

  input  logic [6:0] read_index [4],
  output logic [7:0] read_byte [4]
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

  // compare ports
  for (genvar port = 0; port < 4; port++) begin : g_port
    assign read_byte[port] = history[read_index[port]];
  end

endmodule
