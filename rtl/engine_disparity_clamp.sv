module engine_disparity_clamp
  import dibr_pkg::*;
(
  input  logic signed [16:0]     low,
  input  logic signed [16:0]     high,
  input  logic [OFFSET_BITS-1:0] offset,
  output logic signed [9:0]      disparity
);

  logic signed [22:0] sum;
  logic signed [22:0] shifted;

  // the offset joins above the rounding bit, so one sum does both
  assign sum = 23'(low) + (23'(high) <<< 5) + (23'($signed(offset)) <<< 8) + 23'sd128;
  assign shifted = sum >>> 8;

  always_comb begin
    if (shifted > 23'sd448) begin
      disparity = 10'sd448;
    end else if (shifted < -23'sd448) begin
      disparity = -10'sd448;
    end else begin
      disparity = shifted[9:0];
    end
  end

endmodule
