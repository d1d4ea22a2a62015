`timescale 1ns/1ps

// The two units emit the same pairs in different cycles. Their results are therefore compared in
// order through a queue per unit, and each unit has its own search pipeline and keep-first rule.
module fill_miter_tb;
  import dibr_pkg::*;

  localparam realtime HALF_PERIOD = 1ns;
  localparam int ENTRIES = 32;
  localparam int SLOTS = FILL_REACH / 2 + 1;
  localparam int SEARCH_LEVELS = 5;
  localparam int MAX_REPORTS = 10;
  localparam int DRAIN_LIMIT = 100;

  typedef struct packed {
    logic       found0;
    logic [4:0] index0;
    logic       found1;
    logic [4:0] index1;
  } search_t;

  typedef struct {
    logic [3:0]           marker;
    logic [VIEW_BITS-1:0] data;
    int                   cycle;
  } result_t;

  int cycles = 200000;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  arrival = 1'b0;
  logic [3:0]            arrival_marker = '0;
  logic                  arrival_written0 = 1'b0;
  logic                  arrival_written1 = 1'b0;
  logic [COLOR_BITS-1:0] arrival_color0 = '0;
  logic [COLOR_BITS-1:0] arrival_color1 = '0;
  logic [DEPTH_BITS-1:0] arrival_depth0 = '0;
  logic [DEPTH_BITS-1:0] arrival_depth1 = '0;
  logic                  credit_pair = 1'b0;
  logic                  read_credit = 1'b0;

  // the gap table's entries; its fetch ports read them combinationally at the index presented
  logic [COLOR_BITS-1:0] gap_color [ENTRIES];
  logic [DEPTH_BITS-1:0] gap_depth [ENTRIES];

  // the unit under test (new) and the reference (ref)
  logic                  new_keep_first = 1'b0, ref_keep_first = 1'b0;
  search_t               new_search = '0, ref_search = '0;
  logic                  new_room;
  logic                  new_step, ref_shift;
  logic                  new_flush_emit;
  logic                  new_unused_credit;
  logic                  new_line_out;
  logic [4:0]            new_fetch_index0, ref_fetch_index0;
  logic [4:0]            new_fetch_index1, ref_fetch_index1;
  logic                  new_result_valid, ref_result_valid;
  logic [VIEW_BITS-1:0]  new_result_data, ref_result_data;
  logic [3:0]            new_result_marker, ref_result_marker;

  engine_fill u_new (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .arrival         (arrival),
    .arrival_marker  (arrival_marker),
    .arrival_written0(arrival_written0),
    .arrival_written1(arrival_written1),
    .arrival_color0  (arrival_color0),
    .arrival_color1  (arrival_color1),
    .arrival_depth0  (arrival_depth0),
    .arrival_depth1  (arrival_depth1),
    .line_keep_first (new_keep_first),
    .credit_pair     (credit_pair),
    .read_credit     (read_credit),
    .room            (new_room),
    .step            (new_step),
    .flush_emit      (new_flush_emit),
    .unused_credit   (new_unused_credit),
    .line_out        (new_line_out),
    .search_found0   (new_search.found0),
    .search_index0   (new_search.index0),
    .search_found1   (new_search.found1),
    .search_index1   (new_search.index1),
    .fetch_index0    (new_fetch_index0),
    .fetch_index1    (new_fetch_index1),
    .fetch_color0    (gap_color[new_fetch_index0]),
    .fetch_depth0    (gap_depth[new_fetch_index0]),
    .fetch_color1    (gap_color[new_fetch_index1]),
    .fetch_depth1    (gap_depth[new_fetch_index1]),
    .result_valid    (new_result_valid),
    .result_data     (new_result_data),
    .result_marker   (new_result_marker)
  );

  engine_fill_shift u_ref (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .arrival         (arrival),
    .arrival_marker  (arrival_marker),
    .arrival_written0(arrival_written0),
    .arrival_written1(arrival_written1),
    .arrival_color0  (arrival_color0),
    .arrival_color1  (arrival_color1),
    .arrival_depth0  (arrival_depth0),
    .arrival_depth1  (arrival_depth1),
    .line_keep_first (ref_keep_first),
    .credit_pair     (credit_pair),
    .shift           (ref_shift),
    .flush_emit      (),
    .unused_credit   (),
    .search_found0   (ref_search.found0),
    .search_index0   (ref_search.index0),
    .search_found1   (ref_search.found1),
    .search_index1   (ref_search.index1),
    .fetch_index0    (ref_fetch_index0),
    .fetch_index1    (ref_fetch_index1),
    .fetch_color0    (gap_color[ref_fetch_index0]),
    .fetch_depth0    (gap_depth[ref_fetch_index0]),
    .fetch_color1    (gap_color[ref_fetch_index1]),
    .fetch_depth1    (gap_depth[ref_fetch_index1]),
    .result_valid    (ref_result_valid),
    .result_data     (ref_result_data),
    .result_marker   (ref_result_marker)
  );

  always #(HALF_PERIOD) clk = !clk;

  // stimulus settings, drawn anew every few hundred cycles
  int  arrive_percent;
  int  credit_percent;
  int  written_percent;
  int  found_percent;
  int  line_min;
  int  line_max;
  int  keep_first_percent;
  int  bubble_per_mille;
  bit  small_depth;
  int  mode_left;
  int  bubble_left;
  int  line_left;
  int  reset_left;
  bit  finishing;
  bit  next_rst_n;
  bit  next_arrival;

  // the occlusion rule of every line since the start, and the lines each unit has begun to emit
  bit  keep_rule [$];
  int  new_lines_out;
  int  ref_lines_out;

  // gap search pipelines, one per unit, each moved by that unit's own step
  search_t arrival_result;
  search_t new_levels [SEARCH_LEVELS];
  search_t ref_levels [SEARCH_LEVELS];

  // pairs since the last reset whose gap entries must hold until both units have emitted them
  search_t in_flight [$];
  int      references [ENTRIES];
  int      released;
  int      new_emitted;
  int      ref_emitted;

  // the new unit's ring as the credit checks see it, head first
  bit      held_end [$];
  int      held_ends;
  bit      credit_given;
  bit      emit_expected;
  int      credits_taken;

  result_t new_results [$];
  result_t ref_results [$];

  // what the run covered
  int  cycle;
  int  failures;
  int  compared;
  int  compared_late;
  int  dropped;
  int  arrivals;
  int  roomy_arrivals;
  int  line_ends;
  int  emits;
  int  flushes;
  int  unused;
  int  resets;
  int  wraps;
  int  ahead_near;
  int  ahead_far_emits;
  int  ahead_none;
  int  gap_used;
  int  gap_changes;
  int  keep_first_lines;
  int  keep_last_lines;
  int  filled;

  function automatic int pick_percent();
    case ($urandom_range(4))
      0: return 100;
      1: return 95;
      2: return 50;
      3: return 10;
      default: return $urandom_range(100);
    endcase
  endfunction

  function automatic logic [DEPTH_BITS-1:0] draw_depth();
    return small_depth ? DEPTH_BITS'($urandom_range(3)) : DEPTH_BITS'($urandom);
  endfunction

  function automatic search_t draw_search();
    search_t result;
    result.found0 = $urandom_range(99) < found_percent;
    result.index0 = 5'($urandom);
    result.found1 = $urandom_range(99) < found_percent;
    result.index1 = 5'($urandom);
    return result;
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("FILL MITER FAIL: %s", message);
    end
  endtask

  task automatic new_mode();
    mode_left          = 200 + $urandom_range(1800);
    arrive_percent     = pick_percent();
    credit_percent     = pick_percent();
    written_percent    = $urandom_range(3) == 0 ? $urandom_range(5) : pick_percent();
    found_percent      = pick_percent();
    keep_first_percent = pick_percent();
    bubble_per_mille   = $urandom_range(3) == 0 ? 0 : $urandom_range(20);
    small_depth        = $urandom_range(1) == 0;
    case ($urandom_range(7))
      0, 1: begin line_min = 32; line_max = 32; end
      2, 3: begin line_min = 32; line_max = 48; end
      4, 5: begin line_min = 32; line_max = 80; end
      6:    begin line_min = 48; line_max = 64; end
      default: begin line_min = 200; line_max = 600; end
    endcase
  endtask

  task automatic refer(input search_t result, input int delta);
    if (result.found0) references[result.index0] += delta;
    if (result.found1) references[result.index1] += delta;
  endtask

  // the inputs of this cycle, applied just after the clock edge
  task automatic apply();
    if (mode_left == 0) begin
      new_mode();
    end
    mode_left--;

    rst_n            = next_rst_n;
    arrival          = next_arrival;
    arrival_written0 = $urandom_range(99) < written_percent;
    arrival_written1 = $urandom_range(99) < written_percent;
    arrival_color0   = COLOR_BITS'($urandom);
    arrival_color1   = COLOR_BITS'($urandom);
    arrival_depth0   = draw_depth();
    arrival_depth1   = draw_depth();
    arrival_marker   = 4'($urandom);
    arrival_result   = '0;
    if (next_arrival) begin
      // lines in order: start of line on the first pair, end of line on the last
      arrival_marker[0] = line_left == 0;
      if (line_left == 0) begin
        line_left = line_min + $urandom_range(line_max - line_min);
        keep_rule.push_back($urandom_range(99) < keep_first_percent);
      end
      line_left--;
      arrival_marker[1] = line_left == 0;
      arrival_result = draw_search();
      in_flight.push_back(arrival_result);
      refer(arrival_result, 1);
    end
    credit_pair = finishing || $urandom_range(99) < credit_percent;
    new_search  = new_levels[SEARCH_LEVELS-1];
    ref_search  = ref_levels[SEARCH_LEVELS-1];

    // the gap table records a new gap now and then, in an entry that no pair in either unit refers to
    if ($urandom_range(3) == 0) begin
      int free [$];
      for (int i = 0; i < ENTRIES; i++) begin
        if (references[i] == 0) free.push_back(i);
      end
      if (free.size() > 0) begin
        int i;
        i = free[$urandom_range(free.size() - 1)];
        gap_color[i] = COLOR_BITS'($urandom);
        gap_depth[i] = draw_depth();
        gap_changes++;
      end
    end
  endtask

  task automatic collect();
    if (new_result_valid === 1'b1) begin
      new_results.push_back('{marker: new_result_marker, data: new_result_data, cycle: cycle});
      new_emitted++;
      if (new_result_marker[0]) new_lines_out++;
      if (new_result_data[VIEW_BITS-1 -: 2] != 2'b00) filled++;
    end
    if (ref_result_valid === 1'b1) begin
      ref_results.push_back('{marker: ref_result_marker, data: ref_result_data, cycle: cycle});
      ref_emitted++;
      if (ref_result_marker[0]) ref_lines_out++;
    end

    while (new_results.size() > 0 && ref_results.size() > 0) begin
      result_t new_result;
      result_t ref_result;
      new_result = new_results.pop_front();
      ref_result = ref_results.pop_front();
      if (new_result.marker !== ref_result.marker) begin
        fail($sformatf("result %0d: result_marker is %h in engine_fill (cycle %0d), %h in engine_fill_shift (cycle %0d)",
                       compared, new_result.marker, new_result.cycle, ref_result.marker, ref_result.cycle));
      end
      if (new_result.data !== ref_result.data) begin
        fail($sformatf("result %0d: result_data is %h in engine_fill (cycle %0d), %h in engine_fill_shift (cycle %0d)",
                       compared, new_result.data, new_result.cycle, ref_result.data, ref_result.cycle));
      end
      if (new_result.cycle != ref_result.cycle) compared_late++;
      compared++;
    end

    while (released < new_emitted && released < ref_emitted && in_flight.size() > 0) begin
      refer(in_flight.pop_front(), -1);
      released++;
    end
  endtask

  // a reset ends every pair in flight; what one unit emitted beyond the other is not compared
  task automatic restart();
    dropped += new_results.size() + ref_results.size();
    new_results.delete();
    ref_results.delete();
    in_flight.delete();
    foreach (references[i]) references[i] = 0;
    released    = 0;
    new_emitted = 0;
    ref_emitted = 0;
    foreach (new_levels[k]) new_levels[k] = '0;
    foreach (ref_levels[k]) ref_levels[k] = '0;
    new_lines_out = keep_rule.size();
    ref_lines_out = keep_rule.size();
    held_end.delete();
    held_ends     = 0;
    emit_expected = 1'b0;
    credits_taken = 0;
  endtask

  // the new unit's emissions and credits against its rules
  task automatic check_ring();
    bit full;
    bit flush;
    bit emit;

    // what the cycle before promised
    if (new_result_valid !== emit_expected) begin
      fail($sformatf("cycle %0d: result_valid is %b in engine_fill, %b expected from the cycle before",
                     cycle, new_result_valid, emit_expected));
    end
    if (new_result_valid !== (credits_taken == 1)) begin
      fail($sformatf("cycle %0d: result_valid is %b in engine_fill, the cycle before took %0d credits",
                     cycle, new_result_valid, credits_taken));
    end
    if (!rst_n) return;

    full  = held_end.size() == SLOTS;
    flush = !(arrival && full) && held_end.size() > 0 && held_ends > 0 && credit_pair;
    emit  = arrival && full || flush;

    if (arrival && full && !credit_given) begin
      fail($sformatf("cycle %0d: an arrival into a full ring of engine_fill without read_credit", cycle));
    end
    // room may stay low in a cycle that flushes, but not while the ring cannot fill
    if (held_end.size() + int'(arrival) < SLOTS && new_room !== 1'b1) begin
      fail($sformatf("cycle %0d: room is %b in engine_fill with %0d pairs held and arrival %b",
                     cycle, new_room, held_end.size(), arrival));
    end
    if (new_flush_emit !== flush) begin
      fail($sformatf("cycle %0d: flush_emit is %b in engine_fill with %0d pairs and %0d line ends held, arrival %b, credit_pair %b",
                     cycle, new_flush_emit, held_end.size(), held_ends, arrival, credit_pair));
    end
    if (new_step !== (arrival || flush)) begin
      fail($sformatf("cycle %0d: step is %b in engine_fill with arrival %b and flush %b", cycle, new_step, arrival, flush));
    end
    if (new_unused_credit !== (arrival && credit_given && !full)) begin
      fail($sformatf("cycle %0d: unused_credit is %b in engine_fill with arrival %b, credit %b and %0d pairs held",
                     cycle, new_unused_credit, arrival, credit_given, held_end.size()));
    end
    if (new_line_out !== (emit && held_end[0])) begin
      fail($sformatf("cycle %0d: line_out is %b in engine_fill, %b expected", cycle, new_line_out, emit && held_end[0]));
    end

    if (arrival && !full) roomy_arrivals++;
    if (emit) begin
      held_ends -= int'(held_end.pop_front());
    end
    if (arrival) begin
      held_end.push_back(arrival_marker[1]);
      held_ends += int'(arrival_marker[1]);
    end
    emit_expected = emit;
    credits_taken = int'(arrival && credit_given) + int'(new_flush_emit) - int'(new_unused_credit);
  endtask

  // the gap table's holding and level1 to level4, moved on the step of their unit
  task automatic step_levels();
    if (new_step) begin
      for (int k = SEARCH_LEVELS - 1; k > 0; k--) new_levels[k] = new_levels[k-1];
      new_levels[0] = arrival ? arrival_result : '0;
    end
    if (ref_shift) begin
      for (int k = SEARCH_LEVELS - 1; k > 0; k--) ref_levels[k] = ref_levels[k-1];
      ref_levels[0] = arrival ? arrival_result : '0;
    end
  endtask

  // each unit takes the rule of the first line it has not begun to emit
  task automatic keep_rules();
    new_keep_first = new_lines_out < keep_rule.size() ? keep_rule[new_lines_out] : 1'b0;
    ref_keep_first = ref_lines_out < keep_rule.size() ? keep_rule[ref_lines_out] : 1'b0;
  endtask

  // what the new unit did this cycle, so that a weak stimulus shows
  task automatic count();
    if (!rst_n) return;
    if (arrival) arrivals++;
    if (arrival && arrival_marker[1]) line_ends++;
    if (new_flush_emit) flushes++;
    if (new_unused_credit) unused++;
    if (u_new.emit) begin
      emits++;
      if (!u_new.ahead.valid) ahead_none++;
      else if (u_new.ahead_far) ahead_far_emits++;
      else ahead_near++;
      if (u_new.head_gap0.valid || u_new.head_gap1.valid) gap_used++;
      if (u_new.head.marker[0] && new_keep_first) keep_first_lines++;
      if (u_new.head.marker[0] && !new_keep_first) keep_last_lines++;
      if (u_new.head_at[SLOTS-1]) wraps++;
    end
  endtask

  // reset and arrival of the next cycle, and the credit of that arrival
  task automatic plan();
    if (reset_left > 0) begin
      reset_left--;
    end else if (!finishing && $urandom_range(4999) == 0) begin
      reset_left = 1 + $urandom_range(4);
      resets++;
    end
    next_rst_n = reset_left == 0;

    // a reset ends the line, so the first arrival after it starts one
    if (!next_rst_n) begin
      line_left    = 0;
      next_arrival = 1'b0;
    end else if (finishing) begin
      next_arrival = line_left > 0;
    end else if (bubble_left > 0) begin
      bubble_left--;
      next_arrival = 1'b0;
    end else if ($urandom_range(999) < bubble_per_mille) begin
      bubble_left = 20 + $urandom_range(60);
      next_arrival = 1'b0;
    end else begin
      next_arrival = $urandom_range(99) < arrive_percent;
    end

    read_credit  = next_arrival && !new_room;
    credit_given = rst_n && read_credit;
  endtask

  // read_credit and line_keep_first are set at the falling edge, since they depend on this cycle's
  // room and results. They feed only registers of the units.
  task automatic run_cycle();
    @(posedge clk);
    #0.1ns;
    apply();
    @(negedge clk);
    collect();
    check_ring();
    if (!rst_n) restart();
    else step_levels();
    keep_rules();
    count();
    plan();
    cycle++;
  endtask

  function automatic bit drained();
    return held_end.size() == 0 && new_emitted == ref_emitted && ref_emitted == in_flight.size() + released &&
           new_results.size() == 0 && ref_results.size() == 0;
  endfunction

  initial begin
    int drain_cycles;

    void'($value$plusargs("cycles=%d", cycles));
    for (int i = 0; i < ENTRIES; i++) begin
      gap_color[i] = COLOR_BITS'($urandom);
      gap_depth[i] = DEPTH_BITS'($urandom);
    end
    new_mode();
    restart();

    // the first reset, five cycles long
    reset_left = 5;
    next_rst_n = 1'b0;
    while (cycle < cycles && failures < MAX_REPORTS) begin
      run_cycle();
    end

    // the frame ends: the last line is completed, then both units drain with credit_pair high
    finishing = 1'b1;
    drain_cycles = 0;
    while (failures < MAX_REPORTS && !(line_left == 0 && drained()) && drain_cycles < DRAIN_LIMIT) begin
      run_cycle();
      if (line_left == 0) drain_cycles++;
    end
    if (!drained()) begin
      fail($sformatf("cycle %0d: after the last arrival, %0d results of engine_fill, %0d of engine_fill_shift, %0d pairs sent",
                     cycle, new_emitted, ref_emitted, in_flight.size() + released));
    end

    $display("fill miter: %0d cycles, %0d arrivals (%0d with room in engine_fill), %0d line ends, %0d results compared (%0d from different cycles), %0d dropped at %0d resets",
             cycle, arrivals, roomy_arrivals, line_ends, compared, compared_late, dropped, resets);
    $display("fill miter: engine_fill emits %0d, flushed pairs %0d, unused credits %0d, head wraps %0d, gap entries changed %0d",
             emits, flushes, unused, wraps, gap_changes);
    $display("fill miter: emits with the right neighbor near %0d, at the far end %0d, none ahead %0d, with a gap entry %0d; keep-first lines %0d, others %0d; filled results %0d",
             ahead_near, ahead_far_emits, ahead_none, gap_used, keep_first_lines, keep_last_lines, filled);
    if (failures != 0) begin
      $display("FILL MITER FAIL: %0d failures in %0d cycles", failures, cycle);
      $fatal(1, "fill miter: engine_fill differs from engine_fill_shift or breaks its credit rules");
    end
    if (emits == 0 || flushes == 0 || unused == 0 || resets == 0 || wraps == 0 || ahead_near == 0 || ahead_far_emits == 0 ||
        ahead_none == 0 || gap_used == 0 || gap_changes == 0 || keep_first_lines == 0 || keep_last_lines == 0 ||
        filled == 0 || roomy_arrivals == 0) begin
      $display("FILL MITER FAIL: the stimulus left a case uncovered");
      $fatal(1, "fill miter: weak stimulus");
    end
    $display("FILL MITER PASS");
    $finish;
  end

endmodule
