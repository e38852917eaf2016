package rxe_pkg;
  localparam int WAYS = 2;
endpackage

module rxe_engine
  import rxe_pkg::*;
(
  input  logic       clk_core,
  input  logic       clk_pb,
  input  logic       load,
  input  logic [7:0] data,
  input  logic       scan_en
);

  logic [7:0] count;
  logic [7:0] pair [WAYS];
  logic [7:0] rxe_unit_data;

  assign rxe_unit_data = data;

  always_ff @(posedge clk_core) begin
    logic [7:0] next;
    next = count + 8'd1;
    if (load) count <= next;
    for (int i = 0; i < WAYS; i++) pair[i] <= data;
  end

  logic [7:0] way_word [WAYS];

  always_ff @(posedge clk_core) begin
    if (load) way_word[data[0]] <= data;
  end

  rxe_unit u_unit (
    .clk  (clk_pb),
    .data (rxe_unit_data)
  );

endmodule

module rxe_unit (
  input logic       clk,
  input logic [7:0] data
);

  logic [3:0] low, high;

  always_ff @(posedge clk) begin
    {high, low} <= data;
    if (data <= 8'd3) low <= '0;
  end

endmodule

module rxe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
