module view_engine (a,
    clk,
    en,
    y);
 input a;
 input clk;
 input en;
 output y;

 wire a_buf;
 wire clknet_0_clk;
 wire gclk;
 wire count_qn;
 wire count_hold;
 wire n1;
 wire n2;
 wire m0;

 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
 DECAPx1_ASAP7_75t_R FILLER_0_1 ();
 BUFx2_ASAP7_75t_R input1 (.A(a),
    .Y(a_buf));
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_fill.u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(en),
    .SE(en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \u_fill.count$_DFF_P_  (.CLK(clknet_0_clk),
    .D(a_buf),
    .QN(count_qn),
    .SE(en),
    .SI(a_buf));
 BUFx2_ASAP7_75t_R hold1 (.A(count_qn),
    .Y(count_hold));
 AND2x2_ASAP7_75t_R _1_ (.A(count_hold),
    .B(a_buf),
    .Y(n1));
 SDFHx1_ASAP7_75t_R \u_fill.holding$_DFF_P_  (.CLK(gclk),
    .D(n1),
    .QN(y),
    .SE(en),
    .SI(count_qn));
 INVx1_ASAP7_75t_R _2_ (.A(count_qn),
    .Y(n2));
 fakeregfile_128x64 \g_bank[0].u_color.u_macro  (.clk(clknet_0_clk),
    .wdata_in({n2,
    a_buf}),
    .rdata_out({m0}));
endmodule
