module credit_counter
  import dibr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic consume,
  input  logic restore,
  input  logic reserve,
  output logic available
);

  localparam int COUNT_BITS = 6;

  logic [COUNT_BITS-1:0] credits;
  logic [COUNT_BITS:0]   supply;
  logic [COUNT_BITS:0]   demand;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= COUNT_BITS'(FIFO_DEPTH);
    end else begin
      credits <= credits - COUNT_BITS'(consume) + COUNT_BITS'(restore);
    end
  end

  // room for one more pair after the framing stage pair and the pair that may cross the port now
  assign supply = {1'b0, credits} + (COUNT_BITS + 1)'(restore);
  assign demand = (COUNT_BITS + 1)'(consume) + (COUNT_BITS + 1)'(reserve);
  assign available = supply > demand;

endmodule
