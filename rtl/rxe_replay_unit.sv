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

  // history in groups of eight bytes, one clock gate each
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic group_clk;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index[6:3] == 4'(group)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic [7:0] stored;

      always_ff @(posedge group_clk) begin
        if (write_index[2:0] == 3'(slot)) begin
          stored <= write_byte;
        end
      end

      assign history[8 * group + slot] = stored;
    end
  end

  // compare ports
  for (genvar port = 0; port < 4; port++) begin : g_port
    assign read_byte[port] = history[read_index[port]];
  end

endmodule
