`timescale 1ns/1ps

// result_data and result_marker are compared only while result_valid is high, since
// engine_output stores them only on push, which is result_valid
module fill_miter_tb;
  import dibr_pkg::*;

  localparam realtime HALF_PERIOD = 1ns;
  localparam int ENTRIES = 32;
  localparam int MAX_REPORTS = 10;
  localparam int SLOTS_LAST = FILL_REACH / 2;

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
  logic                  line_keep_first = 1'b0;
  logic                  credit_pair = 1'b0;
  logic                  search_found0 = 1'b0;
  logic [4:0]            search_index0 = '0;
  logic                  search_found1 = 1'b0;
  logic [4:0]            search_index1 = '0;

  // the gap table's entries; its fetch ports read them combinationally at the index presented
  logic [COLOR_BITS-1:0] gap_color [ENTRIES];
  logic [DEPTH_BITS-1:0] gap_depth [ENTRIES];

  // the unit under test (new) and the reference (ref)
  logic                  new_shift, ref_shift;
  logic                  new_flush_emit, ref_flush_emit;
  logic                  new_unused_credit, ref_unused_credit;
  logic [4:0]            new_fetch_index0, ref_fetch_index0;
  logic [4:0]            new_fetch_index1, ref_fetch_index1;
  logic [COLOR_BITS-1:0] new_fetch_color0, ref_fetch_color0;
  logic [DEPTH_BITS-1:0] new_fetch_depth0, ref_fetch_depth0;
  logic [COLOR_BITS-1:0] new_fetch_color1, ref_fetch_color1;
  logic [DEPTH_BITS-1:0] new_fetch_depth1, ref_fetch_depth1;
  logic                  new_result_valid, ref_result_valid;
  logic [VIEW_BITS-1:0]  new_result_data, ref_result_data;
  logic [3:0]            new_result_marker, ref_result_marker;

  assign new_fetch_color0 = gap_color[new_fetch_index0];
  assign new_fetch_depth0 = gap_depth[new_fetch_index0];
  assign new_fetch_color1 = gap_color[new_fetch_index1];
  assign new_fetch_depth1 = gap_depth[new_fetch_index1];
  assign ref_fetch_color0 = gap_color[ref_fetch_index0];
  assign ref_fetch_depth0 = gap_depth[ref_fetch_index0];
  assign ref_fetch_color1 = gap_color[ref_fetch_index1];
  assign ref_fetch_depth1 = gap_depth[ref_fetch_index1];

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
    .line_keep_first (line_keep_first),
    .credit_pair     (credit_pair),
    .shift           (new_shift),
    .flush_emit      (new_flush_emit),
    .unused_credit   (new_unused_credit),
    .search_found0   (search_found0),
    .search_index0   (search_index0),
    .search_found1   (search_found1),
    .search_index1   (search_index1),
    .fetch_index0    (new_fetch_index0),
    .fetch_index1    (new_fetch_index1),
    .fetch_color0    (new_fetch_color0),
    .fetch_depth0    (new_fetch_depth0),
    .fetch_color1    (new_fetch_color1),
    .fetch_depth1    (new_fetch_depth1),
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
    .line_keep_first (line_keep_first),
    .credit_pair     (credit_pair),
    .shift           (ref_shift),
    .flush_emit      (ref_flush_emit),
    .unused_credit   (ref_unused_credit),
    .search_found0   (search_found0),
    .search_index0   (search_index0),
    .search_found1   (search_found1),
    .search_index1   (search_index1),
    .fetch_index0    (ref_fetch_index0),
    .fetch_index1    (ref_fetch_index1),
    .fetch_color0    (ref_fetch_color0),
    .fetch_depth0    (ref_fetch_depth0),
    .fetch_color1    (ref_fetch_color1),
    .fetch_depth1    (ref_fetch_depth1),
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
  bit  chaos;
  bit  small_depth;
  int  mode_left;
  int  bubble_left;
  int  line_left;
  int  reset_left;

  // what the run covered
  int  checked;
  int  mismatches;
  int  arrivals;
  int  line_ends;
  int  flushes;
  int  emits;
  int  unused;
  int  resets;
  int  wraps;
  int  ahead_near;
  int  ahead_far_emits;
  int  ahead_none;
  int  gap_used;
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

  task automatic new_mode();
    mode_left          = 200 + $urandom_range(1800);
    arrive_percent     = pick_percent();
    credit_percent     = pick_percent();
    written_percent    = $urandom_range(3) == 0 ? $urandom_range(5) : pick_percent();
    found_percent      = pick_percent();
    keep_first_percent = pick_percent();
    bubble_per_mille   = $urandom_range(3) == 0 ? 0 : $urandom_range(20);
    chaos              = $urandom_range(7) == 0;
    small_depth        = $urandom_range(1) == 0;
    case ($urandom_range(3))
      0: begin line_min = 1; line_max = 6; end
      1: begin line_min = 1; line_max = 40; end
      2: begin line_min = 16; line_max = 20; end
      default: begin line_min = 32; line_max = 64; end
    endcase
  endtask

  // the inputs of the next cycle
  task automatic drive();
    bit arrive;

    if (mode_left == 0) begin
      new_mode();
    end
    mode_left--;

    if (reset_left > 0) begin
      reset_left--;
    end else if ($urandom_range(4999) == 0) begin
      reset_left = 1 + $urandom_range(4);
      resets++;
    end
    rst_n = reset_left == 0;

    if (bubble_left > 0) begin
      bubble_left--;
      arrive = 1'b0;
    end else if ($urandom_range(999) < bubble_per_mille) begin
      bubble_left = 20 + $urandom_range(60);
      arrive = 1'b0;
    end else begin
      arrive = $urandom_range(99) < arrive_percent;
    end

    arrival          = arrive;
    arrival_written0 = $urandom_range(99) < written_percent;
    arrival_written1 = $urandom_range(99) < written_percent;
    arrival_color0   = COLOR_BITS'($urandom);
    arrival_color1   = COLOR_BITS'($urandom);
    arrival_depth0   = draw_depth();
    arrival_depth1   = draw_depth();
    arrival_marker   = 4'($urandom);
    if (arrive && !chaos) begin
      // lines in order: start of line on the first pair, end of line on the last
      if (line_left == 0) begin
        line_left = line_min + $urandom_range(line_max - line_min);
        arrival_marker[0] = 1'b1;
      end else begin
        arrival_marker[0] = 1'b0;
      end
      line_left--;
      arrival_marker[1] = line_left == 0;
    end
    line_keep_first = $urandom_range(99) < keep_first_percent;
    credit_pair     = $urandom_range(99) < credit_percent;
    search_found0   = $urandom_range(99) < found_percent;
    search_found1   = $urandom_range(99) < found_percent;
    search_index0   = 5'($urandom);
    search_index1   = 5'($urandom);

    // the gap table records an entry now and then
    if ($urandom_range(3) == 0) begin
      int i;
      i = $urandom_range(ENTRIES - 1);
      gap_color[i] = COLOR_BITS'($urandom);
      gap_depth[i] = draw_depth();
    end
  endtask

  task automatic report(input string name, input logic [VIEW_BITS-1:0] new_value, input logic [VIEW_BITS-1:0] ref_value);
    mismatches++;
    if (mismatches <= MAX_REPORTS) begin
      $display("FILL MITER FAIL: cycle %0d: %s is %h in engine_fill, %h in engine_fill_shift", checked, name, new_value, ref_value);
    end
  endtask

  task automatic compare();
    if (new_shift !== ref_shift) report("shift", VIEW_BITS'(new_shift), VIEW_BITS'(ref_shift));
    if (new_flush_emit !== ref_flush_emit) report("flush_emit", VIEW_BITS'(new_flush_emit), VIEW_BITS'(ref_flush_emit));
    if (new_unused_credit !== ref_unused_credit) report("unused_credit", VIEW_BITS'(new_unused_credit), VIEW_BITS'(ref_unused_credit));
    if (new_fetch_index0 !== ref_fetch_index0) report("fetch_index0", VIEW_BITS'(new_fetch_index0), VIEW_BITS'(ref_fetch_index0));
    if (new_fetch_index1 !== ref_fetch_index1) report("fetch_index1", VIEW_BITS'(new_fetch_index1), VIEW_BITS'(ref_fetch_index1));
    if (new_result_valid !== ref_result_valid) report("result_valid", VIEW_BITS'(new_result_valid), VIEW_BITS'(ref_result_valid));
    // result_data and result_marker count only with result_valid (see the top of the file)
    if (ref_result_valid === 1'b1) begin
      if (new_result_data !== ref_result_data) report("result_data", new_result_data, ref_result_data);
      if (new_result_marker !== ref_result_marker) report("result_marker", VIEW_BITS'(new_result_marker), VIEW_BITS'(ref_result_marker));
    end
  endtask

  // what the reference did this cycle, so that a weak stimulus shows
  task automatic count();
    if (!rst_n) return;
    if (arrival) arrivals++;
    if (arrival && arrival_marker[1]) line_ends++;
    if (ref_flush_emit) flushes++;
    if (ref_unused_credit) unused++;
    if (u_ref.emit) begin
      emits++;
      if (!u_ref.ahead.valid) ahead_none++;
      else if (u_ref.ahead_far) ahead_far_emits++;
      else ahead_near++;
      if (u_ref.head_gap0.valid || u_ref.head_gap1.valid) gap_used++;
      if (u_ref.head.marker[0] && line_keep_first) keep_first_lines++;
      if (u_ref.head.marker[0] && !line_keep_first) keep_last_lines++;
    end
    if (new_shift && u_new.head_at[SLOTS_LAST]) wraps++;
    if (ref_result_valid && ref_result_data[VIEW_BITS-1 -: 2] != 2'b00) filled++;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int i = 0; i < ENTRIES; i++) begin
      gap_color[i] = COLOR_BITS'($urandom);
      gap_depth[i] = DEPTH_BITS'($urandom);
    end
    new_mode();
    // the first reset, five cycles long
    reset_left = 5;
    repeat (6) begin
      @(posedge clk);
      #0.1ns;
      drive();
    end
    while (checked < cycles && mismatches < MAX_REPORTS) begin
      @(negedge clk);
      compare();
      count();
      checked++;
      @(posedge clk);
      #0.1ns;
      drive();
    end
    $display("fill miter: %0d cycles, %0d arrivals, %0d line ends, %0d emits, %0d flushed pairs, %0d unused credits, %0d resets, %0d head wraps",
             checked, arrivals, line_ends, emits, flushes, unused, resets, wraps);
    $display("fill miter: emits with the right neighbor near %0d, at the far end %0d, none ahead %0d, with a gap entry %0d; keep-first lines %0d, others %0d; filled results %0d",
             ahead_near, ahead_far_emits, ahead_none, gap_used, keep_first_lines, keep_last_lines, filled);
    if (mismatches != 0) begin
      $display("FILL MITER FAIL: %0d mismatches in %0d cycles", mismatches, checked);
      $fatal(1, "fill miter: engine_fill differs from engine_fill_shift");
    end
    if (emits == 0 || flushes == 0 || unused == 0 || resets == 0 || wraps == 0 || ahead_near == 0 ||
        ahead_far_emits == 0 || ahead_none == 0 || gap_used == 0 || keep_first_lines == 0 || keep_last_lines == 0) begin
      $display("FILL MITER FAIL: the stimulus left a case uncovered");
      $fatal(1, "fill miter: weak stimulus");
    end
    $display("FILL MITER PASS");
    $finish;
  end

endmodule
