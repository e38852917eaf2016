module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] mem [64];

  // write side
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // a read of the word being written returns x in the written bits, since the
  // macro gives no defined value there
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        for (int i = 0; i < 64; i++) begin
          rdata_out[i] <= wmask_in[i] ? 1'bx : mem[raddr_in][i];
        end
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
