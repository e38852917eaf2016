module rxe_engine (clk_core,
    d,
    en,
    se);
 input clk_core;
 input d;
 input en;
 input se;

 wire clknet_0_clk_core;
 BUFx4_ASAP7_75t_R clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0_clk_core));
 ICGx1_ASAP7_75t_R \u_a.u_gate.u_icg  (.CLK(clknet_0_clk_core),
    .ENA(en),
    .SE(se),
    .GCLK(\u_a._00001_ ));
 BUFx4_ASAP7_75t_R clkbuf_0_u_a__00001_ (.A(\u_a._00001_ ),
    .Y(clknet_0_u_a__00001_));
 SDFHx1_ASAP7_75t_R \u_a.word[0]$_DFF_P_  (.CLK(clknet_0_u_a__00001_),
    .QN(_0001_),
    .D(d),
    .SE(se),
    .SI(d));
 SDFHx1_ASAP7_75t_R \u_a.word[1]$_DFF_P_  (.CLK(clknet_0_u_a__00001_),
    .QN(_0002_),
    .D(_0001_),
    .SE(se),
    .SI(_0001_));
 SDFHx1_ASAP7_75t_R \u_b.count$_DFFE_PP_  (.CLK(clknet_0_clk_core),
    .QN(_0003_),
    .D(_0005_),
    .SE(se),
    .SI(_0002_));
 INVx1_ASAP7_75t_R _1001_ (.A(_0003_),
    .Y(_0004_));
 INVx1_ASAP7_75t_R _1002_ (.A(en),
    .Y(_0006_));
 AO22x1_ASAP7_75t_R _1003_ (.A1(_0004_),
    .A2(_0006_),
    .B1(d),
    .B2(en),
    .Y(_0005_));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
