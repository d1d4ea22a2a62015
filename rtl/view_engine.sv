module view_engine
  import dibr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic [PAIR_BITS-1:0]     in_data,
  output logic                     in_pop,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [VIEW_BITS-1:0]     out_data,
  output logic [3:0]               out_marker,
  input  logic [GAIN_BITS-1:0]     cfg_gain,
  input  logic [OFFSET_BITS-1:0]   cfg_offset,
  input  logic                     cfg_keep_first,
  input  logic [WIDTH_BITS-1:0]    cfg_line_width,
  output logic                     stat_stall,
  output logic                     stat_error,
  input  logic                     scan_en,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  // port registers
  logic                   reset_n;
  logic                   pair_valid;
  logic [PAIR_BITS-1:0]   pair_data;
  logic [GAIN_BITS-1:0]   gain_setting;
  logic [OFFSET_BITS-1:0] offset_setting;
  logic                   keep_first_setting;
  logic [8:0]             width_setting;
  logic                   output_ready;

  always_ff @(posedge clk) begin
    reset_n            <= rst_n;
    pair_data          <= in_data;
    gain_setting       <= cfg_gain;
    offset_setting     <= cfg_offset;
    keep_first_setting <= cfg_keep_first;
    width_setting      <= cfg_line_width[12:4];
    output_ready       <= out_ready;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
    end
  end

  // scan chains are stitched in layout
  assign scan_out = '0;

  // input fifo and issue
  logic                   head_valid;
  logic [PAIR_BITS-1:0]   head_data;
  logic                   pop;
  logic                   advance;
  logic [12:0]            oldest_unread;
  logic [12:0]            pair_x;
  logic [12:0]            pair_position;
  logic [GAIN_BITS-1:0]   gain;
  logic [OFFSET_BITS-1:0] offset;
  logic                   keep_first;
  logic [8:0]             width;
  logic                   line_push;
  logic [8:0]             line_push_width;
  logic                   line_push_sof;
  logic                   line_push_keep_first;
  logic                   line_eof_set;
  logic                   line_eof_value;

  engine_input_fifo u_input_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (pair_valid),
    .push_data (pair_data),
    .pop       (pop),
    .head_valid(head_valid),
    .head_data (head_data)
  );

  engine_issue u_issue (
    .clk           (clk),
    .rst_n         (reset_n),
    .head_valid    (head_valid),
    .head_marker   (head_data[EOF:SOL]),
    .freeze        (!advance),
    .oldest_unread (oldest_unread),
    .cfg_gain      (gain_setting),
    .cfg_offset    (offset_setting),
    .cfg_keep_first(keep_first_setting),
    .cfg_line_width(width_setting),
    .pop           (pop),
    .pair_x        (pair_x),
    .pair_position (pair_position),
    .gain          (gain),
    .offset        (offset),
    .keep_first    (keep_first),
    .width         (width),
    .line_push     (line_push),
    .line_width    (line_push_width),
    .line_sof      (line_push_sof),
    .line_keep_first(line_push_keep_first),
    .line_eof_set  (line_eof_set),
    .line_eof      (line_eof_value),
    .popped        (in_pop),
    .stalled       (stat_stall)
  );

  // disparity and warp
  logic                  disparity_valid;
  logic [2:0]            disparity_marker;
  logic [COLOR_BITS-1:0] disparity_color0;
  logic [COLOR_BITS-1:0] disparity_color1;
  logic [DEPTH_BITS-1:0] disparity_depth0;
  logic [DEPTH_BITS-1:0] disparity_depth1;
  logic [12:0]           disparity_x;
  logic [12:0]           disparity_position;
  logic signed [9:0]     disparity0;
  logic signed [9:0]     disparity1;
  logic [8:0]            disparity_width;

  engine_disparity u_disparity (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .pop          (pop),
    .head_data    (head_data[SOF:0]),
    .pair_x       (pair_x),
    .pair_position(pair_position),
    .gain         (gain),
    .offset       (offset),
    .width        (width),
    .valid        (disparity_valid),
    .marker       (disparity_marker),
    .color0       (disparity_color0),
    .color1       (disparity_color1),
    .depth0       (disparity_depth0),
    .depth1       (disparity_depth1),
    .x            (disparity_x),
    .position     (disparity_position),
    .disparity0   (disparity0),
    .disparity1   (disparity1),
    .line_width   (disparity_width)
  );

  logic                  warp_valid;
  logic [2:0]            warp_marker;
  logic [COLOR_BITS-1:0] warp_color0;
  logic [COLOR_BITS-1:0] warp_color1;
  logic [DEPTH_BITS-1:0] warp_depth0;
  logic [DEPTH_BITS-1:0] warp_depth1;
  logic [12:0]           warp_position;
  logic                  warp_land0;
  logic                  warp_land1;
  logic [12:0]           warp_target0;
  logic [12:0]           warp_target1;
  logic signed [9:0]     warp_disparity0;
  logic signed [9:0]     warp_disparity1;

  engine_warp u_warp (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (disparity_valid),
    .in_marker    (disparity_marker),
    .in_color0    (disparity_color0),
    .in_color1    (disparity_color1),
    .in_depth0    (disparity_depth0),
    .in_depth1    (disparity_depth1),
    .in_x         (disparity_x),
    .in_position  (disparity_position),
    .in_disparity0(disparity0),
    .in_disparity1(disparity1),
    .in_width     (disparity_width),
    .valid        (warp_valid),
    .marker       (warp_marker),
    .color0       (warp_color0),
    .color1       (warp_color1),
    .depth0       (warp_depth0),
    .depth1       (warp_depth1),
    .position     (warp_position),
    .land0        (warp_land0),
    .land1        (warp_land1),
    .target0      (warp_target0),
    .target1      (warp_target1),
    .disparity0   (warp_disparity0),
    .disparity1   (warp_disparity1)
  );

  // bitmap and write
  logic                  sample_bit0;
  logic                  sample_bit1;
  logic                  set0;
  logic                  set1;
  logic [12:0]           test_target0;
  logic [12:0]           test_target1;
  logic signed [9:0]     test_disparity0;
  logic signed [9:0]     test_disparity1;
  logic [COLOR_BITS-1:0] test_color0;
  logic [COLOR_BITS-1:0] test_color1;
  logic [DEPTH_BITS-1:0] test_depth0;
  logic [DEPTH_BITS-1:0] test_depth1;
  logic [12:0]           written_through;
  logic                  double_gap;
  logic                  table_wait;
  logic                  parked;
  logic [12:0]           parked_start;
  logic                  write_hold;
  logic [4:0]            lines_written;
  logic                  read_go;
  logic [8:0]            bitmap_index;
  logic [8:0]            scan_index;
  logic [8:0]            bitmap_read_index;
  logic                  scan_own;
  logic                  read_want;
  logic [1:0]            bitmap_bits;

  logic [3:0]            color_write_enable;
  logic [3:0][6:0]       color_write_address;
  logic [3:0][63:0]      color_write_data;
  logic [3:0][63:0]      color_write_mask;
  logic [3:0]            depth_write_enable;
  logic [3:0][5:0]       depth_write_address;
  logic [3:0][63:0]      depth_write_data;
  logic [3:0][63:0]      depth_write_mask;
  logic [3:0]            color_read_enable;
  logic [6:0]            color_read_address;
  logic [3:0][63:0]      color_read_data;
  logic [3:0]            depth_read_enable;
  logic [5:0]            depth_read_address;
  logic [3:0][63:0]      depth_read_data;

  // the reader has the bitmap's read port, except in the cycles that the gap table's scan owns
  assign bitmap_read_index = scan_own ? scan_index : bitmap_index;

  engine_bitmap u_bitmap (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .sample_index0(warp_target0[9:0]),
    .sample_index1(warp_target1[9:0]),
    .sample_bit0  (sample_bit0),
    .sample_bit1  (sample_bit1),
    .set0         (set0),
    .set1         (set1),
    .set_index0   (test_target0[9:0]),
    .set_index1   (test_target1[9:0]),
    .read_index   (bitmap_read_index),
    .read_bits    (bitmap_bits),
    .clear        (read_go),
    .clear_index  (bitmap_index)
  );

  engine_write u_write (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .keep_first_setting (keep_first),
    .in_valid           (warp_valid),
    .in_sof             (warp_marker[2]),
    .in_eol             (warp_marker[1]),
    .in_color0          (warp_color0),
    .in_color1          (warp_color1),
    .in_depth0          (warp_depth0),
    .in_depth1          (warp_depth1),
    .in_position        (warp_position),
    .in_land0           (warp_land0),
    .in_land1           (warp_land1),
    .in_target0         (warp_target0),
    .in_target1         (warp_target1),
    .in_disparity0      (warp_disparity0),
    .in_disparity1      (warp_disparity1),
    .sample_bit0        (sample_bit0),
    .sample_bit1        (sample_bit1),
    .double_gap         (double_gap),
    .table_wait         (table_wait),
    .hold               (write_hold),
    .advance            (advance),
    .test_target0       (test_target0),
    .test_target1       (test_target1),
    .test_disparity0    (test_disparity0),
    .test_disparity1    (test_disparity1),
    .test_color0        (test_color0),
    .test_color1        (test_color1),
    .test_depth0        (test_depth0),
    .test_depth1        (test_depth1),
    .set0               (set0),
    .set1               (set1),
    .written_through    (written_through),
    .lines_written      (lines_written),
    .color_write_enable (color_write_enable),
    .color_write_address(color_write_address),
    .color_write_data   (color_write_data),
    .color_write_mask   (color_write_mask),
    .depth_write_enable (depth_write_enable),
    .depth_write_address(depth_write_address),
    .depth_write_data   (depth_write_data),
    .depth_write_mask   (depth_write_mask)
  );

  // window memories, bank b holding positions with p[2:1] = b
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_color u_color (
      .clk          (clk),
      .read_enable  (color_read_enable[b]),
      .read_address (color_read_address),
      .read_data    (color_read_data[b]),
      .write_enable (color_write_enable[b]),
      .write_address(color_write_address[b]),
      .write_data   (color_write_data[b]),
      .write_mask   (color_write_mask[b])
    );

    sram_depth u_depth (
      .clk          (clk),
      .read_enable  (depth_read_enable[b]),
      .read_address (depth_read_address),
      .read_data    (depth_read_data[b]),
      .write_enable (depth_write_enable[b]),
      .write_address(depth_write_address[b]),
      .write_data   (depth_write_data[b]),
      .write_mask   (depth_write_mask[b])
    );
  end

  // line information
  logic [4:0] lines_pushed;
  logic [3:0] line_slot;
  logic [3:0] next_line_slot;
  logic [8:0] line_width;
  logic [8:0] next_line_width;
  logic       line_sof;
  logic       line_eof;
  logic       line_keep_first;

  engine_line_queue u_line_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (line_push),
    .push_width (line_push_width),
    .push_sof   (line_push_sof),
    .push_keep_first(line_push_keep_first),
    .eof_set    (line_eof_set),
    .eof_value  (line_eof_value),
    .write_index(lines_pushed),
    .read_index (line_slot),
    .read_width (line_width),
    .read_sof   (line_sof),
    .read_eof   (line_eof),
    .read_keep_first(line_keep_first),
    .next_index (next_line_slot),
    .next_width (next_line_width)
  );

  // read
  logic                  credit;
  logic                  credit_pair;
  logic                  room;
  logic                  read_credit;
  logic                  arrival;
  logic [12:1]           arrival_pair;
  logic [3:0]            arrival_marker;
  logic                  arrival_written0;
  logic                  arrival_written1;
  logic [COLOR_BITS-1:0] arrival_color0;
  logic [COLOR_BITS-1:0] arrival_color1;
  logic [DEPTH_BITS-1:0] arrival_depth0;
  logic [DEPTH_BITS-1:0] arrival_depth1;

  engine_read u_read (
    .clk               (clk),
    .rst_n             (reset_n),
    .written_through   (written_through),
    .lines_written     (lines_written),
    .lines_pushed      (lines_pushed),
    .line_slot         (line_slot),
    .line_width        (line_width),
    .line_sof          (line_sof),
    .line_eof          (line_eof),
    .next_line_slot    (next_line_slot),
    .next_line_width   (next_line_width),
    .credit            (credit),
    .room              (room),
    .scan_own          (scan_own),
    .parked            (parked),
    .parked_start      (parked_start),
    .read_want         (read_want),
    .read_go           (read_go),
    .read_credit       (read_credit),
    .oldest_unread     (oldest_unread),
    .bitmap_index      (bitmap_index),
    .bitmap_bits       (bitmap_bits),
    .color_read_enable (color_read_enable),
    .color_read_address(color_read_address),
    .color_read_data   (color_read_data),
    .depth_read_enable (depth_read_enable),
    .depth_read_address(depth_read_address),
    .depth_read_data   (depth_read_data),
    .arrival           (arrival),
    .arrival_pair      (arrival_pair),
    .arrival_marker    (arrival_marker),
    .arrival_written0  (arrival_written0),
    .arrival_written1  (arrival_written1),
    .arrival_color0    (arrival_color0),
    .arrival_color1    (arrival_color1),
    .arrival_depth0    (arrival_depth0),
    .arrival_depth1    (arrival_depth1)
  );

  // gap table
  logic                  step;
  logic                  line_out;
  logic                  search_found0;
  logic [4:0]            search_index0;
  logic                  search_found1;
  logic [4:0]            search_index1;
  logic [4:0]            fetch_index0;
  logic [4:0]            fetch_index1;
  logic [COLOR_BITS-1:0] fetch_color0;
  logic [DEPTH_BITS-1:0] fetch_depth0;
  logic [COLOR_BITS-1:0] fetch_color1;
  logic [DEPTH_BITS-1:0] fetch_depth1;

  engine_gap_table u_gap_table (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .hold           (write_hold),
    .in_valid       (warp_valid),
    .in_sol         (warp_marker[0]),
    .in_position    (warp_position),
    .in_land0       (warp_land0),
    .in_land1       (warp_land1),
    .in_target0     (warp_target0),
    .in_target1     (warp_target1),
    .test_target0   (test_target0),
    .test_target1   (test_target1),
    .test_disparity0(test_disparity0),
    .test_disparity1(test_disparity1),
    .test_color0    (test_color0),
    .test_color1    (test_color1),
    .test_depth0    (test_depth0),
    .test_depth1    (test_depth1),
    .double_gap     (double_gap),
    .table_wait     (table_wait),
    .parked         (parked),
    .parked_start   (parked_start),
    .step           (step),
    .search_start   (arrival),
    .search_position({arrival_pair, 1'b1}),
    .search_written0(arrival_written0),
    .search_eol     (arrival_marker[1]),
    .line_out       (line_out),
    .read_want      (read_want),
    .scan_own       (scan_own),
    .oldest_unread  (oldest_unread),
    .scan_index     (scan_index),
    .scan_bits      (bitmap_bits),
    .result_found0  (search_found0),
    .result_index0  (search_index0),
    .result_found1  (search_found1),
    .result_index1  (search_index1),
    .fetch_index0   (fetch_index0),
    .fetch_index1   (fetch_index1),
    .fetch_color0   (fetch_color0),
    .fetch_depth0   (fetch_depth0),
    .fetch_color1   (fetch_color1),
    .fetch_depth1   (fetch_depth1),
    .error          (stat_error)
  );

  // fill and output
  logic                 flush_emit;
  logic                 unused_credit;
  logic                 result_valid;
  logic [VIEW_BITS-1:0] result_data;
  logic [3:0]           result_marker;

  engine_fill u_fill (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .arrival         (arrival),
    .arrival_marker  (arrival_marker),
    .arrival_written0(arrival_written0),
    .arrival_written1(arrival_written1),
    .arrival_color0  (arrival_color0),
    .arrival_color1  (arrival_color1),
    .arrival_depth0  (arrival_depth0),
    .arrival_depth1  (arrival_depth1),
    .line_keep_first (line_keep_first),
    .credit_pair     (credit_pair),
    .read_credit     (read_credit),
    .room            (room),
    .step            (step),
    .flush_emit      (flush_emit),
    .unused_credit   (unused_credit),
    .line_out        (line_out),
    .search_found0   (search_found0),
    .search_index0   (search_index0),
    .search_found1   (search_found1),
    .search_index1   (search_index1),
    .fetch_index0    (fetch_index0),
    .fetch_index1    (fetch_index1),
    .fetch_color0    (fetch_color0),
    .fetch_depth0    (fetch_depth0),
    .fetch_color1    (fetch_color1),
    .fetch_depth1    (fetch_depth1),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_marker   (result_marker)
  );

  engine_output u_output (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push         (result_valid),
    .push_data    (result_data),
    .push_marker  (result_marker),
    .read_credit  (read_credit),
    .flush_emit   (flush_emit),
    .unused_credit(unused_credit),
    .credit       (credit),
    .credit_pair  (credit_pair),
    .ready        (output_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_marker   (out_marker)
  );

endmodule
