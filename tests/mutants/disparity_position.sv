// the disparity stage as the issue stage drives it, with and without the mutant
module disparity_position_miter (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        advance,
  input wire        head_valid,
  input wire [83:0] head_data,
  input wire [12:0] oldest_unread,
  input wire [11:0] cfg_gain,
  input wire [10:0] cfg_offset,
  input wire        cfg_keep_first,
  input wire [8:0]  cfg_line_width
);

  wire        pop;
  wire [12:0] pair_x;
  wire [12:0] pair_position;
  wire [11:0] gain;
  wire [10:0] offset;
  wire [8:0]  width;

  engine_issue u_issue (
    .clk(clk), .rst_n(rst_n), .head_valid(head_valid), .head_marker(head_data[83:80]),
    .freeze(!advance), .oldest_unread(oldest_unread), .cfg_gain(cfg_gain), .cfg_offset(cfg_offset),
    .cfg_keep_first(cfg_keep_first), .cfg_line_width(cfg_line_width), .pop(pop), .pair_x(pair_x),
    .pair_position(pair_position), .gain(gain), .offset(offset), .keep_first(), .width(width),
    .line_push(), .line_width(), .line_sof(), .line_eof_set(), .line_eof(), .popped(), .stalled()
  );

  wire [138:0] gold;
  wire [138:0] gate;

  engine_disparity u_gold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .advance(advance), .pop(pop), .head_data(head_data[82:0]),
    .pair_x(pair_x), .pair_position(pair_position), .gain(gain), .offset(offset), .width(width),
    .valid(gold[0]), .marker(gold[3:1]), .color0(gold[33:4]), .color1(gold[63:34]), .depth0(gold[73:64]),
    .depth1(gold[83:74]), .x(gold[96:84]), .position(gold[109:97]), .disparity0(gold[119:110]),
    .disparity1(gold[129:120]), .line_width(gold[138:130])
  );

  engine_disparity_mutant u_gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .advance(advance), .pop(pop), .head_data(head_data[82:0]),
    .pair_x(pair_x), .pair_position(pair_position), .gain(gain), .offset(offset), .width(width),
    .valid(gate[0]), .marker(gate[3:1]), .color0(gate[33:4]), .color1(gate[63:34]), .depth0(gate[73:64]),
    .depth1(gate[83:74]), .x(gate[96:84]), .position(gate[109:97]), .disparity0(gate[119:110]),
    .disparity1(gate[129:120]), .line_width(gate[138:130])
  );

  always @* assert (gold == gate);

endmodule
