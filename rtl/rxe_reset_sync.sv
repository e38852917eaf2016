module rxe_reset_sync (
  input  logic clk,
  input  logic rst_n_a,
  output logic rst_sync
);

  // the chain carries the pin's own polarity, so the first stage sees the
  // pin and nothing else
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_a};
  end

  assign rst_sync = ~stage[1];

endmodule
