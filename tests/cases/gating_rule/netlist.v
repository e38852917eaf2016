module top ();
  ICGx1_ASAP7_75t_R \u_formatter.u_result_gate.u_icg  (.CLK(clk), .ENA(load), .SE(scan_en), .GCLK(gclk));
  ICGx1_ASAP7_75t_R \u_merge.u_gate.u_icg  (.CLK(clk), .ENA(write), .SE(scan_en), .GCLK(gclk2));
endmodule
