module dibr_tb;

  // the clock period is below a nanosecond, so the bench sets its own precision
  timeunit 1ns;
  timeprecision 1ps;

  import dibr_pkg::*;
  import dibr_model::*;
  import dibr_bench::*;

  // dut ports; clk starts at 0 without an edge, so that every simulator sees the same first edges
  logic clk = 1'b0;
  logic rst_n;
  logic s_axi_aclken;
  logic src_valid;
  logic src_ready;
  logic [PAIR_BITS-1:0] src_data;
  logic view_valid;
  logic view_ready;
  logic [DATA_BITS-1:0] view_data;
  logic [3:0] view_marker;
  logic axi_rst_n;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic fab_in_valid;
  logic [FABRIC_BITS-1:0] fab_in_data;
  logic fab_out_valid;
  logic [FABRIC_BITS-1:0] fab_out_data;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  dibr dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aclken(s_axi_aclken),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .view_valid(view_valid),
    .view_ready(view_ready),
    .view_data(view_data),
    .view_marker(view_marker),
    .axi_rst_n(axi_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // cycles from a frame's last source pair after which its drain runs at one pair a cycle
  localparam int DRAIN_SETTLE = 64;

  // run state
  string test_name;
  int errors;
  int error_limit;
  bit verbose;
  bit trace;
  int seed;
  bit [63:0] seed_mix;
  longint cycle;
  longint watchdog;
  real period_ns;
  bench_random rng;
  bench_random side;

  // models
  register_file regs;
  source_stage source;
  gap_tracker trackers [VIEWS];
  frame_info frames [int];
  config_event events [$];
  pixel_line line_queue [$];
  expected_pair_t expect_queue [$];
  received_pair_t receive_queue [$];
  longint output_done [int];
  flag_t gap_flag [VIEWS];
  flag_t commit_pending;
  longint last_commit;
  longint last_frame_start;
  bit last_in_frame;
  longint in_frame_changed;
  longint frame_ends [$];
  longint drain_start;
  longint drain_idle;
  longint drains_checked;
  bit drain_open;
  bit ready_last;

  // core side counters
  longint throttle_count;
  bit throttle_known;
  longint last_throttle;
  longint last_activity;
  longint pairs_since_reset;
  longint pairs_accepted;
  longint pairs_checked;
  longint lines_checked;
  longint loose_lines;
  longint eol_cycles [$];
  int line_conflicts [VIEWS];
  longint fill_seen [FILL_CASES];
  longint same_targets;
  longint double_gaps;
  longint gap_count;

  // ties that show their side, by the rule of the view (index 1 for keep-first), counted as their line
  // has been compared whole
  typedef struct {
    int ties [2];
    int gap [2];
    int start [2];
    int finish [2];
  } tie_tally_t;
  tie_tally_t line_ties [int];
  longint tie_seen [2];
  longint gap_tie_seen [2];
  longint start_tie_seen [2];
  longint end_tie_seen [2];

  // reset tracking
  logic rst_last;
  logic axi_rst_last;
  bit core_armed;
  bit core_settled;
  bit core_held;
  longint core_fall;
  longint core_rise;
  bit axi_armed;
  bit axi_held;
  int axi_low_ticks;
  int axi_high_ticks;
  pixel_line reset_partial;
  settings reset_partial_setup;
  longint partial_pairs;
  bit flush_pending;

  // source and view drivers
  bit [PAIR_BITS-1:0] src_queue [$];
  int src_percent;
  bit src_pause;
  bit src_drop;
  int ready_percent;
  int ready_low_left;
  bit view_hold;
  logic [DATA_BITS-1:0] view_hold_data;
  logic [3:0] view_hold_marker;
  bit scan_noise;

  // clock enable of the register domain
  logic aclken_last;
  bit axi_tick;
  bit aclken_skip;

  // fabric history
  logic fab_valid_history [2];
  logic [FABRIC_BITS-1:0] fab_data_history [2];
  logic [FABRIC_BITS-1:0] fab_last_data;
  bit fab_have_data;
  int fab_edges;

  // register master
  axi_request_t write_queue [$];
  axi_request_t read_queue [$];
  bit write_busy;
  bit read_busy;
  axi_request_t write_now;
  axi_request_t read_now;
  int aw_delay;
  int w_delay;
  int b_delay;
  int ar_delay;
  int r_delay;
  bit aw_done;
  bit w_done;
  bit ar_done;
  bit axi_chaos;
  bit response_hold;
  int tag_count;
  bit done_flag [int];
  bit done_abort [int];
  bit [1:0] done_resp [int];
  bit [31:0] done_data [int];

  // register monitor
  bit write_owed;
  bit read_owed;
  bit [1:0] owed_bresp;
  bit [11:0] owed_raddr;
  longint owed_rcycle;
  logic last_bvalid;
  logic last_bready;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;
  logic last_write_waiting;
  logic last_read_waiting;
  bit last_owed;
  bit background_axi;

  // checker inputs
  logic check_axi;
  logic check_core;
  logic check_fabric;

  dibr_tb_checks u_checks (
    .clk(clk),
    .s_axi_aclken(s_axi_aclken),
    .check_axi(check_axi),
    .check_core(check_core),
    .check_fabric(check_fabric),
    .axi_rst_n(axi_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .view_valid(view_valid),
    .view_ready(view_ready),
    .view_data(view_data),
    .view_marker(view_marker),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data)
  );

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %0t cycle %0d test=%s: %s", $time, cycle, test_name, text);
    else if (errors == error_limit + 1)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // clock
  initial begin
    period_ns = 0.84175;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // reset windows

  function automatic bit core_window(int from_fall, int after_rise);
    return core_armed && cycle >= core_fall + from_fall && (core_held || cycle <= core_rise + after_rise);
  endfunction

  function automatic bit config_changed_since(longint since);
    foreach (events[e])
      if (events[e].cycle >= since)
        return 1;
    return 0;
  endfunction

  function automatic bit core_quiet(longint since);
    return core_armed && core_fall < since && !core_held && core_rise + 40 < since;
  endfunction

  // resets as sampled at this edge
  task automatic track_resets();
    if (verbose && rst_n !== rst_last)
      note($sformatf("rst_n %b, source model %s frame at pair %0d", rst_n, source.in_frame ? "in" : "out of", source.pair_in_line));
    if (verbose && axi_rst_n !== axi_rst_last)
      note($sformatf("axi_rst_n %b", axi_rst_n));
    if (rst_n === 1'b0 && rst_last !== 1'b0) begin
      core_armed = 1;
      core_held = 1;
      core_fall = cycle;
      core_reset_model();
    end
    if (rst_n === 1'b1 && rst_last === 1'b0) begin
      core_held = 0;
      core_rise = cycle;
    end
    rst_last = rst_n;
    if (core_armed && cycle == core_fall + 4) begin
      core_settled = 1;
      if (flush_pending)
        flush_outputs();
    end

    if (axi_rst_n === 1'b0 && axi_rst_last !== 1'b0) begin
      axi_armed = 1;
      axi_held = 1;
      axi_low_ticks = 0;
      axi_reset_model();
    end
    if (axi_rst_n === 1'b1 && axi_rst_last === 1'b0) begin
      axi_held = 0;
      axi_high_ticks = 0;
    end
    axi_rst_last = axi_rst_n;
    if (axi_tick) begin
      if (axi_held)
        axi_low_ticks++;
      else
        axi_high_ticks++;
    end
  endtask

  function automatic void core_reset_model();
    reset_partial = null;
    reset_partial_setup = null;
    if (source.in_frame && source.pair_in_line > 0) begin
      reset_partial = source.current;
      if (frames.exists(source.current.frame) && frames[source.current.frame].state == FRAME_DECIDED)
        reset_partial_setup = frames[source.current.frame].setup;
    end
    source.reset();
    foreach (trackers[n]) begin
      trackers[n].reset();
      gap_flag[n] = FLAG_CLEAR;
    end
    line_queue = {};
    frames.delete();
    throttle_count = 0;
    throttle_known = 1;
    pairs_since_reset = 0;
    last_activity = cycle;
    flush_pending = core_settled;
    if (last_in_frame)
      in_frame_changed = cycle;
    last_in_frame = 0;
  endfunction

  function automatic void axi_reset_model();
    config_event change = new();
    change.cycle = cycle;
    change.earlier = regs.committed.copy();
    regs.reset();
    change.later = regs.committed.copy();
    change.is_reset = 1;
    events.push_back(change);
    commit_pending = FLAG_CLEAR;
    write_owed = 0;
    read_owed = 0;
  endfunction

  // pairs still owed when the core reset took effect
  function automatic void flush_outputs();
    flush_pending = 0;
    if (receive_queue.size() > 0) begin
      if (reset_partial == null || expect_queue.size() > 0)
        fail($sformatf("%0d view pairs came out that no completed line explains", receive_queue.size()));
      else
        check_partial_line();
    end
    expect_queue = {};
    receive_queue = {};
    line_ties.delete();
    reset_partial = null;
  endfunction

  // a line cut by the reset: positions that no later pixel could have changed are compared
  function automatic void check_partial_line();
    pixel_line line = reset_partial;
    int present = line.pixels();
    view_line views [VIEWS];
    longint none [int];
    if (reset_partial_setup == null) begin
      fail("bench: settings of a line cut by the core reset undecided");
      return;
    end
    for (int n = 0; n < VIEWS; n++)
      views[n] = render_view(line, reset_partial_setup, n, null, none);
    foreach (receive_queue[i]) begin
      int last = 2 * i + 1;
      if (last + MAX_DISPARITY >= present) begin
        fail($sformatf("pair %0d of an unfinished line (%0d pixels in) came out before it was final", i, present));
        break;
      end
      if (last + MAX_DISPARITY + FILL_REACH < present) begin
        compare_pair(build_expected(line, views, i), receive_queue[i]);
        partial_pairs++;
      end
    end
  endfunction

  // fabric crossing
  task automatic check_fabric_edge();
    if (fab_edges >= 2) begin
      if (fab_out_valid !== fab_valid_history[1])
        fail($sformatf("fab_out_valid %b, fab_in_valid two cycles before %b", fab_out_valid, fab_valid_history[1]));
      else if (fab_valid_history[1] === 1'b1) begin
        if (fab_out_data !== fab_data_history[1])
          fail("fab_out_data differs from fab_in_data two cycles before");
      end else if (fab_have_data && fab_out_data !== fab_last_data)
        fail("fab_out_data did not hold the last valid beat");
      if (fab_valid_history[1] === 1'b1) begin
        fab_last_data = fab_data_history[1];
        fab_have_data = 1;
      end
    end
    fab_valid_history[1] = fab_valid_history[0];
    fab_data_history[1] = fab_data_history[0];
    fab_valid_history[0] = fab_in_valid;
    fab_data_history[0] = fab_in_data;
    fab_edges++;
  endtask

  // source port
  task automatic monitor_source();
    bit transfer = src_valid === 1'b1 && src_ready === 1'b1;
    if (!core_settled)
      return;

    // the counter is held in reset while rst_n is low and starts at an unknown cycle after
    if (src_valid === 1'b1 && src_ready !== 1'b1 && !core_held) begin
      if (core_window(0, 11))
        throttle_known = 0;
      else begin
        throttle_count++;
        last_throttle = cycle;
      end
    end

    if (core_window(4, 9)) begin
      if (src_ready !== 1'b0)
        fail($sformatf("src_ready %b during core reset (fall at %0d)", src_ready, core_fall));
      return;
    end
    if ($isunknown(src_ready))
      fail("src_ready unknown");

    if (transfer && !core_window(0, 9))
      accept_pair(src_data);
  endtask

  function automatic settings committed_before_edge();
    if (events.size() > 0 && events[events.size()-1].cycle == cycle)
      return events[events.size()-1].earlier;
    return regs.committed;
  endfunction

  function automatic void accept_pair(bit [PAIR_BITS-1:0] pair);
    pixel_line done;
    bit started;
    bit discarded;
    if (!source.in_frame && !regs.committed.enable && !config_changed_since(cycle - 12))
      fail("pair accepted while no frame was in progress and the committed enable was clear");
    done = source.accept(pair, cycle, committed_before_edge(), started, discarded);
    pairs_accepted++;
    pairs_since_reset++;
    last_activity = cycle;
    if (verbose && (started || done != null))
      note($sformatf("source: %s%s", started ? "frame start " : "", done != null ? $sformatf("line %0d of frame %0d complete", done.number, done.frame) : ""));
    if (started) begin
      frame_info frame = new();
      frame.number = source.frame_count;
      frame.start = cycle;
      frame.setup = source.setup;
      frame.state = FRAME_WAITING;
      frames[frame.number] = frame;
      last_frame_start = cycle;
    end
    if (done != null)
      line_queue.push_back(done);
    if (source.in_frame != last_in_frame) begin
      last_in_frame = source.in_frame;
      in_frame_changed = cycle;
      if (!source.in_frame)
        frame_ends.push_back(cycle);
    end
  endfunction

  // settings of each frame. A change at or after the start edge is too late for it;
  // one in the eight cycles before may or may not have reached the core.
  function automatic void decide_frames();
    foreach (frames[number]) begin
      frame_info frame = frames[number];
      config_event near [$];
      config_event later [$];
      settings taken;
      if (frame.state != FRAME_WAITING || cycle < frame.start + 9)
        continue;
      foreach (events[e]) begin
        if (events[e].cycle >= frame.start - 8 && events[e].cycle < frame.start)
          near.push_back(events[e]);
        if (events[e].cycle >= frame.start)
          later.push_back(events[e]);
      end
      taken = later.size() > 0 ? later[0].earlier : regs.committed.copy();
      if (near.size() == 0) begin
        frame.setup = taken;
        frame.state = FRAME_DECIDED;
        if (commit_pending == FLAG_SET && last_commit < frame.start) begin
          commit_pending = FLAG_CLEAR;
        end
        continue;
      end
      if (near.size() > 1) begin
        fail($sformatf("bench: %0d settings changes next to the start of frame %0d", near.size(), number));
        frame.setup = taken;
        frame.state = FRAME_DECIDED;
        continue;
      end
      frame.choice[0] = near[0].earlier;
      frame.choice[1] = taken;

      // the source stage accepts no sof while the committed enable is clear
      if (frame.choice[0].same(frame.choice[1]) || !frame.choice[0].enable) begin
        frame.setup = frame.choice[1];
        frame.state = FRAME_DECIDED;
        if (!near[0].is_reset && last_commit < frame.start) begin
          commit_pending = FLAG_CLEAR;
        end
      end else begin
        if (frame.choice[0].width != frame.choice[1].width)
          fail($sformatf("bench: frame %0d starts next to a settings change of the width", number));
        frame.state = FRAME_AMBIGUOUS;
        commit_pending = FLAG_UNKNOWN;
        note($sformatf("frame %0d started %0d cycles after a %s; settings wait for COMMIT",
                       number, frame.start - near[0].cycle, near[0].is_reset ? "register reset" : "commit"));
      end
    end
  endfunction

  function automatic void resolve_frame(int number, bit committed_later);
    frame_info frame = frames[number];
    string which = committed_later ? "earlier" : "committed";
    frame.setup = committed_later ? frame.choice[0] : frame.choice[1];
    frame.state = FRAME_DECIDED;
    commit_pending = committed_later ? FLAG_SET : FLAG_CLEAR;
    note($sformatf("frame %0d took the %s settings", number, which));
  endfunction

  // expected output
  function automatic expected_pair_t build_expected(pixel_line line, view_line views [VIEWS], int k);
    expected_pair_t pair;
    pair.data = '0;
    pair.care = '0;
    for (int n = 0; n < VIEWS; n++) begin
      int low = VIEW_BITS * n;
      for (int lane = 0; lane < 2; lane++) begin
        int q = 2 * k + lane;
        pair.data[low + COLOR_BITS * lane +: COLOR_BITS] = COLOR_BITS'(views[n].color[q]);
        pair.data[low + 2 * COLOR_BITS + lane] = views[n].mask[q];
        pair.care[low + 2 * COLOR_BITS + lane] = 1'b1;
        if (views[n].defined[q])
          pair.care[low + COLOR_BITS * lane +: COLOR_BITS] = '1;
      end
    end
    pair.marker = line_marker(line, k);
    pair.serial = line.serial;
    pair.frame = line.frame;
    pair.line = line.number;
    pair.pair = k;
    return pair;
  endfunction

  function automatic void count_ties(view_line view, bit keep_first, ref tie_tally_t tally);
    int last = view.tie.size() - 1;
    tally.ties[keep_first] += view.ties;
    foreach (view.gap_tie[q])
      tally.gap[keep_first] += view.gap_tie[q];
    if (view.tie[1] && !view.mask[0])
      tally.start[keep_first]++;
    if (view.tie[last - 1] && !view.mask[last])
      tally.finish[keep_first]++;
  endfunction

  function automatic void render_lines();
    while (line_queue.size() > 0) begin
      pixel_line line = line_queue[0];
      frame_info frame;
      view_line views [VIEWS];
      tie_tally_t tally;
      if (!frames.exists(line.frame)) begin
        fail("bench: line of an unknown frame");
        void'(line_queue.pop_front());
        continue;
      end
      frame = frames[line.frame];
      if (frame.state != FRAME_DECIDED)
        break;
      void'(line_queue.pop_front());
      if (frame.setup.width != line.width)
        fail("bench: line width differs from its frame's");
      tally = '{default: '{0, 0}};
      for (int n = 0; n < VIEWS; n++) begin
        views[n] = render_view(line, frame.setup, n, trackers[n], output_done);
        line_conflicts[n] += views[n].conflicts;
        same_targets += views[n].same_target;
        double_gaps += views[n].double_gaps;
        gap_count += views[n].gaps;
        for (int c = 0; c < FILL_CASES; c++)
          fill_seen[c] += views[n].fill_count[c];
        if (views[n].overflow == OVERFLOW_NONE)
          count_ties(views[n], frame.setup.keep_first[n], tally);
        if (views[n].overflow == OVERFLOW_CERTAIN)
          gap_flag[n] = FLAG_SET;
        else if (views[n].overflow == OVERFLOW_POSSIBLE)
          gap_flag[n] = flag_raise(gap_flag[n], FLAG_UNKNOWN);
        if (views[n].overflow != OVERFLOW_NONE) begin
          loose_lines++;
          note($sformatf("frame %0d line %0d view %0d: %0d gaps, gap table %s overflow, hole colors not compared",
                         line.frame, line.number, n, views[n].gaps,
                         views[n].overflow == OVERFLOW_CERTAIN ? "must" : "may"));
        end
      end
      line_ties[line.serial] = tally;
      for (int k = 0; k < line.width / 2; k++)
        expect_queue.push_back(build_expected(line, views, k));
    end
  endfunction

  function automatic void compare_pair(expected_pair_t expected, received_pair_t got);
    if ((got.data & expected.care) !== (expected.data & expected.care)) begin
      for (int n = 0; n < VIEWS; n++) begin
        int low = VIEW_BITS * n;
        for (int lane = 0; lane < 2; lane++) begin
          int color_low = low + COLOR_BITS * lane;
          int mask_bit = low + 2 * COLOR_BITS + lane;
          logic [COLOR_BITS-1:0] got_color = got.data[color_low +: COLOR_BITS];
          bit [COLOR_BITS-1:0] want_color = expected.data[color_low +: COLOR_BITS];
          bit color_care = expected.care[color_low];
          if (got.data[mask_bit] !== expected.data[mask_bit] || (color_care && got_color !== want_color))
            fail($sformatf("view %0d frame %0d line %0d position %0d (pair %0d, out at cycle %0d): expected color %h mask %0d%s, got color %h mask %b",
                           n, expected.frame, expected.line, 2 * expected.pair + lane, expected.pair, got.cycle,
                           want_color, expected.data[mask_bit], color_care ? "" : " (color free)",
                           got_color, got.data[mask_bit]));
        end
      end
    end
    if (got.marker !== expected.marker)
      fail($sformatf("frame %0d line %0d pair %0d (out at cycle %0d): expected marker %b, got %b",
                     expected.frame, expected.line, expected.pair, got.cycle, expected.marker, got.marker));
    pairs_checked++;
  endfunction

  function automatic void match_outputs();
    while (expect_queue.size() > 0 && receive_queue.size() > 0) begin
      expected_pair_t expected = expect_queue.pop_front();
      received_pair_t got = receive_queue.pop_front();
      compare_pair(expected, got);
      if (expected.marker[1]) begin
        if (verbose)
          note($sformatf("view port: line %0d of frame %0d out", expected.line, expected.frame));
        output_done[expected.serial] = got.cycle;
        eol_cycles.push_back(got.cycle);
        lines_checked++;
        if (line_ties.exists(expected.serial)) begin
          tie_tally_t tally = line_ties[expected.serial];
          for (int rule = 0; rule < 2; rule++) begin
            tie_seen[rule] += tally.ties[rule];
            gap_tie_seen[rule] += tally.gap[rule];
            start_tie_seen[rule] += tally.start[rule];
            end_tie_seen[rule] += tally.finish[rule];
          end
          line_ties.delete(expected.serial);
        end
      end
    end
  endfunction

  // view port
  task automatic monitor_view();
    if (!core_settled) begin
      view_hold = 0;
      return;
    end
    if (core_window(4, 3)) begin
      if (view_valid !== 1'b0)
        fail($sformatf("view_valid %b during core reset (fall at %0d)", view_valid, core_fall));
      view_hold = 0;
      return;
    end
    if ($isunknown(view_valid)) begin
      fail("view_valid unknown");
      view_hold = 0;
      return;
    end
    if (view_hold && !core_window(0, 3)) begin
      if (view_valid !== 1'b1)
        fail("view_valid fell before the transfer");
      else if (view_data !== view_hold_data || view_marker !== view_hold_marker)
        fail("view_data or view_marker changed before the transfer");
    end
    if (view_valid === 1'b1 && view_ready === 1'b1) begin
      received_pair_t got;
      got.data = view_data;
      got.marker = view_marker;
      got.cycle = cycle;
      receive_queue.push_back(got);
      last_activity = cycle;
    end
    view_hold = view_valid === 1'b1 && view_ready !== 1'b1;
    view_hold_data = view_data;
    view_hold_marker = view_marker;
  endtask

  // A drain starts where view_ready rises with view_valid high, at least DRAIN_SETTLE cycles after a
  // frame's last source pair. From there to the frame's last pair, with view_ready high, no cycle is idle.
  task automatic monitor_drain();
    bit transfer = view_valid === 1'b1 && view_ready === 1'b1;
    if (!core_settled || core_window(4, 3)) begin
      frame_ends = {};
      drain_open = 0;
      ready_last = 0;
      return;
    end
    if (view_ready !== 1'b1)
      drain_open = 0;
    else if (!ready_last && view_valid === 1'b1 && frame_ends.size() > 0 && frame_ends[0] + DRAIN_SETTLE <= cycle) begin
      drain_open = 1;
      drain_start = cycle;
      drain_idle = 0;
    end
    ready_last = view_ready === 1'b1;
    if (drain_open && !transfer)
      drain_idle++;
    if (transfer && view_marker[3] === 1'b1 && frame_ends.size() > 0) begin
      void'(frame_ends.pop_front());
      if (drain_open) begin
        drains_checked++;
        if (drain_idle > 0)
          fail($sformatf("frame drain from cycle %0d: %0d idle cycles before its last pair", drain_start, drain_idle));
      end
      drain_open = 0;
    end
  endtask

  // register port, at the edges of clk_axi
  function automatic bit core_quiet_for_read();
    return core_quiet(owed_rcycle - 24) && last_activity < owed_rcycle - 24 &&
           expect_queue.size() == 0 && receive_queue.size() == 0 && line_queue.size() == 0 &&
           !(source.in_frame && source.pair_in_line > 0);
  endfunction

  function automatic void check_read(bit [31:0] data, bit [1:0] resp);
    bit [31:0] want = 0;
    bit [31:0] care = '1;
    reg_kind_t kind = register_file::kind(owed_raddr);
    bit [1:0] want_resp = register_file::read_response(owed_raddr);
    case (kind)
      REG_PLAIN: want = regs.plain_value(owed_raddr);
      REG_COMMIT: begin
        want = {31'd0, commit_pending == FLAG_SET};
        if (commit_pending == FLAG_UNKNOWN || last_frame_start >= owed_rcycle - 24)
          care = 32'hFFFF_FFFE;
      end
      REG_STATUS: begin
        care = 32'hFFFF_FFFC;
        if (in_frame_changed < owed_rcycle - 24 && core_quiet(owed_rcycle - 24)) begin
          want[0] = source.in_frame;
          care[0] = 1;
        end
        if (core_quiet(owed_rcycle - 24))
          care[1] = 1;
      end
      REG_ERROR: begin
        care = 32'hFFFF_00FC;
        if (core_quiet_for_read()) begin
          care[1] = 1;
          if (source.error != FLAG_UNKNOWN) begin
            care[0] = 1;
            want[0] = source.error == FLAG_SET;
          end
          for (int n = 0; n < VIEWS; n++)
            if (gap_flag[n] != FLAG_UNKNOWN) begin
              care[8 + n] = 1;
              want[8 + n] = gap_flag[n] == FLAG_SET;
            end
        end
      end
      REG_THROTTLE: begin
        want = 32'(throttle_count);
        if (!throttle_known || !core_quiet(owed_rcycle - 24) || last_throttle >= owed_rcycle - 24)
          care = 0;
      end
      REG_STALLS: begin
        if (pairs_since_reset != 0 || !core_quiet(owed_rcycle - 24))
          care = 0;
      end
      default: want = 0;
    endcase
    if (resp !== want_resp)
      fail($sformatf("read of 0x%03h: expected response %0d, got %0d", owed_raddr, want_resp, resp));
    if ((data & care) !== (want & care))
      fail($sformatf("read of 0x%03h: expected %08h (bits %08h compared), got %08h", owed_raddr, want, care, data));
  endfunction

  function automatic void axi_write_model(bit [11:0] address, bit [31:0] data, bit [3:0] strb);
    bit [31:0] clear;
    owed_bresp = regs.write(address, data, strb);
    if (owed_bresp == RESP_OKAY && register_file::commit_request(address, data, strb)) begin
      config_event change = new();
      change.cycle = cycle;
      change.earlier = regs.committed.copy();
      regs.commit();
      change.later = regs.committed.copy();
      change.is_reset = 0;
      events.push_back(change);
      commit_pending = FLAG_SET;
      last_commit = cycle;
    end
    clear = register_file::error_clear(address, data, strb);
    if (clear != 0) begin
      bit quiet = core_quiet(cycle - 24) && expect_queue.size() == 0 && line_queue.size() == 0 &&
                  !(source.in_frame && source.pair_in_line > 0) && last_activity < cycle - 24;
      if (clear[0])
        source.error = quiet ? FLAG_CLEAR : flag_raise(FLAG_CLEAR, source.error == FLAG_CLEAR ? FLAG_CLEAR : FLAG_UNKNOWN);
      for (int n = 0; n < VIEWS; n++)
        if (clear[8 + n])
          gap_flag[n] = quiet ? FLAG_CLEAR : (gap_flag[n] == FLAG_CLEAR ? FLAG_CLEAR : FLAG_UNKNOWN);
    end
  endfunction

  task automatic monitor_axi();
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    bit write_waiting;
    bit read_waiting;
    if (!axi_armed)
      return;
    if (axi_held || axi_high_ticks <= 3) begin
      if ((axi_held && axi_low_ticks >= 4) || !axi_held) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail("AXI4-Lite ready high while the slave is in reset or in its first three cycles after it");
      end
      last_bvalid = 0;
      last_rvalid = 0;
      last_write_waiting = 0;
      last_read_waiting = 0;
      last_owed = 0;
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("AXI4-Lite handshake signal unknown");
    if (core_window(8, 1) && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
      fail($sformatf("AXI4-Lite request accepted while the core is in reset (fall at %0d)", core_fall));
    if (s_axi_awready !== s_axi_wready)
      fail("s_axi_awready and s_axi_wready differ");
    if (s_axi_awready === 1'b1 && !(s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1))
      fail("write ready without both write valids");

    aw_hs = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    w_hs = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    b_hs = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    ar_hs = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    r_hs = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;

    // response channels
    if (last_bvalid === 1'b1 && last_bready !== 1'b1 && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp))
      fail("write response dropped or changed before s_axi_bready");
    if (last_rvalid === 1'b1 && last_rready !== 1'b1 &&
        (s_axi_rvalid !== 1'b1 || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp))
      fail("read response dropped or changed before s_axi_rready");
    if (s_axi_bvalid === 1'b1 && !write_owed)
      fail("s_axi_bvalid with no write accepted");
    if (s_axi_rvalid === 1'b1 && !read_owed)
      fail("s_axi_rvalid with no read accepted");

    if (b_hs && write_owed) begin
      if (s_axi_bresp !== owed_bresp)
        fail($sformatf("write response %0d, expected %0d", s_axi_bresp, owed_bresp));
      write_owed = 0;
    end
    if (r_hs && read_owed) begin
      check_read(s_axi_rdata, s_axi_rresp);
      read_owed = 0;
    end

    // requests, one at a time and writes first
    write_waiting = s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1;
    read_waiting = s_axi_arvalid === 1'b1;
    if ((aw_hs || ar_hs) && (write_owed || read_owed || last_owed))
      fail("AXI4-Lite request accepted while a response was owed");
    if (aw_hs && ar_hs)
      fail("write and read accepted in the same cycle");
    if (ar_hs && write_waiting && last_write_waiting && last_read_waiting && !last_owed)
      fail("read accepted ahead of a write that was waiting with it");
    if (aw_hs && w_hs) begin
      axi_write_model(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
      write_owed = 1;
    end
    if (ar_hs) begin
      owed_raddr = s_axi_araddr;
      owed_rcycle = cycle;
      read_owed = 1;
    end

    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rdata = s_axi_rdata;
    last_rresp = s_axi_rresp;
    last_write_waiting = write_waiting && !aw_hs;
    last_read_waiting = read_waiting && !ar_hs;
    last_owed = write_owed || read_owed;
  endtask

  // drivers
  task automatic drive_source();
    bit transfer = src_valid === 1'b1 && src_ready === 1'b1;
    if (src_valid === 1'b1 && !transfer && !src_drop)
      return;
    if (src_queue.size() > 0 && !src_pause && !src_drop && rng.chance(src_percent)) begin
      src_valid <= 1'b1;
      src_data <= src_queue.pop_front();
    end else begin
      src_valid <= 1'b0;
      src_data <= PAIR_BITS'(rng.wide());
    end
  endtask

  task automatic drive_view();
    if (ready_low_left > 0) begin
      ready_low_left--;
      view_ready <= 1'b0;
    end else
      view_ready <= rng.chance(ready_percent);
  endtask

  task automatic drive_fabric();
    logic [FABRIC_BITS-1:0] data;
    for (int i = 0; i < FABRIC_BITS / 32; i++)
      data[32*i +: 32] = rng.next();
    fab_in_valid <= rng.chance(50);
    fab_in_data <= data;
  endtask

  task automatic finish_request(int tag, bit [1:0] resp, bit [31:0] data, bit aborted);
    done_resp[tag] = resp;
    done_data[tag] = data;
    done_abort[tag] = aborted;
    done_flag[tag] = 1;
  endtask

  task automatic drive_axi();
    bit aw_hs = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    bit w_hs = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    bit b_hs = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    bit ar_hs = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    bit r_hs = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;

    if (axi_chaos) begin
      s_axi_awvalid <= rng.chance(30);
      s_axi_wvalid <= rng.chance(30);
      s_axi_arvalid <= rng.chance(30);
      s_axi_bready <= rng.chance(50);
      s_axi_rready <= rng.chance(50);
      s_axi_awaddr <= 12'(rng.next());
      s_axi_araddr <= 12'(rng.next());
      s_axi_wdata <= rng.next();
      s_axi_wstrb <= 4'(rng.next());
      return;
    end

    // the master drops everything while its reset is asserted
    if (axi_held) begin
      if (write_busy)
        finish_request(write_now.tag, 0, 0, 1);
      if (read_busy)
        finish_request(read_now.tag, 0, 0, 1);
      write_busy = 0;
      read_busy = 0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
      return;
    end

    // write channel
    if (write_busy) begin
      if (aw_hs)
        aw_done = 1;
      if (w_hs)
        w_done = 1;
      if (b_hs && aw_done && w_done) begin
        finish_request(write_now.tag, s_axi_bresp, 0, 0);
        write_busy = 0;
      end
    end
    if (!write_busy && write_queue.size() > 0) begin
      write_now = write_queue.pop_front();
      write_busy = 1;
      aw_done = 0;
      w_done = 0;
      aw_delay = write_now.prompt ? 0 : rng.below(3);
      w_delay = write_now.prompt ? 0 : rng.below(3);
      b_delay = write_now.prompt ? 0 : rng.below(3);
    end
    if (write_busy) begin
      if (!aw_done && aw_delay > 0)
        aw_delay--;
      if (!w_done && w_delay > 0)
        w_delay--;
      if (aw_done && w_done && b_delay > 0)
        b_delay--;
      s_axi_awvalid <= !aw_done && aw_delay == 0;
      s_axi_wvalid <= !w_done && w_delay == 0;
      s_axi_awaddr <= write_now.address;
      s_axi_wdata <= write_now.data;
      s_axi_wstrb <= write_now.strb;
      s_axi_bready <= aw_done && w_done && b_delay == 0 && !response_hold;
    end else begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_awaddr <= 12'(rng.next());
      s_axi_wdata <= rng.next();
      s_axi_wstrb <= 4'(rng.next());
    end

    // read channel
    if (read_busy) begin
      if (ar_hs)
        ar_done = 1;
      if (r_hs && ar_done) begin
        finish_request(read_now.tag, s_axi_rresp, s_axi_rdata, 0);
        read_busy = 0;
      end
    end
    if (!read_busy && read_queue.size() > 0) begin
      read_now = read_queue.pop_front();
      read_busy = 1;
      ar_done = 0;
      ar_delay = read_now.prompt ? 0 : rng.below(3);
      r_delay = read_now.prompt ? 0 : rng.below(3);
    end
    if (read_busy) begin
      if (!ar_done && ar_delay > 0)
        ar_delay--;
      if (ar_done && r_delay > 0)
        r_delay--;
      s_axi_arvalid <= !ar_done && ar_delay == 0;
      s_axi_araddr <= read_now.address;
      s_axi_rready <= ar_done && r_delay == 0 && !response_hold;
    end else begin
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      s_axi_araddr <= 12'(rng.next());
    end
  endtask

  task automatic drive_aclken();
    if (aclken_skip && s_axi_aclken === 1'b0) begin
      aclken_skip = 0;
      s_axi_aclken <= 1'b0;
    end else
      s_axi_aclken <= ~s_axi_aclken;
  endtask

  // one clock edge: monitors, models, then drivers
  always @(posedge clk) begin
    axi_tick = aclken_last === 1'b1;
    aclken_last = s_axi_aclken;

    if (trace)
      $display("TRACE %0d %h aclken %b rst %b%b src %b%b view %b%b aw %b%b w %b%b b %b%b ar %b%b r %b%b fab %b",
               cycle, rng.state, s_axi_aclken, rst_n, axi_rst_n, src_valid, src_ready, view_valid, view_ready,
               s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready,
               s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, fab_out_valid);
    track_resets();
    check_fabric_edge();
    monitor_source();
    monitor_view();
    monitor_drain();
    if (axi_rst_n === 1'b0 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail($sformatf("s_axi_bvalid %b s_axi_rvalid %b while axi_rst_n is low", s_axi_bvalid, s_axi_rvalid));
    if (axi_tick)
      monitor_axi();
    decide_frames();
    render_lines();
    match_outputs();

    drive_source();
    drive_view();
    drive_fabric();
    if (axi_tick || axi_held)
      drive_axi();
    drive_aclken();
    if (scan_noise)
      scan_in <= SCAN_CHAINS'(rng.wide());

    check_axi <= axi_armed && !axi_held && axi_high_ticks > 3;
    check_core <= core_settled && !core_window(0, 3);
    check_fabric <= fab_edges >= 4;

    if (cycle >= watchdog) begin
      fail($sformatf("watchdog: no end after %0d cycles", cycle));
      end_run();
    end
    cycle++;
  end

  // test steps, taken between edges
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic int axi_post(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strb, bit prompt);
    axi_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strb = strb;
    request.tag = tag_count++;
    request.prompt = prompt;
    if (write)
      write_queue.push_back(request);
    else
      read_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic axi_wait(int tag, output bit [31:0] rdata, output bit [1:0] resp, output bit aborted);
    int waited = 0;
    while (!done_flag.exists(tag)) begin
      step();
      if (++waited > 4000) begin
        fail($sformatf("AXI4-Lite request %0d got no response", tag));
        rdata = 0;
        resp = 0;
        aborted = 1;
        return;
      end
    end
    rdata = done_data[tag];
    resp = done_resp[tag];
    aborted = done_abort[tag];
    done_flag.delete(tag);
  endtask

  task automatic axi_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strb, bit prompt,
                            output bit [31:0] rdata, output bit [1:0] resp, output bit aborted);
    axi_wait(axi_post(write, address, data, strb, prompt), rdata, resp, aborted);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strb = 4'hF);
    bit [31:0] rdata;
    bit [1:0] resp;
    bit aborted;
    axi_access(1, address, data, strb, 0, rdata, resp, aborted);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit [1:0] resp;
    bit aborted;
    axi_access(0, address, 0, 0, 0, data, resp, aborted);
  endtask

  function automatic bit [11:0] view_register(int n, int field);
    return ADDR_VIEW + 12'(16 * n + 4 * field);
  endfunction

  // a field below zero is drawn too
  function automatic bit [11:0] random_view_register(int field);
    int n = rng.below(VIEWS);
    return view_register(n, field < 0 ? rng.below(3) : field);
  endfunction

  function automatic bit [11:0] side_view_register(int field);
    int n = side.below(VIEWS);
    return view_register(n, field < 0 ? side.below(3) : field);
  endfunction

  // staged writes of what differs, then a commit
  task automatic configure(settings target);
    if (regs.staged.enable != target.enable)
      reg_write(ADDR_CTRL, {31'd0, target.enable});
    if (regs.staged.width != target.width)
      reg_write(ADDR_WIDTH, 32'(target.width));
    for (int n = 0; n < VIEWS; n++) begin
      if (regs.staged.gain[n] != target.gain[n])
        reg_write(view_register(n, 0), {20'd0, target.gain[n]});
      if (regs.staged.offset[n] != target.offset[n])
        reg_write(view_register(n, 1), {21'd0, target.offset[n]});
      if (regs.staged.keep_first[n] != target.keep_first[n])
        reg_write(view_register(n, 2), {31'd0, target.keep_first[n]});
    end
    commit_settings();
  endtask

  function automatic bit sof_soon(int reach);
    if (src_valid === 1'b1 && src_data[SOF])
      return 1;
    for (int i = 0; i < src_queue.size() && i < reach; i++)
      if (src_queue[i][SOF])
        return 1;
    return 0;
  endfunction

  // a commit away from every frame start, unless a test wants the race
  task automatic commit_settings();
    bit pause = sof_soon(48) && regs.committed.enable;
    if (pause) begin
      src_pause = 1;
      wait_source_hold();
      step(10);
    end
    reg_write(ADDR_COMMIT, 1);
    step(8);
    src_pause = 0;
  endtask

  task automatic wait_source_hold();
    int waited = 0;
    while (src_valid === 1'b1) begin
      step();
      if (++waited > 20000) begin
        fail("source pair never accepted");
        return;
      end
    end
  endtask

  task automatic send_picture(picture frame);
    frame_pairs(frame, src_queue);
  endtask

  function automatic bit idle(bit partial_ok);
    return src_queue.size() == 0 && src_valid !== 1'b1 && line_queue.size() == 0 &&
           expect_queue.size() == 0 && receive_queue.size() == 0 &&
           (partial_ok || !(source.in_frame && source.pair_in_line > 0));
  endfunction

  task automatic wait_idle(int limit = 30000, bit partial_ok = 0);
    int waited = 0;
    while (!idle(partial_ok)) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("output incomplete after %0d cycles: %0d source pairs queued, %0d lines unrendered, %0d pairs expected, %0d received unmatched",
                       limit, src_queue.size(), line_queue.size(), expect_queue.size(), receive_queue.size()));
        return;
      end
    end
    step(30);
  endtask

  function automatic bit frames_waiting();
    foreach (frames[number])
      if (frames[number].state == FRAME_WAITING)
        return 1;
    return 0;
  endfunction

  task automatic wait_ambiguous_resolved();
    bit [31:0] value;
    wait_frames_started();
    while (frames_waiting())
      step();
    foreach (frames[number])
      if (frames[number].state == FRAME_AMBIGUOUS) begin
        while (cycle < frames[number].start + 40)
          step();
        reg_read(ADDR_COMMIT, value);
        resolve_frame(number, value[0]);
      end
  endtask

  // resets, applied between edges
  task automatic core_reset(int length);
    rst_n = 1'b0;
    step(length);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int ticks);
    int seen = 0;
    axi_rst_n = 1'b0;
    while (seen < ticks) begin
      step();
      if (aclken_last === 1'b1)
        seen++;
    end
    axi_rst_n = 1'b1;
  endtask

  task automatic expect_error_bits(bit [31:0] mask, bit [31:0] want, string what);
    bit [31:0] value;
    reg_read(ADDR_ERROR, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: ERROR reads %08h, expected %08h in bits %08h", what, value, want, mask));
  endtask

  task automatic clear_errors();
    reg_write(ADDR_ERROR, 32'h0000_FF03);
  endtask

  task automatic check_reset_values();
    bit [31:0] value;
    bit [11:0] unmapped [6] = '{12'h01C, 12'h020, 12'h0FC, 12'h180, 12'h1F4, 12'hFFC};
    reg_read(ADDR_ID, value);
    reg_read(ADDR_CTRL, value);
    reg_read(ADDR_WIDTH, value);
    reg_read(ADDR_COMMIT, value);
    reg_read(ADDR_STATUS, value);
    reg_read(ADDR_ERROR, value);
    reg_read(ADDR_THROTTLE, value);
    for (int n = 0; n < VIEWS; n++)
      for (int field = 0; field < 4; field++)
        reg_read(view_register(n, field), value);
    foreach (unmapped[i])
      reg_read(unmapped[i], value);
  endtask

  // start of every run
  task automatic start_run(int parity);
    s_axi_aclken = parity[0];
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    step(24);
    axi_rst_n = 1'b1;
    step(2);
    rst_n = 1'b1;
    step(20);
  endtask

  task automatic end_run();
    $display("SUMMARY test=%s cycles=%0d pairs_accepted=%0d pairs_checked=%0d lines_checked=%0d loose_lines=%0d cut_line_pairs=%0d drains=%0d",
             test_name, cycle, pairs_accepted, pairs_checked, lines_checked, loose_lines, partial_pairs, drains_checked);
    $display("SUMMARY gaps=%0d pairs_with_two_gaps=%0d same_target_pairs=%0d holes: near_right=%0d near_left=%0d gap_right=%0d gap_left=%0d left_only=%0d right_only=%0d black=%0d",
             gap_count, double_gaps, same_targets, fill_seen[FILL_NEAR_RIGHT], fill_seen[FILL_NEAR_LEFT], fill_seen[FILL_GAP_RIGHT],
             fill_seen[FILL_GAP_LEFT], fill_seen[FILL_LEFT_ONLY], fill_seen[FILL_RIGHT_ONLY], fill_seen[FILL_BLACK]);
    $display("SUMMARY ties: keep_first=%0d keep_last=%0d gap_right_first=%0d gap_right_last=%0d position_1_first=%0d position_1_last=%0d line_end_first=%0d line_end_last=%0d",
             tie_seen[1], tie_seen[0], gap_tie_seen[1], gap_tie_seen[0], start_tie_seen[1], start_tie_seen[0],
             end_tie_seen[1], end_tie_seen[0]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic finish_run();
    wait_idle();
    foreach (frames[number])
      if (frames[number].state != FRAME_DECIDED)
        fail($sformatf("bench: settings of frame %0d never decided", number));
    if (receive_queue.size() != 0)
      fail($sformatf("%0d view pairs came out that no line explains", receive_queue.size()));
    end_run();
  endtask

  function automatic int test_hash(string name);
    int hash = 0;
    for (int i = 0; i < name.len(); i++)
      hash = hash * 31 + int'(name[i]);
    return hash;
  endfunction

  // random pictures that the gap table holds with room to spare
  function automatic picture safe_picture(settings setup, int lines, int noise, int shortest);
    picture frame;
    for (int attempt = 0; attempt < 40; attempt++) begin
      gap_tracker scratch [VIEWS];
      longint base = 0;
      for (int n = 0; n < VIEWS; n++) begin
        scratch[n] = new();
        scratch[n].limit = GAP_ENTRIES / 2;
      end
      frame = random_picture(rng, setup.width, lines, noise, shortest + attempt);
      if (frame_overflow(frame, setup, scratch, base) == OVERFLOW_NONE)
        return frame;
    end
    fail("bench: no random picture fits the gap table");
    return frame;
  endfunction

  function automatic settings bench_settings(int width, int largest_gain);
    return random_settings(rng, width, largest_gain);
  endfunction

  // everything accepted has come out; queued pairs may still wait at the source
  task automatic wait_output(int limit = 100000);
    int waited = 0;
    while (source.in_frame || line_queue.size() > 0 || expect_queue.size() > 0 || receive_queue.size() > 0) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("output incomplete after %0d cycles: %0d pairs expected, %0d received unmatched",
                       limit, expect_queue.size(), receive_queue.size()));
        return;
      end
    end
    step(30);
  endtask

  // every queued frame has begun, so a commit now belongs to the next one
  task automatic wait_frames_started();
    int waited = 0;
    while (sof_soon(src_queue.size() + 1)) begin
      step();
      if (++waited > 100000) begin
        fail("queued frames never started");
        return;
      end
    end
    step(8);
  endtask

  // no frame start near a register reset, whose settings would be a race
  task automatic wait_sof_clear(int reach = 24);
    for (int waited = 0; waited < 4000 && sof_soon(reach); waited++)
      step();
  endtask

  task automatic wait_frame_count(int count);
    int waited = 0;
    while (source.frame_count < count) begin
      step();
      if (++waited > 100000) begin
        fail($sformatf("frame %0d never started", count));
        return;
      end
    end
    step(8);
  endtask

  // own generator: this thread and the test wake at the same edges, in an order that no simulator promises
  task automatic background_traffic();
    bit [31:0] value;
    bit [31:0] data;
    bit [11:0] address;
    bit [1:0] resp;
    bit aborted;
    while (background_axi) begin
      // requests go in a little after the edge, behind any of the test's own
      #100ps;
      case (side.below(9))
        0: axi_access(0, ADDR_ID, 0, 0, 0, value, resp, aborted);
        1: axi_access(0, side_view_register(-1), 0, 0, 0, value, resp, aborted);
        2: axi_access(0, side.chance(50) ? ADDR_STATUS : ADDR_THROTTLE, 0, 0, 0, value, resp, aborted);
        3: axi_access(0, side.chance(50) ? ADDR_ERROR : side_view_register(3), 0, 0, 0, value, resp, aborted);
        4: begin
          address = side.chance(50) ? ADDR_ID : ADDR_THROTTLE;
          axi_access(1, address, side.next(), 4'hF, 0, value, resp, aborted);
        end
        5: begin
          address = 12'h180 + 12'(4 * side.below(32));
          data = side.next();
          axi_access(1, address, data, 4'(side.next()), 0, value, resp, aborted);
        end
        6: axi_access(1, ADDR_WIDTH, 32'(16 * side.range(481, 511)), 4'hF, 0, value, resp, aborted);
        7: axi_access(0, 12'h01C + 12'(4 * side.below(57)), 0, 0, 0, value, resp, aborted);
        default: axi_access(0, ADDR_COMMIT, 0, 0, 0, value, resp, aborted);
      endcase
      step(side.below(24));
    end
  endtask

  task automatic start_background();
    background_axi = 1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_background();
    background_axi = 0;
    while (write_busy || read_busy || write_queue.size() > 0 || read_queue.size() > 0)
      step();
    step(4);
  endtask

  // random pictures must also give ties that show their side, in views of both rules
  task automatic expect_random_ties();
    if (tie_seen[0] == 0 || tie_seen[1] == 0)
      fail($sformatf("bench: %0d ties in keep-first views and %0d in keep-last views, expected some of each",
                     tie_seen[1], tie_seen[0]));
  endtask

  task automatic expect_no_loose_lines();
    if (loose_lines != 0)
      fail($sformatf("bench: %0d view lines could overflow the gap table in a test that wants none", loose_lines));
  endtask

  // sustained workload
  task automatic test_workload();
    picture frame = workload_picture();
    bit [31:0] throttle;
    bit [31:0] value;
    longint longest = 0;
    int first;
    watchdog = 40000;
    start_run(0);
    configure(workload_settings());
    step(8);
    foreach (line_conflicts[n])
      line_conflicts[n] = 0;
    first = eol_cycles.size();
    src_percent = 100;
    ready_percent = 100;
    send_picture(frame);
    wait_idle(60000);
    if (eol_cycles.size() - first != 4)
      fail($sformatf("workload gave %0d lines, expected 4", eol_cycles.size() - first));
    for (int i = first + 1; i < eol_cycles.size(); i++)
      if (eol_cycles[i] - eol_cycles[i-1] > longest)
        longest = eol_cycles[i] - eol_cycles[i-1];
    if (longest < 3840)
      fail($sformatf("line interval %0d below one pair a cycle", longest));
    step(40);
    reg_read(ADDR_THROTTLE, throttle);
    if (!throttle_known || throttle != 32'(throttle_count))
      fail($sformatf("THROTTLE %0d, source saw %0d throttled cycles", throttle, throttle_count));
    for (int n = 0; n < VIEWS; n++) begin
      reg_read(view_register(n, 3), value);
      $display("view %0d: STALLS %0d, bank conflicts %0d", n, value, line_conflicts[n]);
    end
    expect_error_bits(32'h0000_FF03, 0, "workload");
    expect_no_loose_lines();
    $display("FIGURE line_cycles %0d", longest);
    $display("FIGURE throttle_cycles %0d", throttle);
  endtask

  // resets
  task automatic test_resets();
    settings setup;
    bit [31:0] value;
    bit [1:0] resp;
    bit aborted;
    bit write;
    bit [11:0] address;
    int tag;
    watchdog = 40000;
    start_run(1);
    setup = bench_settings(256, 400);
    configure(setup);
    start_background();

    // core reset in mid-traffic, then accesses in the first cycle after it
    note("core reset in mid-traffic");
    for (int i = 0; i < 4; i++)
      send_picture(safe_picture(setup, 3, 2, 24));
    step(rng.range(500, 700));
    core_reset(12);
    tag = axi_post(0, view_register(2, 0), 0, 0, 1);
    axi_wait(tag, value, resp, aborted);
    wait_idle();

    // register reset in mid-frame with a write in flight
    note("register reset in mid-frame");
    for (int i = 0; i < 3; i++)
      send_picture(safe_picture(setup, 3, 2, 24));
    step(rng.range(200, 400));
    wait_sof_clear();
    tag = axi_post(1, view_register(4, 0), rng.next(), 4'hF, 1);
    step(1);
    axi_reset(10);
    tag = axi_post(0, ADDR_CTRL, 0, 0, 1);
    axi_wait(tag, value, resp, aborted);
    wait_output();
    step(200);
    if (source.in_frame || src_queue.size() == 0)
      fail("source did not stop after the frame in progress when enable was reset");
    check_reset_values();
    configure(setup);
    wait_idle();

    // a core reset late in a wide line, whose first pairs have come out
    begin
      settings wide = setup.copy();
      wide.width = 1024;
      configure(wide);
      send_picture(safe_picture(wide, 2, 2, 24));
      send_picture(safe_picture(wide, 2, 2, 24));
      for (int waited = 0; waited < 4000 && !(source.in_frame && source.pair_in_line > 440); waited++)
        step();
      core_reset(8);
      wait_idle();
      configure(setup);
    end

    // each reset at its minimum length, alone and together, in mid-traffic
    note("minimum resets");
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 2; i++)
        send_picture(safe_picture(setup, 3, 2, 24));
      step(rng.range(150, 450));
      if (round > 0)
        wait_sof_clear();
      write = rng.chance(50);
      address = random_view_register(1);
      tag = axi_post(write, address, rng.next(), 4'hF, 1);
      step(rng.below(3));
      case (round)
        0: core_reset(8);
        1: axi_reset(8);
        default: fork
          core_reset(8);
          axi_reset(8);
        join
      endcase
      tag = axi_post(0, ADDR_ID, 0, 0, 1);
      axi_wait(tag, value, resp, aborted);
      if (round > 0) begin
        wait_output();
        check_reset_values();
        configure(setup);
      end
      wait_idle();
    end
    stop_background();

    // responses owed when a reset falls: the core reset lets them complete, the register reset drops them
    note("responses owed across resets");
    for (int which = 0; which < 2; which++) begin
      int write_tag;
      int read_tag;
      bit [31:0] written = rng.next();
      response_hold = 1;
      write_tag = axi_post(1, view_register(6, 0), written, 4'hF, 1);
      read_tag = axi_post(0, view_register(6, 0), 0, 0, 1);
      for (int i = 0; i < 200 && s_axi_bvalid !== 1'b1; i++)
        step();
      if (s_axi_bvalid !== 1'b1)
        fail("no write response to hold");
      step(4);
      if (which == 0) begin
        core_reset(8);
        step(20);
        response_hold = 0;
        axi_wait(write_tag, value, resp, aborted);
        if (aborted || resp != RESP_OKAY)
          fail("write response owed across a core reset did not complete");
        axi_wait(read_tag, value, resp, aborted);
        if (aborted || value != {20'd0, written[11:0]})
          fail($sformatf("read owed across a core reset returned %08h", value));
      end else begin
        axi_reset(8);
        response_hold = 0;
        axi_wait(write_tag, value, resp, aborted);
        axi_wait(read_tag, value, resp, aborted);
        check_reset_values();
        configure(setup);
      end
    end

    // core reset in each cycle of a write and of a read
    note("core reset in each cycle of an access");
    for (int write = 1; write >= 0; write--)
      for (int offset = 0; offset < 12; offset++) begin
        bit [11:0] address = view_register(offset % VIEWS, 0);
        tag = axi_post(write[0], address, rng.next(), 4'hF, 1);
        step(offset);
        core_reset(8);
        axi_wait(tag, value, resp, aborted);
        if (aborted || resp != RESP_OKAY)
          fail($sformatf("access %0d cycles before a core reset ended badly", offset));
        reg_read(address, value);
        step(12);
      end

    send_picture(safe_picture(setup, 3, 2, 24));
    wait_idle();
    expect_no_loose_lines();
  endtask

  // resets from a random state
  task automatic test_random_start();
    settings setup;
    watchdog = 30000;

    // pins at random with no reset, then both resets at their minimum length
    s_axi_aclken = 1'b1;
    axi_chaos = 1;
    src_percent = 60;
    ready_percent = 50;
    scan_noise = 1;
    for (int i = 0; i < 80; i++)
      src_queue.push_back(PAIR_BITS'(rng.wide()));
    step(60);
    src_drop = 1;
    axi_chaos = 0;
    fork
      core_reset(8);
      axi_reset(8);
    join
    src_queue = {};
    src_drop = 0;
    scan_noise = 0;
    ready_percent = 80;
    step(rng.below(3));
    check_reset_values();
    setup = bench_settings(192, 500);
    configure(setup);
    send_picture(safe_picture(setup, 2, 1, 24));
    wait_idle();

    // minimum resets at random moments of random traffic
    for (int round = 0; round < 6; round++) begin
      setup = bench_settings(16 * rng.range(4, 20), 500);
      configure(setup);
      src_percent = rng.range(50, 100);
      for (int i = 0; i < 3; i++)
        send_picture(safe_picture(setup, 2, 1, 24));
      if (rng.chance(50)) begin
        bit write = rng.chance(50);
        bit [11:0] address = random_view_register(0);
        void'(axi_post(write, address, rng.next(), 4'hF, 0));
      end
      step(rng.range(20, 400));
      if (round % 3 != 0)
        wait_sof_clear();
      case (round % 3)
        0: core_reset(8);
        1: axi_reset(8);
        default: fork
          core_reset(8);
          axi_reset(8);
        join
      endcase
      step(rng.below(4));
      if (round % 3 != 0) begin
        wait_output();
        src_queue = {};
        src_drop = 1;
        step(2);
        src_drop = 0;
        check_reset_values();
      end else
        wait_idle();
    end
    setup = bench_settings(128, 500);
    configure(setup);
    send_picture(safe_picture(setup, 2, 1, 24));
    wait_idle();
    expect_no_loose_lines();
    expect_random_ties();
  endtask

  // register clock phase
  task automatic aclken_traffic(int lines);
    settings setup;
    bit [31:0] value;
    for (int i = 0; i < 12; i++) begin
      bit [11:0] address = random_view_register(-1);
      bit [31:0] data = rng.next();
      reg_write(address, data, 4'(rng.range(1, 15)));
      reg_read(address, value);
    end
    reg_read(ADDR_ID, value);
    setup = bench_settings(16 * rng.range(4, 16), 400);
    configure(setup);
    send_picture(safe_picture(setup, lines, 1, 24));
    wait_idle();
    reg_read(ADDR_ERROR, value);
    reg_read(ADDR_THROTTLE, value);
  endtask

  task automatic test_aclken();
    watchdog = 15000;
    start_run(1);
    aclken_traffic(2);

    // move clk_axi to the other parity of clk
    aclken_skip = 1;
    step(4);
    axi_reset(8);
    check_reset_values();
    aclken_traffic(2);

    aclken_skip = 1;
    step(4);
    fork
      core_reset(10);
      axi_reset(9);
    join
    check_reset_values();
    aclken_traffic(2);
    expect_no_loose_lines();
  endtask

  // back-pressure at the view port
  task automatic test_backpressure();
    settings setup;
    longint accepted;
    watchdog = 100000;
    start_run(0);
    setup = bench_settings(512, 700);
    configure(setup);
    src_percent = 100;
    ready_percent = 100;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 2; i++)
        send_picture(safe_picture(setup, 3, 1, 32));
      step(rng.range(200, 900));
      ready_low_left = 1600;
      step(1100);
      accepted = pairs_accepted;
      step(500);
      if (pairs_accepted != accepted)
        fail($sformatf("source still accepted %0d pairs after 1100 cycles without view_ready", pairs_accepted - accepted));
      wait_idle();
    end

    // random ready and valid
    for (int round = 0; round < 3; round++) begin
      int percents [3] = '{50, 10, 90};
      ready_percent = percents[round];
      src_percent = rng.range(40, 100);
      setup = bench_settings(16 * rng.range(16, 32), 700);
      wait_frames_started();
      configure(setup);
      send_picture(safe_picture(setup, 2, 1, 32));
      if (round == 1)
        ready_low_left = 900;
      wait_idle();
    end

    // one engine at a time meets a bank conflict on every pair, so that its credits run out alone
    src_percent = 100;
    ready_percent = 100;
    for (int n = 0; n < VIEWS; n++) begin
      picture frame = new(256);
      setup = uniform_settings(256, 0, 0);
      setup.gain[n] = GAIN_BITS'(112);
      for (int y = 0; y < 2; y++) begin
        picture_line line = frame.add_line();
        for (int x = 0; x < 256; x++) begin
          line.depth[x] = 16 * (x % 64);
          line.color[x] = int'(rng.next() & 32'h3FFF_FFFF);
        end
      end
      wait_frames_started();
      configure(setup);
      send_picture(frame);
    end
    wait_idle();

    // frames drained from a full stall, every engine alike; the last is wider than the window
    for (int round = 0; round < 3; round++) begin
      int widths [3] = '{256, 1024, 2048};
      int quiet = 0;
      setup = uniform_settings(widths[round], 0, 0);
      wait_frames_started();
      configure(setup);
      ready_low_left = 100000;
      send_picture(random_picture(rng, widths[round], 2, 1, 32));
      while (quiet < 300) begin
        longint accepted_before = pairs_accepted;
        step();
        quiet = pairs_accepted == accepted_before ? quiet + 1 : 0;
      end
      ready_low_left = 0;
      wait_idle();
    end

    // drains after a stall that begins while the engines wait for the next line: every other pair of
    // a 64-pixel line is a bank conflict, so the engines write more slowly than they read, and the
    // view port stops after k pairs
    for (int k = 1; k <= 40; k++) begin
      picture frame = new(64);
      longint received;
      int waited;
      setup = uniform_settings(64, 256, -500);
      for (int n = 0; n < VIEWS; n++)
        setup.keep_first[n] = 1'b0;
      for (int y = 0; y < 3; y++) begin
        picture_line line = frame.add_line();
        for (int x = 0; x < 64; x++) begin
          line.depth[x] = x % 4 == 1 && x < 60 ? 528 : 500;
          line.color[x] = rgb(x, 100 * y, k);
        end
      end
      wait_frames_started();
      configure(setup);
      received = pairs_checked + receive_queue.size();
      send_picture(frame);
      for (waited = 0; waited < 2000 && pairs_checked + receive_queue.size() < received + k; waited++)
        step();
      ready_low_left = 100000;
      for (waited = 0; waited < 4000 && (src_queue.size() > 0 || src_valid === 1'b1 || source.in_frame); waited++)
        step();
      step(150);
      ready_low_left = 0;
      wait_idle();
    end

    // a drain after a gap that waits for an earlier line's entries: the first line's seven gaps all
    // end within 36 positions of its end, and the second line opens 25 and then one more in its
    // second-last pair, with the view port stopped from before the frame until 150 cycles after
    // its last pair
    begin
      picture frame = new(288);
      picture_line line;
      int waited;
      setup = uniform_settings(288, 256, -400);
      line = frame.add_line();
      for (int x = 0; x < 288; x++) begin
        line.depth[x] = 400;
        line.color[x] = rgb(x, 7, 1);
      end
      for (int i = 0; i < 7; i++)
        for (int k = 0; k < 4; k++)
          line.depth[160 + 8 * i + k] = 400 + 284 - (160 + 8 * i);
      line = frame.add_line();
      for (int x = 0; x < 288; x++) begin
        line.depth[x] = 400;
        line.color[x] = rgb(x, 9, 2);
      end
      for (int i = 0; i < 25; i++)
        for (int k = 0; k < 4; k++)
          line.depth[12 + 8 * i + k] = 470;
      for (int x = 276; x < 283; x++)
        line.depth[x] = 330;
      wait_frames_started();
      configure(setup);
      ready_low_left = 100000;
      send_picture(frame);
      for (waited = 0; waited < 4000 && (src_queue.size() > 0 || src_valid === 1'b1 || source.in_frame); waited++)
        step();
      step(150);
      ready_low_left = 0;
      wait_idle();
    end

    // the same drain where every gap of the first line holds a hole that takes its color from
    // it: in unit i, from pixel c = 56 + 34 i, pixel c + 2 lands on its own position, pixel c + 3
    // lands at 284 and opens a gap from c + 3, and the unit's other pixels leave the line, so
    // that no position in the 32 after c + 3 is written; the second line opens 26 gaps and then
    // one more in its second-last pair
    begin
      picture frame = new(288);
      picture_line line;
      int waited;
      setup = uniform_settings(288, -256, 900);
      line = frame.add_line();
      for (int x = 0; x < 288; x++) begin
        line.depth[x] = 900;
        line.color[x] = rgb(x, 5, 3);
      end
      for (int i = 0; i < 6; i++)
        for (int x = 56 + 34 * i + 3; x < 56 + 34 * i + 34; x++)
          line.depth[x] = 900 - 4 * (281 - (56 + 34 * i));
      line = frame.add_line();
      for (int x = 0; x < 288; x++) begin
        line.depth[x] = 900;
        line.color[x] = rgb(x, 11, 4);
      end
      for (int i = 0; i < 26; i++)
        for (int k = 0; k < 4; k++)
          line.depth[12 + 8 * i + k] = 830;
      for (int x = 276; x < 283; x++)
        line.depth[x] = 970;
      wait_frames_started();
      configure(setup);
      ready_low_left = 100000;
      send_picture(frame);
      for (waited = 0; waited < 4000 && (src_queue.size() > 0 || src_valid === 1'b1 || source.in_frame); waited++)
        step();
      step(150);
      ready_low_left = 0;
      wait_idle();
    end
    expect_no_loose_lines();
  endtask

  // hole fill
  function automatic picture curved_edge_picture();
    picture frame = new(2048);
    for (int y = 0; y < 2; y++) begin
      picture_line line = frame.add_line();
      for (int x = 0; x < 2048; x++) begin
        int depth = 2;
        if (x >= 500 + 7 * y && x < 1500 + 7 * y)
          depth = 180;
        else if (x >= 1500 + 7 * y && x < 1518 + 7 * y)
          depth = 180 - 7 * (x - 1499 - 7 * y);
        line.depth[x] = depth;
        line.color[x] = rgb(x, depth, 100 * y + 7);
      end
    end
    return frame;
  endfunction

  function automatic settings curved_edge_settings();
    settings setup = new();
    int gains [VIEWS] = '{600, 256, 64, 0, -256, -600, -1280, -1280};
    int offsets [VIEWS] = '{0, -200, 100, 200, 200, 0, 455, 455};
    setup.enable = 1;
    setup.width = 2048;
    for (int n = 0; n < VIEWS; n++) begin
      setup.gain[n] = GAIN_BITS'(gains[n]);
      setup.offset[n] = OFFSET_BITS'(offsets[n]);
      setup.keep_first[n] = n != 4 && n != 7;
    end
    return setup;
  endfunction

  function automatic picture line_start_picture(int width, int lines);
    picture frame = random_picture(rng, width, lines, 1, 40);
    foreach (frame.lines[y])
      for (int x = 0; x < 24 + 8 * y; x++)
        frame.lines[y].depth[x] = 1000 - x;
    return frame;
  endfunction

  function automatic settings line_start_settings(int width);
    settings setup = new();
    int gains [VIEWS] = '{0, 112, 256, 112, 0, -112, 300, 64};
    int offsets [VIEWS] = '{400, 0, -300, 300, 448, 300, -100, 350};
    setup.enable = 1;
    setup.width = width;
    for (int n = 0; n < VIEWS; n++) begin
      setup.gain[n] = GAIN_BITS'(gains[n]);
      setup.offset[n] = OFFSET_BITS'(offsets[n]);
      setup.keep_first[n] = n < 4;
    end
    return setup;
  endfunction

  function automatic picture disocclusion_picture(int width);
    picture frame = new(width);
    for (int y = 0; y < 3; y++) begin
      picture_line line = frame.add_line();
      for (int x = 0; x < width; x++) begin
        int depth = 40 + (x % 7);
        if (x >= 40 + 20 * y && x < 110 + 20 * y)
          depth = 1000;
        else if (x >= 300 && x < 380)
          depth = 900;
        else if (y == 2 && x >= 200 && x < 260)
          depth = 500 - (x - 200);
        line.depth[x] = depth;
        line.color[x] = rgb(3 * x, 500 + y, depth);
      end
    end
    return frame;
  endfunction

  function automatic settings disocclusion_settings(int width);
    settings setup = new();
    int gains [VIEWS] = '{100, 256, 256, -100, 100, 256, 256, -100};
    int offsets [VIEWS] = '{0, -400, -420, 0, 0, -400, -420, 0};
    setup.enable = 1;
    setup.width = width;
    for (int n = 0; n < VIEWS; n++) begin
      setup.gain[n] = GAIN_BITS'(gains[n]);
      setup.offset[n] = OFFSET_BITS'(offsets[n]);
      setup.keep_first[n] = n < 4;
    end
    return setup;
  endfunction

  task automatic send_checked(picture frame, settings setup);
    gap_tracker scratch [VIEWS];
    longint base = 0;
    for (int n = 0; n < VIEWS; n++)
      scratch[n] = new();
    if (frame_overflow(frame, setup, scratch, base) != OVERFLOW_NONE)
      fail("bench: fill picture may overflow the gap table");
    wait_frames_started();
    configure(setup);
    send_picture(frame);
  endtask

  // gap table contests, every view at disparity 448 minus depth; a quiet line ahead of each contest
  // line lets the table empty, so that the line takes its entries in order from entry 0
  function automatic picture contest_picture();
    picture frame = new(512);
    int none [$];
    int runs [$];

    // short far runs fill the lower half of the table, then a short and a long run nest their holes
    // across entries 15 and 16, where the smaller end lies in the lower half
    for (int shorts = 12; shorts <= 13; shorts++) begin
      add_run_line(rng, frame, 448, none);
      runs = {};
      for (int i = 0; i < shorts; i++)
        runs = {runs, 2 + 6 * i, 4, 320};
      for (int pair = 0; pair < 2; pair++) begin
        int x = 42 + 6 * shorts + 200 * pair;
        runs = {runs, x, 4, 320, x + 6, 90, 320};
      end
      add_run_line(rng, frame, 448, runs);
    end

    // ends one or two positions apart in entries 0 to 3
    add_run_line(rng, frame, 448, none);
    add_run_line(rng, frame, 448, '{42, 2, 295, 49, 118, 303});
    add_run_line(rng, frame, 448, none);
    add_run_line(rng, frame, 448, '{2, 4, 320, 10, 4, 320, 58, 2, 220, 79, 135, 248});

    // two gaps with the same end, closed by an odd and then an even pixel seven pixels apart
    add_run_line(rng, frame, 448, none);
    add_run_line(rng, frame, 698, '{245, 4, 505, 252, 60, 535});
    return frame;
  endfunction

  // every pixel up to an odd one lands off the line, first to the left and then to the right, so that
  // the first gap is clipped to start 448 before its closing pixel, at an odd position behind a hole;
  // it needs gain 2047, offset -448 and a line of 512
  function automatic picture clipped_start_picture();
    picture frame = new(512);
    int levels [2] = '{20, 5};
    for (int k = 0; k < 2; k++)
      add_run_line(rng, frame, 0, '{64, 395 + 2 * k, 1023, 459 + 2 * k, 53 - 2 * k, levels[k]});
    return frame;
  endfunction

  // 20 gaps near the end of the first line and 14 at the start of the second, each line within the 32
  // entries: background at disparity 0, runs of four pixels 100 to the right, and a run 200 to the right
  // whose holes reach past the look-ahead
  function automatic picture carry_picture();
    picture frame = new(2048);
    for (int y = 0; y < 2; y++) begin
      picture_line line = frame.add_line();
      for (int x = 0; x < 2048; x++) begin
        int depth = 500;
        if (y == 0 && x >= 1778 && x < 1938 && (x - 1778) % 8 < 4)
          depth = 400;
        if (y == 1 && x >= 8 && x < 96 && (x - 8) % 8 < 4)
          depth = 400;
        if (y == 1 && x >= 104 && x < 304)
          depth = 300;
        line.depth[x] = depth;
        line.color[x] = rgb(x % 1024, depth, 300 + y);
      end
    end
    return frame;
  endfunction

  task automatic test_fill();
    watchdog = 45000;
    start_run(0);
    ready_percent = 90;
    send_checked(curved_edge_picture(), curved_edge_settings());
    wait_idle();
    send_checked(line_start_picture(512, 3), line_start_settings(512));
    send_checked(disocclusion_picture(512), disocclusion_settings(512));
    wait_idle();
    src_percent = 70;
    ready_percent = 60;
    send_checked(line_start_picture(448, 2), line_start_settings(448));
    send_checked(disocclusion_picture(448), disocclusion_settings(448));
    send_checked(curved_edge_picture(), curved_edge_settings());
    ready_low_left = 700;
    wait_idle();

    // gap table contests at full rate, so that entries are taken and freed in a known order
    src_percent = 100;
    ready_percent = 100;
    send_checked(contest_picture(), uniform_settings(512, -256, 448));
    send_checked(clipped_start_picture(), uniform_settings(512, 2047, -448));
    wait_idle();

    // a line of 14 gaps after one that ends with 20, whose entries the output has not yet passed
    send_checked(carry_picture(), uniform_settings(2048, -256, 500));
    wait_idle();
    expect_error_bits(32'h0000_FF03, 0, "fill");
    expect_no_loose_lines();
  endtask

  // tie fill. At gain 1.0 the background lands in place, and a run 140 codes farther lands about 140
  // positions to the left, leaving a hole between two background positions of one depth code. The hole
  // that a run of 32 leaves is too long for the delay line, so its first two positions find their right
  // neighbor in the gap that the background opens again. Runs are placed so that no pixel lands in
  // another run's hole or on its neighbors.
  localparam int TIE_BACKGROUND = 500;
  localparam int TIE_FAR = 360;

  function automatic settings tie_settings(int width, int phase);
    settings setup = uniform_settings(width, 256, -TIE_BACKGROUND);
    for (int n = 0; n < VIEWS; n++)
      setup.keep_first[n] = (n + phase) % 2 == 0;
    return setup;
  endfunction

  function automatic picture tie_picture(int width, int lines, int runs [$]);
    picture frame = new(width);
    for (int y = 0; y < lines; y++)
      add_run_line(rng, frame, TIE_BACKGROUND, runs);
    return frame;
  endfunction

  task automatic wait_frame_accepted();
    int waited = 0;
    while (src_queue.size() > 0 || src_valid === 1'b1 || source.in_frame) begin
      step();
      if (++waited > 20000) begin
        fail("frame never accepted whole");
        return;
      end
    end
  endtask

  task automatic test_ties();
    int wide [$] = '{1, 4, TIE_FAR, 100, 4, TIE_FAR, 200, 32, TIE_FAR, 380, 4, TIE_FAR, 761, 4, TIE_FAR};
    int narrow [$] = '{1, 4, TIE_FAR, 44, 4, TIE_FAR, 57, 4, TIE_FAR};
    watchdog = 50000;
    start_run(0);

    // both rules in every view, beside the line ends, in mid-line and against a gap's closing pixel.
    // A line this long starts its fill before its last pair is popped, and each frame fills all 16
    // line-queue entries, so every entry is loaded with one rule and then with the other.
    src_percent = 100;
    ready_percent = 100;
    for (int phase = 0; phase < 2; phase++)
      send_checked(tie_picture(768, 16, wide), tie_settings(768, phase));
    wait_idle();

    // one-line frames whose rule flips in every view, with the lines of earlier frames held back by the
    // view port; core resets fall between two of them while earlier lines are still inside
    ready_percent = 25;
    for (int frame = 0; frame < 30; frame++) begin
      send_checked(tie_picture(64, 1, narrow), tie_settings(64, frame % 2));
      if (frame % 6 == 0)
        ready_low_left = 300;
      if (frame == 9 || frame == 16) begin
        wait_frame_accepted();
        step(rng.range(20, 60));
        core_reset(8);
        step(12);
      end
    end
    wait_idle();

    for (int rule = 0; rule < 2; rule++) begin
      string name = rule == 1 ? "keep-first" : "keep-last";
      if (tie_seen[rule] == 0 || gap_tie_seen[rule] == 0 || start_tie_seen[rule] == 0 || end_tie_seen[rule] == 0)
        fail($sformatf("bench: %s views missed a tie case (%0d ties, %0d against a gap, %0d at position 1, %0d at a line end)",
                       name, tie_seen[rule], gap_tie_seen[rule], start_tie_seen[rule], end_tie_seen[rule]));
    end
    expect_error_bits(32'h0000_FF03, 0, "ties");
    expect_no_loose_lines();
  endtask

  // gap table overflow
  function automatic picture comb_picture(int width);
    picture frame = new(width);
    for (int y = 0; y < 2; y++) begin
      picture_line line = frame.add_line();
      for (int x = 0; x < width; x++) begin
        int depth = 40;
        if (y == 0 && x < width / 2)
          depth = (x % 4) >= 2 ? 1023 : 0;
        line.depth[x] = depth;
        line.color[x] = rgb(x, depth, 33 * y);
      end
    end
    return frame;
  endfunction

  task automatic test_gap_overflow();
    settings setup = workload_settings();
    bit [31:0] value;
    bit [31:0] expected;
    watchdog = 30000;
    start_run(0);
    setup.width = 1024;
    configure(setup);
    send_picture(comb_picture(1024));
    wait_idle();
    expected = 0;
    for (int n = 0; n < VIEWS; n++)
      if (gap_flag[n] == FLAG_SET)
        expected[8 + n] = 1;
    if (expected == 0)
      fail("bench: the comb picture did not overflow the gap table");
    expect_error_bits(32'h0000_FF03, expected, "gap table overflow");

    // recovery
    send_picture(safe_picture(setup, 2, 1, 24));
    wait_idle();
    expect_error_bits(32'h0000_FF03, expected, "after the overflow");
    clear_errors();
    expect_error_bits(32'h0000_FF03, 0, "after clearing GAP_FULL");
    send_picture(safe_picture(setup, 2, 1, 24));
    wait_idle();
    expect_error_bits(32'h0000_FF03, 0, "frame after the overflow");
    reg_read(ADDR_ERROR, value);

    // every view overflows, and its GAP_FULL bit must survive writes that clear nothing and register resets
    setup.gain[3] = GAIN_BITS'(48);
    setup.gain[4] = GAIN_BITS'(-48);
    configure(setup);
    send_picture(comb_picture(1024));
    wait_idle();
    expected = 0;
    for (int n = 0; n < VIEWS; n++)
      if (gap_flag[n] == FLAG_SET)
        expected[8 + n] = 1;
    if (expected[15:8] != 8'hFF)
      fail($sformatf("bench: the comb picture overflowed the gap tables of views %08b only", expected[15:8]));
    reg_write(ADDR_ERROR, 32'h0000_FF03, 4'h1);
    reg_write(ADDR_ERROR, 32'h0000_0000);
    expect_error_bits(32'h0000_FF03, expected, "GAP_FULL after writes that clear nothing");

    // the clear request toggles with each ERROR write, so a register reset finds it at either value
    for (int writes = 1; writes <= 2; writes++) begin
      for (int i = 0; i < writes; i++)
        reg_write(ADDR_ERROR, 32'h0000_00FC);
      axi_reset(8);
      check_reset_values();
      expect_error_bits(32'h0000_FF03, expected, $sformatf("GAP_FULL after %0d ERROR writes and a register reset", writes));
    end

    // each GAP_FULL bit clears alone
    for (int n = 0; n < VIEWS; n++) begin
      reg_write(ADDR_ERROR, 32'h0000_0100 << n);
      expected[8 + n] = 1'b0;
      expect_error_bits(32'h0000_FF03, expected, $sformatf("after clearing GAP_FULL[%0d] alone", n));
    end
  endtask

  // source markers
  function automatic void marked_frame(picture frame, int source_line, ref bit [PAIR_BITS-1:0] pairs [$]);
    int count = frame.width / 2;
    int total = count * frame.lines.size();
    for (int i = 0; i < total; i++) begin
      int y = i / count;
      int k = i % count;
      bit [3:0] marker;
      marker[0] = i % source_line == 0;
      marker[1] = i % source_line == source_line - 1;
      marker[2] = i == 0;
      marker[3] = i == total - 1;
      pairs.push_back(make_pair(frame.lines[y].depth[2*k], frame.lines[y].color[2*k],
                                frame.lines[y].depth[2*k+1], frame.lines[y].color[2*k+1], marker));
    end
  endfunction

  task automatic expect_source_error(flag_t want, string what);
    bit [31:0] value;
    if (want != source.error)
      fail($sformatf("bench: %s: model flag %s, test expected %s", what, flag_name(source.error), flag_name(want)));
    reg_read(ADDR_ERROR, value);
    if (want != FLAG_UNKNOWN && value[0] != (want == FLAG_SET))
      fail($sformatf("%s: SRC_MARKER %0d, expected %s", what, value[0], flag_name(want)));
    if (want == FLAG_UNKNOWN)
      note($sformatf("%s: SRC_MARKER reads %0d, which the interface leaves open", what, value[0]));
    clear_errors();
    expect_error_bits(32'h0000_0003, 0, {what, ", after the clear"});
  endtask

  task automatic test_markers();
    settings setup;
    bit [PAIR_BITS-1:0] pairs [$];
    watchdog = 10000;
    start_run(0);
    setup = bench_settings(64, 300);
    configure(setup);

    // pairs ahead of the first sof
    for (int i = 0; i < 12; i++)
      src_queue.push_back(make_pair(0, rng.range(0, 100000), 512, 5, 4'b0000));
    send_picture(safe_picture(setup, 2, 1, 16));
    wait_idle();
    expect_source_error(FLAG_CLEAR, "pairs without markers ahead of sof");
    for (int i = 0; i < 10; i++)
      src_queue.push_back(make_pair(rng.below(1024), 1, 300, 2, i == 3 ? 4'b0010 : (i == 4 ? 4'b0001 : 4'b1000)));
    send_picture(safe_picture(setup, 2, 1, 16));
    wait_idle();
    expect_source_error(FLAG_UNKNOWN, "marked pairs ahead of sof");

    // short and long lines
    pairs = {};
    marked_frame(safe_picture(setup, 3, 1, 16), 21, pairs);
    src_queue = {src_queue, pairs};
    wait_idle();
    expect_source_error(FLAG_SET, "short source lines");
    pairs = {};
    marked_frame(safe_picture(setup, 3, 1, 16), 40, pairs);
    src_queue = {src_queue, pairs};
    wait_idle();
    expect_source_error(FLAG_SET, "long source lines");

    // stray sof inside a frame
    pairs = {};
    frame_pairs(safe_picture(setup, 3, 1, 16), pairs);
    pairs[45][SOF] = 1'b1;
    src_queue = {src_queue, pairs};
    wait_idle();
    expect_source_error(FLAG_SET, "stray sof");

    // stray eof inside a line: the frame ends with that line
    pairs = {};
    frame_pairs(safe_picture(setup, 3, 1, 16), pairs);
    pairs[40][EOF] = 1'b1;
    src_queue = {src_queue, pairs};
    wait_idle();
    expect_source_error(FLAG_SET, "stray eof");

    // eof at the end of the first line, more lines after it
    pairs = {};
    frame_pairs(safe_picture(setup, 3, 1, 16), pairs);
    pairs[31][EOF] = 1'b1;
    src_queue = {src_queue, pairs};
    wait_idle();
    expect_source_error(FLAG_UNKNOWN, "early eof on a line end");

    // sof without sol
    pairs = {};
    frame_pairs(safe_picture(setup, 2, 1, 16), pairs);
    pairs[0][SOL] = 1'b0;
    src_queue = {src_queue, pairs};
    wait_idle();
    expect_source_error(FLAG_SET, "sof without sol");

    // well formed frames again, at another width
    setup = bench_settings(96, 300);
    configure(setup);
    for (int i = 0; i < 3; i++)
      send_picture(safe_picture(setup, 2, 1, 16));
    wait_idle();
    expect_source_error(FLAG_CLEAR, "recovery");
    expect_no_loose_lines();
  endtask

  // register file
  task automatic test_registers();
    settings first;
    settings second;
    settings third;
    bit [31:0] value;
    bit [31:0] data;
    bit [1:0] resp;
    bit aborted;
    int tag;
    int read_tag;
    int widths [$] = '{0, 16, 48, 63, 65, 72, 7681, 7696, 8176, 8191, 100, 4104};
    watchdog = 40000;
    start_run(0);
    check_reset_values();

    // staged registers with whole and partial strobes
    for (int round = 0; round < 2; round++)
      for (int n = 0; n < VIEWS; n++)
        for (int field = 0; field < 3; field++) begin
          bit [11:0] address = view_register(n, field);
          bit [31:0] data = rng.next();
          reg_write(address, data, round == 0 ? 4'hF : 4'(rng.range(1, 14)));
          reg_read(address, value);
        end
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_read(ADDR_CTRL, value);
    reg_write(ADDR_CTRL, 32'h0000_0101, 4'h2);
    reg_read(ADDR_CTRL, value);
    reg_write(ADDR_CTRL, 0);

    // low address bits are ignored
    reg_write(view_register(1, 0) | 12'h3, 32'h0000_0A5C);
    reg_read(view_register(1, 0) | 12'h1, value);
    if (value != 32'h0000_0A5C)
      fail($sformatf("GAIN[1] through an unaligned address reads %08h", value));
    reg_read(ADDR_ID | 12'h2, value);

    // read-only and unmapped addresses
    foreach (widths[i]) begin
      reg_write(ADDR_WIDTH, widths[i]);
      reg_read(ADDR_WIDTH, value);
    end
    reg_write(ADDR_WIDTH, 64);
    reg_write(ADDR_WIDTH, 32'h0000_1E00, 4'h2);
    reg_write(ADDR_WIDTH, 32'h0000_0050, 4'h1);
    reg_read(ADDR_WIDTH, value);
    if (value != 80)
      fail($sformatf("WIDTH after byte writes reads %0d, expected 80", value));
    reg_write(ADDR_WIDTH, 32'h0000_1E00, 4'hF);
    reg_write(ADDR_WIDTH, 32'h0000_0010, 4'h1);
    reg_read(ADDR_WIDTH, value);
    reg_write(ADDR_ID, rng.next());
    reg_write(ADDR_STATUS, rng.next());
    reg_write(ADDR_THROTTLE, rng.next());
    for (int n = 0; n < VIEWS; n++)
      reg_write(view_register(n, 3), rng.next());
    reg_write(12'h01C, rng.next());
    reg_write(12'h0F8, rng.next());
    reg_write(12'h180, rng.next());
    reg_write(12'h804, rng.next());
    check_reset_values();

    // a write and a read waiting together
    for (int i = 0; i < 6; i++) begin
      bit [11:0] address = random_view_register(-1);
      bit [11:0] other = i % 2 == 0 ? address : random_view_register(-1);
      data = rng.next();
      tag = axi_post(1, address, data, 4'hF, 1);
      read_tag = axi_post(0, other, 0, 0, 1);
      axi_wait(tag, value, resp, aborted);
      axi_wait(read_tag, value, resp, aborted);
      if (other == address && value != regs.plain_value(address))
        fail($sformatf("read waiting with a write of 0x%03h returned %08h", address, value));
    end

    // commit, status and throttle with one frame
    first = bench_settings(128, 300);
    configure(first);
    reg_read(ADDR_COMMIT, value);
    if (value != 1)
      fail("COMMIT does not read 1 while the commit waits for a frame");
    reg_write(ADDR_COMMIT, 0);
    reg_write(ADDR_COMMIT, 1, 4'h2);
    begin
      picture frame = safe_picture(first, 2, 1, 24);
      bit [PAIR_BITS-1:0] pairs [$];
      frame_pairs(frame, pairs);
      for (int i = 0; i < 100; i++)
        src_queue.push_back(pairs[i]);
      step(80);
      reg_read(ADDR_STATUS, value);
      if (value != 1)
        fail($sformatf("STATUS in mid-frame reads %08h", value));
      reg_read(ADDR_COMMIT, value);
      if (value != 0)
        fail("COMMIT still reads 1 after the frame start");
      for (int i = 100; i < pairs.size(); i++)
        src_queue.push_back(pairs[i]);
    end
    wait_idle();
    reg_read(ADDR_STATUS, value);
    reg_read(ADDR_THROTTLE, value);

    // error flags clear on a written 1
    begin
      bit [PAIR_BITS-1:0] pairs [$];
      frame_pairs(safe_picture(first, 2, 1, 24), pairs);
      pairs[10][EOL] = 1'b1;
      src_queue = {src_queue, pairs};
    end
    wait_idle();
    expect_error_bits(32'h1, 32'h1, "SRC_MARKER after a bad eol");
    reg_write(ADDR_ERROR, 0);
    reg_write(ADDR_ERROR, 1, 4'h0);
    expect_error_bits(32'h1, 32'h1, "SRC_MARKER after writes that clear nothing");
    reg_write(ADDR_ERROR, 1);
    expect_error_bits(32'hFFFF_FFFF, 0, "ERROR after the clear");

    // commits against frame starts
    second = first.copy();
    for (int offset = 0; offset < 14; offset++) begin
      settings target = offset % 2 == 0 ? second : first;
      for (int n = 0; n < VIEWS; n++)
        second.gain[n] = GAIN_BITS'(rng.range(-300, 300));
      wait_frames_started();
      for (int n = 0; n < VIEWS; n++)
        reg_write(view_register(n, 0), {20'd0, target.gain[n]});
      src_pause = 1;
      send_picture(safe_picture(first, 2, 1, 24));
      tag = axi_post(1, ADDR_COMMIT, 1, 4'hF, 1);
      step(offset);
      src_pause = 0;
      axi_wait(tag, value, resp, aborted);
      wait_ambiguous_resolved();
      wait_idle();
    end

    // new settings at every frame with no gap between frames
    first = bench_settings(128, 300);
    second = first.copy();
    second.width = 256;
    third = first.copy();
    third.width = 64;
    for (int n = 0; n < VIEWS; n++) begin
      second.gain[n] = GAIN_BITS'(rng.range(-300, 300));
      third.gain[n] = GAIN_BITS'(rng.range(-300, 300));
    end
    configure(first);
    src_percent = 100;
    tag = source.frame_count;
    send_picture(safe_picture(first, 4, 1, 24));
    send_picture(safe_picture(second, 2, 1, 24));
    send_picture(safe_picture(third, 2, 1, 24));
    wait_frame_count(tag + 1);
    configure(second);
    wait_frame_count(tag + 2);
    configure(third);
    wait_idle();

    // stall counters: view 7 meets bank conflicts, the others pass straight through
    begin
      settings straight = new();
      picture frame = new(512);
      bit [31:0] stalls [VIEWS];
      straight.enable = 1;
      straight.width = 512;
      straight.gain[VIEWS-1] = GAIN_BITS'(112);
      for (int y = 0; y < 3; y++) begin
        picture_line line = frame.add_line();
        for (int x = 0; x < 512; x++) begin
          line.depth[x] = 16 * (x % 64);
          line.color[x] = int'(rng.next() & 32'h3FFF_FFFF);
        end
      end
      configure(straight);
      for (int n = 0; n < VIEWS; n++)
        reg_read(view_register(n, 3), stalls[n]);
      src_percent = 100;
      ready_percent = 100;
      send_picture(frame);
      wait_idle();
      for (int n = 0; n < VIEWS; n++) begin
        reg_read(view_register(n, 3), value);
        if (n < VIEWS - 1 && value != stalls[n])
          fail($sformatf("STALLS[%0d] went from %0d to %0d on a frame without bank conflicts or back-pressure", n, stalls[n], value));
        if (n == VIEWS - 1 && value == stalls[n])
          fail($sformatf("STALLS[%0d] stayed at %0d on a frame of bank conflicts", n, value));
      end
    end

    // register reset in mid-frame, with SRC_MARKER set
    first = bench_settings(512, 300);
    configure(first);
    begin
      bit [PAIR_BITS-1:0] pairs [$];
      frame_pairs(safe_picture(first, 1, 1, 24), pairs);
      pairs[20][SOL] = 1'b1;
      src_queue = {src_queue, pairs};
    end
    send_picture(safe_picture(first, 4, 1, 24));
    send_picture(safe_picture(first, 1, 1, 24));
    step(600);
    wait_sof_clear();
    tag = axi_post(0, ADDR_WIDTH, 0, 0, 1);
    step(1);
    axi_reset(9);
    wait_output();
    step(200);
    if (source.in_frame || src_queue.size() == 0)
      fail("source did not stop after the frame in progress when enable was reset");
    check_reset_values();
    expect_error_bits(32'h1, 32'h1, "SRC_MARKER after a register reset");
    configure(first);
    wait_idle();
    reg_read(ADDR_THROTTLE, value);
    expect_no_loose_lines();
  endtask

  // random traffic
  task automatic test_random();
    int largest [4] = '{64, 256, 700, 2047};
    watchdog = 50000;
    start_run(rng.below(2));
    start_background();
    scan_noise = 1;
    for (int i = 0; i < 24; i++) begin
      int width = 16 * rng.range(4, 32);
      int lines;
      settings setup = bench_settings(width, largest[rng.below(4)]);
      wait_frames_started();
      src_percent = rng.range(30, 100);
      ready_percent = rng.range(30, 100);
      configure(setup);
      lines = rng.range(1, 3);
      send_picture(safe_picture(setup, lines, rng.range(0, 2), 24));
      if (rng.chance(30))
        ready_low_left = rng.range(50, 800);
    end
    wait_idle();
    stop_background();
    expect_error_bits(32'h0000_FF03, 0, "random");
    expect_no_loose_lines();
    expect_random_ties();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "random_start": test_random_start();
      "aclken": test_aclken();
      "backpressure": test_backpressure();
      "fill": test_fill();
      "gap_overflow": test_gap_overflow();
      "markers": test_markers();
      "registers": test_registers();
      "random": test_random();
      "ties": test_ties();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    errors = 0;
    error_limit = 40;
    void'($value$plusargs("error_limit=%d", error_limit));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    cycle = 0;
    seed = 1;
    watchdog = 400000;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // the seed is mixed apart from the constructor call, whose argument Verilator 5.046 drops
    seed_mix = {32'd0, test_hash(test_name)};
    seed_mix = seed_mix ^ 64'(seed);
    rng = new(seed_mix);
    seed_mix = ~seed_mix;
    side = new(seed_mix);
    regs = new();
    source = new();
    foreach (trackers[n]) begin
      trackers[n] = new();
      gap_flag[n] = FLAG_CLEAR;
      line_conflicts[n] = 0;
    end
    commit_pending = FLAG_CLEAR;
    last_commit = -1000;
    last_frame_start = -1000;
    last_in_frame = 0;
    in_frame_changed = -1000;
    throttle_count = 0;
    throttle_known = 0;
    last_throttle = -1000;
    last_activity = -1000;
    pairs_since_reset = 0;
    pairs_accepted = 0;
    pairs_checked = 0;
    lines_checked = 0;
    same_targets = 0;
    double_gaps = 0;
    gap_count = 0;
    foreach (fill_seen[c])
      fill_seen[c] = 0;
    for (int rule = 0; rule < 2; rule++) begin
      tie_seen[rule] = 0;
      gap_tie_seen[rule] = 0;
      start_tie_seen[rule] = 0;
      end_tie_seen[rule] = 0;
    end
    loose_lines = 0;
    rst_last = 1'b1;
    axi_rst_last = 1'b1;
    core_armed = 0;
    core_settled = 0;
    core_held = 0;
    core_fall = 0;
    core_rise = 0;
    axi_armed = 0;
    axi_held = 0;
    axi_low_ticks = 0;
    axi_high_ticks = 0;
    reset_partial = null;
    reset_partial_setup = null;
    partial_pairs = 0;
    flush_pending = 0;
    src_percent = 100;
    src_pause = 0;
    src_drop = 0;
    ready_percent = 100;
    ready_low_left = 0;
    view_hold = 0;
    view_hold_data = '0;
    view_hold_marker = '0;
    scan_noise = 0;
    aclken_last = 1'b0;
    axi_tick = 0;
    aclken_skip = 0;
    fab_valid_history[0] = 1'b0;
    fab_valid_history[1] = 1'b0;
    fab_data_history[0] = '0;
    fab_data_history[1] = '0;
    fab_last_data = '0;
    fab_have_data = 0;
    fab_edges = 0;
    write_busy = 0;
    read_busy = 0;
    aw_delay = 0;
    w_delay = 0;
    b_delay = 0;
    ar_delay = 0;
    r_delay = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    axi_chaos = 0;
    response_hold = 0;
    tag_count = 0;
    write_owed = 0;
    read_owed = 0;
    owed_bresp = 0;
    owed_raddr = 0;
    owed_rcycle = 0;
    last_bvalid = 0;
    last_bready = 0;
    last_bresp = 0;
    last_rvalid = 0;
    last_rready = 0;
    last_rdata = 0;
    last_rresp = 0;
    last_write_waiting = 0;
    last_read_waiting = 0;
    last_owed = 0;
    background_axi = 0;
    check_axi = 0;
    check_core = 0;
    check_fabric = 0;

    // pins
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    s_axi_aclken = 1'b0;
    src_valid = 1'b0;
    src_data = '0;
    view_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    fab_in_valid = 1'b0;
    fab_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("test %s seed %0d period %0.5f ns fifo depth %0d", test_name, seed, period_ns, FIFO_DEPTH);
    run_test();
    finish_run();
  end

endmodule
