// the disparity clamp with and without the mutant, on the same inputs
module clamp_sum_miter (
  input wire signed [16:0] low,
  input wire signed [16:0] high,
  input wire [10:0]        offset
);

  wire signed [9:0] gold;
  wire signed [9:0] gate;

  engine_disparity_clamp u_gold (.low(low), .high(high), .offset(offset), .disparity(gold));
  engine_disparity_clamp_mutant u_gate (.low(low), .high(high), .offset(offset), .disparity(gate));

  always @* assert (gold == gate);

endmodule
