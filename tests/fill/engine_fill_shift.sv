// release 1.3's fill, every slot moving at every shift, kept as the miter's reference
module engine_fill_shift
  import dibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  arrival,
  input  logic [3:0]            arrival_marker,
  input  logic                  arrival_written0,
  input  logic                  arrival_written1,
  input  logic [COLOR_BITS-1:0] arrival_color0,
  input  logic [COLOR_BITS-1:0] arrival_color1,
  input  logic [DEPTH_BITS-1:0] arrival_depth0,
  input  logic [DEPTH_BITS-1:0] arrival_depth1,
  input  logic                  line_keep_first,
  input  logic                  credit_pair,
  output logic                  shift,
  output logic                  flush_emit,
  output logic                  unused_credit,
  input  logic                  search_found0,
  input  logic [4:0]            search_index0,
  input  logic                  search_found1,
  input  logic [4:0]            search_index1,
  output logic [4:0]            fetch_index0,
  output logic [4:0]            fetch_index1,
  input  logic [COLOR_BITS-1:0] fetch_color0,
  input  logic [DEPTH_BITS-1:0] fetch_depth0,
  input  logic [COLOR_BITS-1:0] fetch_color1,
  input  logic [DEPTH_BITS-1:0] fetch_depth1,
  output logic                  result_valid,
  output logic [VIEW_BITS-1:0]  result_data,
  output logic [3:0]            result_marker
);

  // the head pair and 16 pairs of look-ahead
  localparam int SLOTS = FILL_REACH / 2 + 1;
  // the gap search result joins its pair after the containment test and four search levels
  localparam int SEARCH_SLOT = SLOTS - 6;

  typedef struct packed {
    logic [3:0]            marker;
    logic                  written1;
    logic [DEPTH_BITS-1:0] depth1;
    logic [COLOR_BITS-1:0] color1;
    logic                  written0;
    logic [DEPTH_BITS-1:0] depth0;
    logic [COLOR_BITS-1:0] color0;
  } pair_t;

  typedef struct packed {
    logic                  valid;
    logic [DEPTH_BITS-1:0] depth;
    logic [COLOR_BITS-1:0] color;
  } pixel_t;

  logic                  slot_clk;
  logic [SLOTS-1:0]      slot_valid;
  pair_t                 slot [SLOTS];
  logic [SEARCH_SLOT:1]  slot_found0;
  logic [SEARCH_SLOT:1]  slot_found1;
  logic [4:0]            slot_index0 [1:SEARCH_SLOT];
  logic [4:0]            slot_index1 [1:SEARCH_SLOT];
  pixel_t                head_gap0;
  pixel_t                head_gap1;
  pair_t                 incoming;
  logic                  last_eol;
  logic                  flush;
  logic                  emit;
  pair_t                 head;

  // look-ahead and neighbors
  pixel_t                ahead;
  logic                  ahead_far;
  pixel_t                left;
  pixel_t                left_head;

  // fill stage
  logic                  fill_valid;
  logic [3:0]            fill_marker;
  logic                  fill_written0;
  logic                  fill_written1;
  logic [COLOR_BITS-1:0] fill_color0;
  logic [COLOR_BITS-1:0] fill_color1;
  pixel_t                fill_left0;
  pixel_t                fill_right0;
  pixel_t                fill_left1;
  pixel_t                fill_right1;
  pixel_t                right0;
  pixel_t                right1;
  pixel_t                left1;
  logic                  fill_keep_first;

  assign incoming = '{
    marker:   arrival_marker,
    written1: arrival_written1,
    depth1:   arrival_depth1,
    color1:   arrival_color1,
    written0: arrival_written0,
    depth0:   arrival_depth0,
    color0:   arrival_color0
  };

  // bubbles enter only behind a line end, so a line stays contiguous in the delay line
  assign flush         = !arrival && last_eol && |slot_valid && (!slot_valid[0] || credit_pair);
  assign shift         = arrival || flush;
  assign head          = slot[0];
  assign emit          = shift && slot_valid[0];
  assign flush_emit    = flush && slot_valid[0];
  assign unused_credit = arrival && !slot_valid[0];

  clock_gate u_gate (
    .clk        (clk),
    .enable     (shift || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      last_eol   <= 1'b0;
    end else begin
      slot_valid <= {arrival, slot_valid[SLOTS-1:1]};
      if (arrival) begin
        last_eol <= arrival_marker[1];
      end
    end
  end

  always_ff @(posedge slot_clk) begin
    for (int k = 0; k < SLOTS - 1; k++) begin
      slot[k] <= slot[k+1];
    end
    slot[SLOTS-1] <= incoming;
    for (int k = 1; k < SEARCH_SLOT; k++) begin
      slot_found0[k] <= slot_found0[k+1];
      slot_found1[k] <= slot_found1[k+1];
      slot_index0[k] <= slot_index0[k+1];
      slot_index1[k] <= slot_index1[k+1];
    end
    slot_found0[SEARCH_SLOT] <= search_found0;
    slot_found1[SEARCH_SLOT] <= search_found1;
    slot_index0[SEARCH_SLOT] <= search_index0;
    slot_index1[SEARCH_SLOT] <= search_index1;
    head_gap0 <= '{valid: slot_found0[1], depth: fetch_depth0, color: fetch_color0};
    head_gap1 <= '{valid: slot_found1[1], depth: fetch_depth1, color: fetch_color1};
  end

  // nearest written position ahead of the head pair on its line, positions q + 2 to q + 33
  localparam int AHEAD = 2 * SLOTS - 2;

  always_comb begin
    logic [SLOTS-1:0] ends;
    logic [AHEAD-1:0] candidate;
    logic [AHEAD-1:0] first;
    pixel_t           pixel [AHEAD];

    for (int k = 0; k < SLOTS; k++) begin
      ends[k] = (k == 0 || slot_valid[k]) && slot[k].marker[1];
    end
    for (int k = 1; k < SLOTS; k++) begin
      logic in_line;
      in_line = slot_valid[k] && !(|(ends & SLOTS'((1 << k) - 1)));
      candidate[2*k-2] = in_line && slot[k].written0;
      candidate[2*k-1] = in_line && slot[k].written1;
      pixel[2*k-2] = '{valid: 1'b1, depth: slot[k].depth0, color: slot[k].color0};
      pixel[2*k-1] = '{valid: 1'b1, depth: slot[k].depth1, color: slot[k].color1};
    end
    for (int j = 0; j < AHEAD; j++) begin
      first[j] = candidate[j] && !(|(candidate & AHEAD'((64'd1 << j) - 1)));
    end

    ahead.valid = |candidate;
    for (int b = 0; b < DEPTH_BITS; b++) begin
      logic [AHEAD-1:0] column;
      for (int j = 0; j < AHEAD; j++) begin
        column[j] = first[j] && pixel[j].depth[b];
      end
      ahead.depth[b] = |column;
    end
    for (int b = 0; b < COLOR_BITS; b++) begin
      logic [AHEAD-1:0] column;
      for (int j = 0; j < AHEAD; j++) begin
        column[j] = first[j] && pixel[j].color[b];
      end
      ahead.color[b] = |column;
    end
    ahead_far = first[AHEAD-1];
  end

  // nearest written position behind, restarted at each line
  assign left_head = head.marker[0] ? '0 : left;

  always_ff @(posedge clk) begin
    if (emit) begin
      if (head.written1) begin
        left <= '{valid: 1'b1, depth: head.depth1, color: head.color1};
      end else if (head.written0) begin
        left <= '{valid: 1'b1, depth: head.depth0, color: head.color0};
      end else begin
        left <= left_head;
      end
    end
  end

  // neighbors of both positions of the head pair, with the gap entries read as the pair became the head
  assign fetch_index0 = slot_index0[1];
  assign fetch_index1 = slot_index1[1];
  assign right1       = ahead.valid ? ahead : head_gap1;
  assign right0       = head.written1 ? '{valid: 1'b1, depth: head.depth1, color: head.color1} :
                        (ahead.valid && !ahead_far) ? ahead : head_gap0;
  assign left1       = head.written0 ? '{valid: 1'b1, depth: head.depth0, color: head.color0} : left_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= emit;
    end
  end

  // occlusion rule of the fill stage's line
  // The queue entry is read at the reader's line as the head's sol pair leaves. The reader is
  // still on that line then, since a line has at least 32 pairs and the delay line holds 17.
  always_ff @(posedge clk) begin
    if (emit && head.marker[0]) begin
      fill_keep_first <= line_keep_first;
    end
  end

  always_ff @(posedge clk) begin
    fill_marker   <= head.marker;
    fill_written0 <= head.written0;
    fill_written1 <= head.written1;
    fill_color0   <= head.color0;
    fill_color1   <= head.color1;
    fill_left0    <= left_head;
    fill_right0   <= right0;
    fill_left1    <= left1;
    fill_right1   <= right1;
  end

  // hole fill from the farther neighbor, on a tie from the left in a keep-first line
  function automatic logic [COLOR_BITS-1:0] pick(input pixel_t near_left, input pixel_t near_right,
                                                 input logic keep_first);
    if (near_left.valid && near_right.valid) begin
      return near_right.depth < near_left.depth || (!keep_first && near_right.depth == near_left.depth) ?
             near_right.color : near_left.color;
    end else if (near_left.valid) begin
      return near_left.color;
    end else if (near_right.valid) begin
      return near_right.color;
    end
    return '0;
  endfunction

  assign result_valid  = fill_valid;
  assign result_marker = fill_marker;
  assign result_data   = {
    !fill_written1,
    !fill_written0,
    fill_written1 ? fill_color1 : pick(fill_left1, fill_right1, fill_keep_first),
    fill_written0 ? fill_color0 : pick(fill_left0, fill_right0, fill_keep_first)
  };

endmodule
