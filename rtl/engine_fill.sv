module engine_fill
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
  input  logic                  read_credit,
  output logic                  room,
  output logic                  step,
  output logic                  flush_emit,
  output logic                  unused_credit,
  output logic                  line_out,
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
  // the gap search result of a pair arrives after the containment test and four search levels
  localparam int SEARCH_STEPS = 5;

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

  typedef struct packed {
    logic       found0;
    logic [4:0] index0;
    logic       found1;
    logic [4:0] index1;
  } search_t;

  // The slots stay still. The pairs held lie in the slots from the head's up, in arrival order and
  // without empty slots between them. An arrival takes the slot after the last pair, and the head
  // leaves only when the ring is full or its line end is held, so a stall never leaves a hole that
  // a later drain would have to pass.
  logic                  slot_clk;
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0]      slot_written;
  logic [SLOTS-1:0]      slot_end;
  pair_t                 slot [SLOTS];
  search_t               slot_search [SLOTS];
  logic [SLOTS-1:0]      from_head;
  logic [SLOTS-1:0]      head_at;
  logic [SLOTS-1:0]      before_head;
  logic [4:0]            tail;
  logic [SLOTS-1:0]      tail_at;
  logic [4:0]            count;
  logic                  full;
  logic                  arrival_credit;
  logic                  head_valid;
  logic                  end_held;
  search_t               head_search;
  logic                  pending_valid [SEARCH_STEPS];
  logic [4:0]            pending_slot [SEARCH_STEPS];
  pixel_t                head_gap0;
  pixel_t                head_gap1;
  pair_t                 incoming;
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

  // An arrival into a full ring sends the head on. Without one, the head leaves only while its line
  // end is held, because its look-ahead then ends inside the ring.
  assign end_held      = |slot_end;
  assign flush         = !(arrival && full) && head_valid && end_held && credit_pair;
  assign emit          = arrival && full || flush;
  assign step          = arrival || flush;
  assign flush_emit    = flush;
  assign unused_credit = arrival && arrival_credit && !full;
  assign line_out      = emit && head.marker[1];

  // a read that lands in a free slot sends nothing on, so it needs no output credit
  assign room = count + 5'(arrival) < 5'(SLOTS);

  // from_head marks the slots from the head's to the last, so the head is its lowest set bit
  // and the slot before the head (the farthest look-ahead pair) is the highest clear one, or the last
  assign head_at     = from_head & ~{from_head[SLOTS-2:0], 1'b0};
  assign before_head = {head_at[0], head_at[SLOTS-1:1]};

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      tail_at[p] = tail == 5'(p);
    end
  end

  always_comb begin
    head        = '0;
    head_valid  = 1'b0;
    head_search = '0;
    for (int p = 0; p < SLOTS; p++) begin
      head        = head | (head_at[p] ? slot[p] : '0);
      head_valid  = head_valid | (head_at[p] && slot_valid[p]);
      head_search = head_search | (head_at[p] ? slot_search[p] : '0);
    end
  end

  clock_gate u_gate (
    .clk        (clk),
    .enable     (step || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      from_head <= '1;
      tail      <= '0;
      count     <= '0;
      full      <= 1'b0;
    end else begin
      if (emit) begin
        from_head <= from_head[SLOTS-2] ? {from_head[SLOTS-2:0], 1'b0} : '1;
      end
      if (arrival) begin
        tail <= tail == 5'(SLOTS - 1) ? '0 : tail + 1'b1;
      end
      count <= count + 5'(arrival) - 5'(emit);
      full  <= count + 5'(arrival) - 5'(emit) == 5'(SLOTS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_credit <= 1'b0;
    end else begin
      arrival_credit <= read_credit;
    end
  end

  // each slot is clocked only as a pair lands in it or leaves it by a flush
  for (genvar p = 0; p < SLOTS; p++) begin : g_slot
    logic    write_clk;
    logic    search_clk;
    logic    lands;
    logic    stored_valid;
    logic    stored_written;
    logic    stored_end;
    pair_t   stored;
    search_t stored_search;

    assign lands = arrival && tail_at[p];

    clock_gate u_gate (
      .clk        (clk),
      .enable     (lands || flush && head_at[p] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!rst_n) begin
        stored_valid   <= 1'b0;
        stored_written <= 1'b0;
        stored_end     <= 1'b0;
      end else begin
        stored_valid   <= lands;
        stored_written <= lands && (arrival_written0 || arrival_written1);
        stored_end     <= lands && arrival_marker[1];
      end
    end

    always_ff @(posedge write_clk) begin
      stored <= incoming;
    end

    clock_gate u_search_gate (
      .clk        (clk),
      .enable     (step && pending_valid[SEARCH_STEPS-1] && pending_slot[SEARCH_STEPS-1] == 5'(p)),
      .test_enable(scan_en),
      .gated_clk  (search_clk)
    );

    always_ff @(posedge search_clk) begin
      stored_search <= '{found0: search_found0, index0: search_index0, found1: search_found1, index1: search_index1};
    end

    assign slot_valid[p]   = stored_valid;
    assign slot_written[p] = stored_written;
    assign slot_end[p]     = stored_end;
    assign slot[p]         = stored;
    assign slot_search[p]  = stored_search;
  end

  // the slot of each search in flight, which moves with the search levels
  // A pair leaves at least 15 steps after it arrived, since a line has at least 32 pairs, so its
  // result is in its slot by then.
  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SEARCH_STEPS; k++) begin
        pending_valid[k] <= 1'b0;
      end
    end else begin
      pending_valid[0] <= arrival;
      for (int k = 1; k < SEARCH_STEPS; k++) begin
        pending_valid[k] <= pending_valid[k-1];
      end
    end
  end

  always_ff @(posedge slot_clk) begin
    pending_slot[0] <= tail;
    for (int k = 1; k < SEARCH_STEPS; k++) begin
      pending_slot[k] <= pending_slot[k-1];
    end
  end

  // gap entries of the head pair, read as it leaves
  assign fetch_index0 = head_search.index0;
  assign fetch_index1 = head_search.index1;
  assign head_gap0    = '{valid: head_search.found0, depth: fetch_depth0, color: fetch_color0};
  assign head_gap1    = '{valid: head_search.found1, depth: fetch_depth1, color: fetch_color1};

  // nearest written position ahead of the head pair on its line, positions q + 2 to q + 33
  // The slots are searched in circular order from the head's: first those from the head's slot
  // up, then, where none of these holds a written position or a line end, those below it.
  // A slot's written positions come before its line end, and the head's count only as a line end.
  // Only a valid head uses the search, so the head's line end counts as a valid slot's does.
  always_comb begin
    logic [SLOTS-1:0] written;
    logic [SLOTS-1:0] ends;
    logic [SLOTS-1:0] found;
    logic [SLOTS-1:0] first;
    logic [SLOTS-1:0] found_up;
    logic [SLOTS-1:0] lane1;
    pixel_t           pixel [SLOTS];

    for (int p = 0; p < SLOTS; p++) begin
      written[p] = slot_written[p] && !head_at[p];
      ends[p]    = slot_end[p];
      lane1[p]   = !slot[p].written0;
      pixel[p]   = slot[p].written0 ? '{valid: 1'b1, depth: slot[p].depth0, color: slot[p].color0} :
                                      '{valid: 1'b1, depth: slot[p].depth1, color: slot[p].color1};
    end
    found    = written | ends;
    found_up = found & from_head;
    for (int p = 0; p < SLOTS; p++) begin
      first[p] = written[p] && (from_head[p] ? !(|(found_up & SLOTS'((1 << p) - 1))) :
                                               !(|found_up) && !(|(found & SLOTS'((1 << p) - 1))));
    end

    ahead.valid = |first;
    for (int b = 0; b < DEPTH_BITS; b++) begin
      logic [SLOTS-1:0] column;
      for (int p = 0; p < SLOTS; p++) begin
        column[p] = first[p] && pixel[p].depth[b];
      end
      ahead.depth[b] = |column;
    end
    for (int b = 0; b < COLOR_BITS; b++) begin
      logic [SLOTS-1:0] column;
      for (int p = 0; p < SLOTS; p++) begin
        column[p] = first[p] && pixel[p].color[b];
      end
      ahead.color[b] = |column;
    end
    ahead_far = |(first & before_head & lane1);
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

  // neighbors of both positions of the head pair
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
