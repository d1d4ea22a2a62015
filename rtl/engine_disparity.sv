module engine_disparity
  import dibr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   pop,
  input  logic [SOF:0]           head_data,
  input  logic [12:0]            pair_x,
  input  logic [12:0]            pair_position,
  input  logic [GAIN_BITS-1:0]   gain,
  input  logic [OFFSET_BITS-1:0] offset,
  input  logic [8:0]             width,
  output logic                   valid,
  output logic [2:0]             marker,
  output logic [COLOR_BITS-1:0]  color0,
  output logic [COLOR_BITS-1:0]  color1,
  output logic [DEPTH_BITS-1:0]  depth0,
  output logic [DEPTH_BITS-1:0]  depth1,
  output logic [12:0]            x,
  output logic [12:0]            position,
  output logic signed [9:0]      disparity0,
  output logic signed [9:0]      disparity1,
  output logic [8:0]             line_width
);

  logic stage_clk;

  // popped pair
  logic                  pair_valid;
  logic [SOF:0]          pair;
  logic [12:0]           pair_x_q;
  logic [12:0]           pair_position_q;

  // partial products
  logic                  product_valid;
  logic [2:0]            product_marker;
  logic [COLOR_BITS-1:0] product_color0;
  logic [COLOR_BITS-1:0] product_color1;
  logic [DEPTH_BITS-1:0] product_depth0;
  logic [DEPTH_BITS-1:0] product_depth1;
  logic [12:0]           product_x;
  logic [12:0]           product_position;
  logic signed [16:0]    low0;
  logic signed [16:0]    high0;
  logic signed [16:0]    low1;
  logic signed [16:0]    high1;
  logic [OFFSET_BITS-1:0] product_offset;

  logic [DEPTH_BITS-1:0] pair_depth0;
  logic [DEPTH_BITS-1:0] pair_depth1;
  logic signed [9:0]     clamped0;
  logic signed [9:0]     clamped1;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  assign pair_depth0 = pair[39:30];
  assign pair_depth1 = pair[79:70];

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      pair_valid    <= 1'b0;
      product_valid <= 1'b0;
      valid         <= 1'b0;
    end else begin
      pair_valid    <= pop;
      product_valid <= pair_valid;
      valid         <= product_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    pair            <= head_data;
    pair_x_q        <= pair_x;
    pair_position_q <= pair_position;
  end

  // gain times depth, split at depth bit 5
  always_ff @(posedge stage_clk) begin
    product_marker   <= pair[SOF:SOL];
    product_color0   <= pair[29:0];
    product_color1   <= pair[69:40];
    product_depth0   <= pair_depth0;
    product_depth1   <= pair_depth1;
    product_x        <= pair_x_q;
    product_position <= pair_position_q;
    low0  <= 17'($signed(gain) * $signed({1'b0, pair_depth0[4:0]}));
    high0 <= 17'($signed(gain) * $signed({1'b0, pair_depth0[9:5]}));
    low1  <= 17'($signed(gain) * $signed({1'b0, pair_depth1[4:0]}));
    high1 <= 17'($signed(gain) * $signed({1'b0, pair_depth1[9:5]}));
    if (pair_valid && pair[SOF]) begin
      product_offset <= offset;
    end
  end

  // rounding, offset and clamp
  engine_disparity_clamp u_clamp0 (
    .low      (low0),
    .high     (high0),
    .offset   (product_offset),
    .disparity(clamped0)
  );

  engine_disparity_clamp u_clamp1 (
    .low      (low1),
    .high     (high1),
    .offset   (product_offset),
    .disparity(clamped1)
  );

  always_ff @(posedge stage_clk) begin
    marker     <= product_marker;
    color0     <= product_color0;
    color1     <= product_color1;
    depth0     <= product_depth0;
    depth1     <= product_depth1;
    x          <= product_x;
    position   <= product_position;
    disparity0 <= clamped0;
    disparity1 <= clamped1;
    if (product_valid && product_marker[2]) begin
      line_width <= width;
    end
  end

endmodule
