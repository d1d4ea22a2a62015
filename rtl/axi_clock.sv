module axi_clock (
  input  logic clk,
  input  logic aclken,
  input  logic scan_en,
  output logic axi_edge,
  output logic clk_axi
);

  // no reset on the phase path, so clk_axi keeps the phase of s_axi_aclken through every reset
  always_ff @(posedge clk) begin
    axi_edge <= aclken;
  end

  // clk_axi rises at the end of every cycle in which axi_edge is high
  clock_gate u_gate (
    .clk(clk),
    .enable(axi_edge),
    .test_enable(scan_en),
    .gated_clk(clk_axi)
  );

endmodule
