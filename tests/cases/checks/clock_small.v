module clock_small (clk_core, d, en, q);
  input clk_core;
  input d;
  input en;
  output q;
  wire c0, c1, c2, g, n0, n1, n2;

  BUFx4_ASAP7_75t_R root (.A(clk_core), .Y(c0));
  BUFx4_ASAP7_75t_R left (.A(c0), .Y(c1));
  BUFx4_ASAP7_75t_R right (.A(c0), .Y(c2));
  DFFHQNx1_ASAP7_75t_R f0 (.CLK(c1), .D(d), .QN(n0));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(c1), .D(n0), .QN(n1));
  DFFHQNx1_ASAP7_75t_R f2 (.CLK(c2), .D(n1), .QN(n2));
  ICGx1_ASAP7_75t_R gate (.CLK(c2), .ENA(en), .SE(1'b0), .GCLK(g));
  DFFHQNx1_ASAP7_75t_R f3 (.CLK(g), .D(n2), .QN(q));
  fakeram7_64x256 bank (.clk(c1), .ce_in(en), .we_in(1'b0));
endmodule
