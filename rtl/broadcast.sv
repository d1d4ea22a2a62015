module broadcast
  import dibr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 pair_valid,
  input  logic                                 frame_start,
  input  logic [3:0]                           pair_marker,
  input  logic [COLOR_BITS-1:0]                color0,
  input  logic [COLOR_BITS-1:0]                color1,
  input  logic [DEPTH_BITS-1:0]                filtered0,
  input  logic [DEPTH_BITS-1:0]                filtered1,
  input  logic [WIDTH_BITS-1:0]                committed_width,
  input  logic [VIEWS-1:0][GAIN_BITS-1:0]      committed_gain,
  input  logic [VIEWS-1:0][OFFSET_BITS-1:0]    committed_offset,
  input  logic [VIEWS-1:0]                     committed_keep_first,
  input  logic [1:0]                           commit_count,
  output logic [WIDTH_BITS-2:0]                line_pairs,
  output logic                                 engine_valid,
  output logic [PAIR_BITS-1:0]                 engine_data,
  output logic [WIDTH_BITS-1:0]                cfg_line_width,
  output logic [VIEWS-1:0][GAIN_BITS-1:0]      cfg_gain,
  output logic [VIEWS-1:0][OFFSET_BITS-1:0]    cfg_offset,
  output logic [VIEWS-1:0]                     cfg_keep_first,
  output logic                                 load_flag,
  output logic [1:0]                           load_count
);

  logic [VIEWS-1:0][GAIN_BITS-1:0]   snap_gain;
  logic [VIEWS-1:0][OFFSET_BITS-1:0] snap_offset;
  logic [VIEWS-1:0]                  snap_keep_first;
  logic [1:0]                        snap_count;
  logic [1:0]                        load_hold;
  logic [WIDTH_BITS-1:0]             frame_width;

  // the committed set as it stood before the edge that took the pair now in the framing stage
  always_ff @(posedge clk) begin
    frame_width     <= committed_width;
    snap_gain       <= committed_gain;
    snap_offset     <= committed_offset;
    snap_keep_first <= committed_keep_first;
    snap_count      <= commit_count;
  end

  // settings change with the broadcast of the sof pair
  always_ff @(posedge clk) begin
    if (frame_start) begin
      cfg_line_width <= frame_width;
      cfg_gain       <= snap_gain;
      cfg_offset     <= snap_offset;
      cfg_keep_first <= snap_keep_first;
      load_count     <= snap_count;
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    engine_data <= {pair_marker, filtered1, color1, filtered0, color0};
    if (reset) begin
      engine_valid <= 1'b0;
    end else begin
      engine_valid <= pair_valid;
    end
  end

  // the load is held for two cycles so that one clk_axi edge sees it
  always_ff @(posedge clk) begin
    if (reset) begin
      load_hold <= 2'b00;
    end else if (frame_start) begin
      load_hold <= 2'b11;
    end else begin
      load_hold <= {1'b0, load_hold[1]};
    end
  end

  assign load_flag = load_hold[0];

  assign line_pairs = frame_width[WIDTH_BITS-1:1];

endmodule
