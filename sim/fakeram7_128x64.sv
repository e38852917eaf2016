module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [63:0] wd_in,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [63:0] mem [128];

  // read data after a write is undefined at the macro, so it goes to x here
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
