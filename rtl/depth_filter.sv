module depth_filter
  import dibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  advance,
  input  logic                  line_first,
  input  logic [DEPTH_BITS-1:0] depth0,
  input  logic [DEPTH_BITS-1:0] depth1,
  output logic [DEPTH_BITS-1:0] filtered0,
  output logic [DEPTH_BITS-1:0] filtered1
);

  localparam int SUM_BITS = DEPTH_BITS + 2;

  logic [DEPTH_BITS-1:0] previous0;
  logic [DEPTH_BITS-1:0] previous1;
  logic [DEPTH_BITS-1:0] tap_far;
  logic [DEPTH_BITS-1:0] tap_near;
  logic [SUM_BITS-1:0]   sum0;
  logic [SUM_BITS-1:0]   sum1;

  always_ff @(posedge clk) begin
    if (advance) begin
      previous0 <= depth0;
      previous1 <= depth1;
    end
  end

  // the line's first pixel stands in for the two pixels before it
  assign tap_far  = line_first ? depth0 : previous0;
  assign tap_near = line_first ? depth0 : previous1;

  assign sum0 = SUM_BITS'(tap_far) + {1'b0, tap_near, 1'b0} + SUM_BITS'(depth0) + SUM_BITS'(2);
  assign sum1 = SUM_BITS'(tap_near) + {1'b0, depth0, 1'b0} + SUM_BITS'(depth1) + SUM_BITS'(2);

  assign filtered0 = DEPTH_BITS'(sum0 >> 2);
  assign filtered1 = DEPTH_BITS'(sum1 >> 2);

endmodule
