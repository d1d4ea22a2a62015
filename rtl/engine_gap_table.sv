module engine_gap_table
  import dibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic                  hold,
  input  logic                  in_valid,
  input  logic                  in_sol,
  input  logic [12:0]           in_position,
  input  logic                  in_land0,
  input  logic                  in_land1,
  input  logic [12:0]           in_target0,
  input  logic [12:0]           in_target1,
  input  logic [12:0]           test_target0,
  input  logic [12:0]           test_target1,
  input  logic signed [9:0]     test_disparity0,
  input  logic signed [9:0]     test_disparity1,
  input  logic [COLOR_BITS-1:0] test_color0,
  input  logic [COLOR_BITS-1:0] test_color1,
  input  logic [DEPTH_BITS-1:0] test_depth0,
  input  logic [DEPTH_BITS-1:0] test_depth1,
  output logic                  double_gap,
  output logic                  table_wait,
  output logic                  parked,
  output logic [12:0]           parked_start,
  input  logic                  step,
  input  logic                  search_start,
  input  logic [12:0]           search_position,
  input  logic                  search_written0,
  input  logic                  search_eol,
  input  logic                  line_out,
  input  logic                  read_want,
  output logic                  scan_own,
  input  logic [12:0]           oldest_unread,
  output logic [8:0]            scan_index,
  input  logic [1:0]            scan_bits,
  output logic                  result_found0,
  output logic [4:0]            result_index0,
  output logic                  result_found1,
  output logic [4:0]            result_index1,
  input  logic [4:0]            fetch_index0,
  input  logic [4:0]            fetch_index1,
  output logic [COLOR_BITS-1:0] fetch_color0,
  output logic [DEPTH_BITS-1:0] fetch_depth0,
  output logic [COLOR_BITS-1:0] fetch_color1,
  output logic [DEPTH_BITS-1:0] fetch_depth1,
  output logic                  error
);

  // a gap opens where a target lies more than this beyond the previous one
  localparam int GAP_STEP = 33;
  // a search starts as its pair enters the delay line, and the pair leaving it is at most 17 pairs older
  localparam int FREE_LAG = 36;

  typedef struct packed {
    logic [12:0]           start;
    logic [12:0]           close;
    logic [9:0]            disparity;
    logic [COLOR_BITS-1:0] color;
    logic [DEPTH_BITS-1:0] depth;
  } gap_t;

  typedef struct packed {
    logic       valid;
    logic [4:0] index;
    logic [12:0] close;
    logic [9:0] disparity;
  } node_t;

  // a node of search level n holds the winner of 2^n entries, and its index is the node's own
  // number above the n low bits, so only those are stored
  typedef struct packed {
    logic        valid;
    logic [12:0] close;
    logic [9:0]  disparity;
  } key_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  index;
    logic [12:0] close;
  } odd_t;

  logic stage_clk;
  logic shift_clk;

  // gap detection, one pair at a time in source order
  logic [12:0] previous;
  logic [12:0] base;
  logic [12:0] middle;
  logic [12:0] step0;
  logic [12:0] step1;
  logic        lands0;
  logic        lands1;
  logic        open0;
  logic        open1;
  logic [12:0] start0;
  logic [12:0] start1;
  logic [12:0] reach0;
  logic [12:0] reach1;
  logic [12:0] behind0;
  logic [12:0] behind1;

  // table
  gap_t [GAP_ENTRIES-1:0] entry;
  logic [GAP_ENTRIES-1:0] used;
  logic [GAP_ENTRIES-1:0] lowest_free;
  logic [GAP_ENTRIES-1:0] passed;
  logic [GAP_ENTRIES-1:0] freed;
  logic [GAP_ENTRIES-1:0] used_next;
  logic [GAP_ENTRIES-1:0] older;
  logic                   any_free;
  logic                   two_free;
  logic [12:0]            release_position;
  logic                   line_left;
  logic [12:0]            compare_position;
  logic                   waiting_older;
  logic [12:0]            search_point;
  logic                   scanning;
  logic                   scan_live;
  logic                   scan_free;
  logic [GAP_ENTRIES-1:0] above;
  logic                   scan_step;
  logic                   scan_end;
  logic [12:1]            scan_pair;
  logic [12:1]            line_start;
  logic [3:0]             run;
  logic                   run_full;
  logic                   fire;
  logic [GAP_ENTRIES/4-1:0] needed;
  logic [GAP_ENTRIES-1:0] kept;
  logic [GAP_ENTRIES-1:0] unneeded;
  logic                   scan_clk;
  gap_t                   first_gap;
  gap_t                   waiting_gap;
  gap_t                   record_gap;
  logic                   waiting;
  logic                   request;
  logic                   record;
  logic                   park;
  logic                   parked_older;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // p is one before the line start at the first pair of a line
  assign base   = in_sol ? in_position - 13'd1 : previous;
  assign lands0 = in_valid && in_land0;
  assign lands1 = in_valid && in_land1;
  assign middle = lands0 ? in_target0 : base;
  assign step0  = in_target0 - base;
  assign step1  = in_target1 - middle;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      open0 <= 1'b0;
      open1 <= 1'b0;
    end else begin
      open0 <= lands0 && $signed(step0) > 13'(GAP_STEP);
      open1 <= lands1 && $signed(step1) > 13'(GAP_STEP);
    end
  end

  // A span starts no earlier than 448 before its closing pixel, because the output may already have
  // passed the positions before that. behind lies within -896 to 447, so 13 bits hold its sign.
  assign reach0  = in_position - 13'(MAX_DISPARITY);
  assign reach1  = reach0 + 13'd1;
  assign behind0 = reach0 - base - 13'd1;
  assign behind1 = reach0 - middle;

  always_ff @(posedge stage_clk) begin
    start0 <= $signed(behind0) > 0 ? reach0 : base + 13'd1;
    start1 <= $signed(behind1) > 0 ? reach1 : middle + 13'd1;
    if (in_valid) begin
      previous <= lands1 ? in_target1 : middle;
    end
  end

  // one gap is recorded a cycle; a pair that opens two holds the pipeline for a cycle like a bank conflict
  assign double_gap = open0 && open1;

  assign first_gap = open0 ?
    '{start: start0, close: test_target0, disparity: test_disparity0, color: test_color0, depth: test_depth0} :
    '{start: start1, close: test_target1, disparity: test_disparity1, color: test_color1, depth: test_depth1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting       <= 1'b0;
      waiting_older <= 1'b0;
    end else begin
      waiting       <= advance && double_gap;
      waiting_older <= advance && double_gap && in_valid && in_sol;
    end
  end

  // the second gap of a pair and a parked gap share one register, since neither is taken while the other waits
  always_ff @(posedge clk) begin
    if (advance && double_gap) begin
      waiting_gap <= '{start: start1, close: test_target1, disparity: test_disparity1, color: test_color1, depth: test_depth1};
    end else if (park) begin
      waiting_gap <= first_gap;
    end
  end

  // Each line has the whole table. A single gap that finds it full while earlier lines still hold
  // entries is parked, and the pipeline goes on: the parked gap takes the first entry freed, by the
  // search passing one, by its line leaving the fill, or by the scan below, and until then the
  // reader reads no pair at or beyond the gap's start. A gap that finds one parked, or a pair with
  // two gaps that finds fewer than two entries free, waits in the test stage.
  assign park       = !waiting && !parked && !hold && (open0 || open1) && !double_gap && |older && !any_free;
  assign table_wait = !waiting && !hold && (open0 || open1) &&
                      (parked || |older && (double_gap ? !two_free : !any_free) && !park);
  assign request    = waiting || !hold && (open0 || open1) && !park;
  assign record_gap = waiting || parked ? waiting_gap : first_gap;
  assign any_free   = !(&used);
  assign two_free   = |(~used & ~lowest_free);
  assign record     = any_free && (parked || request && !table_wait);
  assign parked_start = waiting_gap.start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked       <= 1'b0;
      parked_older <= 1'b0;
    end else begin
      parked       <= park || parked && !any_free;
      parked_older <= park ? in_valid && in_sol : parked_older || advance && in_valid && in_sol;
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int i = GAP_ENTRIES - 1; i >= 0; i--) begin
      if (!used[i]) begin
        lowest_free = '0;
        lowest_free[i] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < GAP_ENTRIES; i++) begin : g_entry
    logic entry_clk;
    gap_t stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (record && lowest_free[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= record_gap;
    end

    assign entry[i] = stored;
  end

  // A line's entries all go once its last pair has left the fill: in the next cycle without a
  // search, the free test runs at the line's end instead, unless a search has passed it first.
  always_ff @(posedge clk) begin
    if (search_start && search_eol) begin
      release_position <= search_position + 13'(FREE_LAG);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_left <= 1'b0;
    end else if (line_out) begin
      line_left <= 1'b1;
    end else if (!search_start || $signed(search_position - release_position) >= 0) begin
      line_left <= 1'b0;
    end
  end

  // While a gap waits for entries of earlier lines, the bitmap is scanned over those lines, one
  // pair a cycle downward from the waiting line's start, and their entries that no hole can take
  // a color from are freed. A hole takes a color from the table only when none of the 32
  // positions after it is written, so only an entry whose span holds 33 positions in a row that
  // are not written can give one, and every such run holds 16 such pairs in a row. Each time the
  // scan has read 16 pairs without a written bit, from pair k up, it keeps every entry that holds
  // position 2k, which takes in every entry that holds either run of 33 that those pairs can lie
  // in (start <= 2k and end >= 2k + 31), together with the other three entries of its group of
  // four indices (one flag a group). Once the scan has read pair k, an entry that starts above
  // 2k - 2 has had every run in its span read, and is freed if the scan has not kept it. Below 64
  // to 94 positions before the oldest word not yet read, so before the oldest pair in the fill,
  // bits are already cleared and runs belong to holes that have left the fill: there the scan
  // ends and frees every earlier-line entry that it has not kept. The scan reads the comparators
  // in cycles without a search or line release, and has the bitmap's read port in a cycle after
  // one in which the reader wanted none. It stops when the waiting pair moves on.
  clock_gate u_scan_gate (
    .clk        (clk),
    .enable     (table_wait || scanning || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (scan_clk)
  );

  assign scan_index = scan_pair[9:1];
  assign scan_end   = $signed(scan_pair[12:5] - oldest_unread[12:5] + 8'd2) < 0;
  assign scan_live  = scanning && table_wait && !scan_end;
  assign scan_step  = scan_own && scan_live && !search_start && !line_left;
  assign run_full   = run == 4'd15;
  assign fire       = run_full && !(|scan_bits);
  for (genvar i = 0; i < GAP_ENTRIES; i++) begin : g_kept
    assign kept[i] = needed[i/4];
  end
  assign scan_free  = scan_live && !search_start && !line_left;
  assign unneeded   = scanning && table_wait && scan_end ? older & ~kept : scan_free ? older & ~kept & above : '0;

  always_ff @(posedge stage_clk) begin
    if (in_valid && in_sol) begin
      line_start <= in_position[12:1];
    end
  end

  // a register, so that the read port's select waits for no logic of the reader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_own <= 1'b0;
    end else begin
      scan_own <= scan_live && !read_want;
    end
  end

  always_ff @(posedge scan_clk) begin
    if (!rst_n || advance) begin
      scanning <= 1'b0;
    end else if (!scanning) begin
      scanning  <= 1'b1;
      scan_pair <= line_start;
      run       <= '0;
      needed    <= '0;
    end else if (scan_end) begin
      scanning <= !table_wait;
    end else if (scan_step) begin
      scan_pair <= scan_pair - 12'd1;
      run       <= |scan_bits ? 4'd0 : run_full ? run : run + 4'd1;
      for (int i = 0; i < GAP_ENTRIES / 4; i++) begin
        needed[i] <= needed[i] || fire && |(holds[4*i +: 4] & older[4*i +: 4]);
      end
    end
  end

  assign search_point     = search_start ? search_position : {scan_pair, 1'b0};
  assign compare_position = search_start ? search_position : line_left ? release_position : {scan_pair, 1'b0};
  assign freed            = (search_start || line_left ? passed : '0) | unneeded;
  assign used_next = (used & ~freed) | (record ? lowest_free : '0);

  // entries of lines before the one in the test stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used  <= '0;
      older <= '0;
      error <= 1'b0;
    end else begin
      used  <= used_next;
      older <= advance && in_valid && in_sol ? used_next :
               older & used_next | (record && (waiting && waiting_older || parked && parked_older) ? lowest_free : '0);
      error <= request && !any_free && !table_wait;
    end
  end

  // search: entries holding the position, smallest end first, latest recorded on a tie
  function automatic logic first_wins(input logic valid_a, input logic [12:0] close_a, input logic [9:0] disparity_a,
                                      input logic valid_b, input logic [12:0] close_b, input logic [9:0] disparity_b);
    logic [12:0] difference;
    difference = close_a - close_b;
    return !valid_b || (valid_a && (difference[12] || (difference == '0 && $signed(disparity_a) < $signed(disparity_b))));
  endfunction

  function automatic node_t as_node(input key_t key, input int index);
    return '{valid: key.valid, index: 5'(index), close: key.close, disparity: key.disparity};
  endfunction

  function automatic key_t as_key(input node_t a);
    return '{valid: a.valid, close: a.close, disparity: a.disparity};
  endfunction

  function automatic node_t better(input node_t a, input node_t b);
    return first_wins(a.valid, a.close, a.disparity, b.valid, b.close, b.disparity) ? a : b;
  endfunction

  // the entry that begins at the odd position was recorded after every entry in the tree, so it wins a tie
  function automatic logic odd_first(input logic odd_valid, input logic [12:0] odd_close,
                                     input logic rival_valid, input logic [12:0] rival_close);
    return odd_valid && (!rival_valid || $signed(rival_close - odd_close) >= 0);
  endfunction

  logic [GAP_ENTRIES-1:0] holds;
  logic [GAP_ENTRIES-1:0] begins;
  logic [GAP_ENTRIES-1:0] holding;
  logic [GAP_ENTRIES-1:0] beginning;
  key_t [15:0]            level1;
  key_t [7:0]             level2;
  key_t [3:0]             level3;
  key_t [1:0]             level4;
  logic [15:0]            pick1;
  logic [7:0][1:0]        pick2;
  logic [3:0][2:0]        pick3;
  logic [1:0][3:0]        pick4;
  node_t [15:0]           next1;
  node_t [7:0]            next2;
  node_t [3:0]            next3;
  node_t [1:0]            next4;
  odd_t                   odd_next;
  odd_t                   odd1;
  odd_t                   odd2;
  odd_t                   odd3;
  odd_t                   odd4;
  logic                   upper_wins;
  logic                   odd_wins;

  // the search levels move with the delay line, one level per step
  clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (step || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  // The search runs at the odd position of the pair. Where the even position is a hole, at most one
  // entry begins at the odd position, one whose start was clipped. It is kept out of the tree, so that
  // the tree serves pixel 0, and is compared for pixel 1 after the last level.
  always_comb begin
    for (int i = 0; i < GAP_ENTRIES; i++) begin
      logic [12:0] from_start;
      logic [12:0] to_close;
      from_start = search_point - entry[i].start;
      to_close   = entry[i].close - compare_position;
      holds[i]   = used[i] && $signed(from_start) >= 0 && $signed(to_close) > 0;
      above[i]   = $signed(from_start) < 0;
      begins[i]  = holds[i] && from_start == '0 && !search_written0;
      passed[i]  = used[i] && $signed(to_close) <= -13'(FREE_LAG);
    end
    for (int k = 0; k < 16; k++) begin
      node_t a;
      node_t b;
      a = '{valid: holding[2*k], index: 5'(2*k), close: entry[2*k].close, disparity: entry[2*k].disparity};
      b = '{valid: holding[2*k+1], index: 5'(2*k+1), close: entry[2*k+1].close, disparity: entry[2*k+1].disparity};
      next1[k] = better(b, a);
    end
    for (int k = 0; k < 8; k++) begin
      next2[k] = better(as_node(level1[2*k+1], 2*(2*k+1) + pick1[2*k+1]), as_node(level1[2*k], 2*(2*k) + pick1[2*k]));
    end
    for (int k = 0; k < 4; k++) begin
      next3[k] = better(as_node(level2[2*k+1], 4*(2*k+1) + pick2[2*k+1]), as_node(level2[2*k], 4*(2*k) + pick2[2*k]));
    end
    for (int k = 0; k < 2; k++) begin
      next4[k] = better(as_node(level3[2*k+1], 8*(2*k+1) + pick3[2*k+1]), as_node(level3[2*k], 8*(2*k) + pick3[2*k]));
    end
  end

  always_comb begin
    odd_next = '0;
    odd_next.valid = |beginning;
    for (int i = 0; i < GAP_ENTRIES; i++) begin
      odd_next.index = odd_next.index | (beginning[i] ? 5'(i) : 5'd0);
      odd_next.close = odd_next.close | (beginning[i] ? entry[i].close : 13'd0);
    end
  end

  always_ff @(posedge shift_clk) begin
    if (!rst_n) begin
      holding   <= '0;
      beginning <= '0;
      for (int k = 0; k < 16; k++) level1[k].valid <= 1'b0;
      for (int k = 0; k < 8; k++) level2[k].valid <= 1'b0;
      for (int k = 0; k < 4; k++) level3[k].valid <= 1'b0;
      for (int k = 0; k < 2; k++) level4[k].valid <= 1'b0;
      odd1.valid <= 1'b0;
      odd2.valid <= 1'b0;
      odd3.valid <= 1'b0;
      odd4.valid <= 1'b0;
    end else begin
      holding   <= search_start ? holds & ~begins : '0;
      beginning <= search_start ? begins : '0;
      for (int k = 0; k < 16; k++) begin
        level1[k] <= as_key(next1[k]);
        pick1[k]  <= next1[k].index[0];
      end
      for (int k = 0; k < 8; k++) begin
        level2[k] <= as_key(next2[k]);
        pick2[k]  <= next2[k].index[1:0];
      end
      for (int k = 0; k < 4; k++) begin
        level3[k] <= as_key(next3[k]);
        pick3[k]  <= next3[k].index[2:0];
      end
      for (int k = 0; k < 2; k++) begin
        level4[k] <= as_key(next4[k]);
        pick4[k]  <= next4[k].index[3:0];
      end
      odd1      <= odd_next;
      odd2      <= odd1;
      odd3      <= odd2;
      odd4      <= odd3;
    end
  end

  assign upper_wins    = first_wins(level4[1].valid, level4[1].close, level4[1].disparity,
                                    level4[0].valid, level4[0].close, level4[0].disparity);
  assign result_found0 = level4[0].valid || level4[1].valid;
  assign result_index0 = upper_wins ? {1'b1, pick4[1]} : {1'b0, pick4[0]};

  assign odd_wins      = upper_wins ? odd_first(odd4.valid, odd4.close, level4[1].valid, level4[1].close) :
                                      odd_first(odd4.valid, odd4.close, level4[0].valid, level4[0].close);
  assign result_found1 = result_found0 || odd4.valid;
  assign result_index1 = odd_wins ? odd4.index : result_index0;

  // the winning entries are read as their pair leaves the delay line
  assign fetch_color0 = entry[fetch_index0].color;
  assign fetch_depth0 = entry[fetch_index0].depth;
  assign fetch_color1 = entry[fetch_index1].color;
  assign fetch_depth1 = entry[fetch_index1].depth;

endmodule
