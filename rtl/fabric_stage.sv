module fabric_stage
  import dibr_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [FABRIC_BITS-1:0] in_data,
  output logic                   out_valid,
  output logic [FABRIC_BITS-1:0] out_data
);

  logic data_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // no reset, so a reset never drops a beat
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
