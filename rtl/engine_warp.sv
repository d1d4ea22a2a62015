module engine_warp
  import dibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic                  in_valid,
  input  logic [2:0]            in_marker,
  input  logic [COLOR_BITS-1:0] in_color0,
  input  logic [COLOR_BITS-1:0] in_color1,
  input  logic [DEPTH_BITS-1:0] in_depth0,
  input  logic [DEPTH_BITS-1:0] in_depth1,
  input  logic [12:0]           in_x,
  input  logic [12:0]           in_position,
  input  logic signed [9:0]     in_disparity0,
  input  logic signed [9:0]     in_disparity1,
  input  logic [8:0]            in_width,
  output logic                  valid,
  output logic [2:0]            marker,
  output logic [COLOR_BITS-1:0] color0,
  output logic [COLOR_BITS-1:0] color1,
  output logic [DEPTH_BITS-1:0] depth0,
  output logic [DEPTH_BITS-1:0] depth1,
  output logic [12:0]           position,
  output logic                  land0,
  output logic                  land1,
  output logic [12:0]           target0,
  output logic [12:0]           target1,
  output logic signed [9:0]     disparity0,
  output logic signed [9:0]     disparity1
);

  logic              stage_clk;
  logic signed [14:0] line_target0;
  logic signed [14:0] line_target1;
  logic signed [14:0] line_end;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // targets on the line and in continuous positions
  assign line_target0 = $signed({2'b00, in_x}) + 15'(in_disparity0);
  assign line_target1 = $signed({2'b00, in_x}) + 15'sd1 + 15'(in_disparity1);
  assign line_end     = $signed({2'b00, in_width, 4'b0000});

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    marker     <= in_marker;
    color0     <= in_color0;
    color1     <= in_color1;
    depth0     <= in_depth0;
    depth1     <= in_depth1;
    position   <= in_position;
    land0      <= in_valid && line_target0 >= 0 && line_target0 < line_end;
    land1      <= in_valid && line_target1 >= 0 && line_target1 < line_end;
    target0    <= in_position + 13'(in_disparity0);
    target1    <= in_position + 13'd1 + 13'(in_disparity1);
    disparity0 <= in_disparity0;
    disparity1 <= in_disparity1;
  end

endmodule
