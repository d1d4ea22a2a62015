// the warp stage with and without the mutant, on the same inputs
module warp_target_miter (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        advance,
  input wire        in_valid,
  input wire [2:0]  in_marker,
  input wire [29:0] in_color0,
  input wire [29:0] in_color1,
  input wire [9:0]  in_depth0,
  input wire [9:0]  in_depth1,
  input wire [12:0] in_x,
  input wire [12:0] in_position,
  input wire [9:0]  in_disparity0,
  input wire [9:0]  in_disparity1,
  input wire [8:0]  in_width
);

  wire [144:0] gold;
  wire [144:0] gate;

  engine_warp u_gold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .advance(advance), .in_valid(in_valid), .in_marker(in_marker),
    .in_color0(in_color0), .in_color1(in_color1), .in_depth0(in_depth0), .in_depth1(in_depth1), .in_x(in_x),
    .in_position(in_position), .in_disparity0(in_disparity0), .in_disparity1(in_disparity1), .in_width(in_width),
    .valid(gold[0]), .marker(gold[3:1]), .color0(gold[33:4]), .color1(gold[63:34]), .depth0(gold[73:64]),
    .depth1(gold[83:74]), .position(gold[96:84]), .land0(gold[97]), .land1(gold[98]), .target0(gold[111:99]),
    .target1(gold[124:112]), .disparity0(gold[134:125]), .disparity1(gold[144:135])
  );

  engine_warp_mutant u_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .advance(advance), .in_valid(in_valid), .in_marker(in_marker),
    .in_color0(in_color0), .in_color1(in_color1), .in_depth0(in_depth0), .in_depth1(in_depth1), .in_x(in_x),
    .in_position(in_position), .in_disparity0(in_disparity0), .in_disparity1(in_disparity1), .in_width(in_width),
    .valid(gate[0]), .marker(gate[3:1]), .color0(gate[33:4]), .color1(gate[63:34]), .depth0(gate[73:64]),
    .depth1(gate[83:74]), .position(gate[96:84]), .land0(gate[97]), .land1(gate[98]), .target0(gate[111:99]),
    .target1(gate[124:112]), .disparity0(gate[134:125]), .disparity1(gate[144:135])
  );

  always @* assert (gold == gate);

endmodule
