package dibr_model;

  import dibr_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h4449_4252;
  localparam int GAP_THRESHOLD = 33;
  localparam int MIN_WIDTH = 64;
  localparam int MAX_WIDTH = 7680;
  localparam int RESET_WIDTH = 7680;

  // a gap entry is surely free once the writer is this far past its span
  localparam int GAP_FREE_LAG = 700;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_WIDTH = 12'h008;
  localparam bit [11:0] ADDR_COMMIT = 12'h00C;
  localparam bit [11:0] ADDR_STATUS = 12'h010;
  localparam bit [11:0] ADDR_ERROR = 12'h014;
  localparam bit [11:0] ADDR_THROTTLE = 12'h018;
  localparam bit [11:0] ADDR_VIEW = 12'h100;

  typedef enum int {
    REG_PLAIN,
    REG_COMMIT,
    REG_STATUS,
    REG_ERROR,
    REG_THROTTLE,
    REG_STALLS,
    REG_UNMAPPED
  } reg_kind_t;

  typedef enum int {
    OVERFLOW_NONE,
    OVERFLOW_POSSIBLE,
    OVERFLOW_CERTAIN
  } overflow_t;

  // three-valued sticky flag of the core domain
  typedef enum int {
    FLAG_CLEAR,
    FLAG_SET,
    FLAG_UNKNOWN
  } flag_t;

  function automatic flag_t flag_raise(flag_t flag, flag_t event_state);
    if (flag == FLAG_SET || event_state == FLAG_SET)
      return FLAG_SET;
    if (flag == FLAG_UNKNOWN || event_state == FLAG_UNKNOWN)
      return FLAG_UNKNOWN;
    return FLAG_CLEAR;
  endfunction

  function automatic string flag_name(flag_t flag);
    case (flag)
      FLAG_CLEAR: return "0";
      FLAG_SET: return "1";
      default: return "x";
    endcase
  endfunction

  function automatic bit legal_width(int width);
    return width % 16 == 0 && width >= MIN_WIDTH && width <= MAX_WIDTH;
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strb);
    for (int b = 0; b < 4; b++)
      strobe_mask[8*b +: 8] = {8{strb[b]}};
  endfunction

  class settings;
    bit enable;
    int width;
    bit [GAIN_BITS-1:0] gain [VIEWS];
    bit [OFFSET_BITS-1:0] offset [VIEWS];
    bit keep_first [VIEWS];

    function new();
      enable = 0;
      width = RESET_WIDTH;
      for (int n = 0; n < VIEWS; n++) begin
        gain[n] = '0;
        offset[n] = '0;
        keep_first[n] = n < 4;
      end
    endfunction

    function settings copy();
      settings other = new();
      other.enable = enable;
      other.width = width;
      for (int n = 0; n < VIEWS; n++) begin
        other.gain[n] = gain[n];
        other.offset[n] = offset[n];
        other.keep_first[n] = keep_first[n];
      end
      return other;
    endfunction

    function bit same(settings other);
      if (other.enable != enable || other.width != width)
        return 0;
      for (int n = 0; n < VIEWS; n++)
        if (other.gain[n] != gain[n] || other.offset[n] != offset[n] || other.keep_first[n] != keep_first[n])
          return 0;
      return 1;
    endfunction

    function int view_gain(int n);
      return int'($signed(gain[n]));
    endfunction

    function int view_offset(int n);
      return int'($signed(offset[n]));
    endfunction

    function string describe();
      string text;
      text = $sformatf("enable %0d width %0d", enable, width);
      for (int n = 0; n < VIEWS; n++)
        text = {text, $sformatf(" | v%0d g%0d o%0d %s", n, view_gain(n), view_offset(n), keep_first[n] ? "first" : "last")};
      return text;
    endfunction
  endclass

  // register map of the AXI4-Lite domain

  class register_file;
    settings staged;
    settings committed;

    function new();
      reset();
    endfunction

    function void reset();
      staged = new();
      committed = new();
    endfunction

    static function reg_kind_t kind(bit [11:0] address);
      bit [11:0] word = {address[11:2], 2'b00};
      case (word)
        ADDR_ID, ADDR_CTRL, ADDR_WIDTH: return REG_PLAIN;
        ADDR_COMMIT: return REG_COMMIT;
        ADDR_STATUS: return REG_STATUS;
        ADDR_ERROR: return REG_ERROR;
        ADDR_THROTTLE: return REG_THROTTLE;
        default: ;
      endcase
      if (word >= ADDR_VIEW && word < ADDR_VIEW + 12'h10 * VIEWS)
        return word[3:2] == 2'd3 ? REG_STALLS : REG_PLAIN;
      return REG_UNMAPPED;
    endfunction

    // value of a register that this domain holds
    function bit [31:0] plain_value(bit [11:0] address);
      bit [11:0] word = {address[11:2], 2'b00};
      int n;
      case (word)
        ADDR_ID: return ID_VALUE;
        ADDR_CTRL: return {31'd0, staged.enable};
        ADDR_WIDTH: return 32'(staged.width);
        default: ;
      endcase
      n = (word - ADDR_VIEW) >> 4;
      case (word[3:2])
        2'd0: return {20'd0, staged.gain[n]};
        2'd1: return {21'd0, staged.offset[n]};
        2'd2: return {31'd0, staged.keep_first[n]};
        default: return 0;
      endcase
    endfunction

    static function bit writable(bit [11:0] address);
      bit [11:0] word = {address[11:2], 2'b00};
      reg_kind_t k = kind(address);
      if (k == REG_COMMIT || k == REG_ERROR)
        return 1;
      return k == REG_PLAIN && word != ADDR_ID;
    endfunction

    // staged write; commit and error clears are left to the caller
    function bit [1:0] write(bit [11:0] address, bit [31:0] data, bit [3:0] strb);
      bit [11:0] word = {address[11:2], 2'b00};
      bit [31:0] merged;
      int n;
      if (!writable(address))
        return RESP_SLVERR;
      merged = (plain_value(address) & ~strobe_mask(strb)) | (data & strobe_mask(strb));
      case (word)
        ADDR_CTRL: staged.enable = merged[0];
        ADDR_WIDTH: begin
          if (!legal_width(int'(merged[WIDTH_BITS-1:0])))
            return RESP_SLVERR;
          staged.width = int'(merged[WIDTH_BITS-1:0]);
        end
        ADDR_COMMIT, ADDR_ERROR: ;
        default: begin
          n = (word - ADDR_VIEW) >> 4;
          case (word[3:2])
            2'd0: staged.gain[n] = merged[GAIN_BITS-1:0];
            2'd1: staged.offset[n] = merged[OFFSET_BITS-1:0];
            2'd2: staged.keep_first[n] = merged[0];
            default: ;
          endcase
        end
      endcase
      return RESP_OKAY;
    endfunction

    static function bit commit_request(bit [11:0] address, bit [31:0] data, bit [3:0] strb);
      return {address[11:2], 2'b00} == ADDR_COMMIT && strb[0] && data[0];
    endfunction

    static function bit [31:0] error_clear(bit [11:0] address, bit [31:0] data, bit [3:0] strb);
      if ({address[11:2], 2'b00} != ADDR_ERROR)
        return 0;
      return data & strobe_mask(strb) & 32'h0000_FF03;
    endfunction

    function void commit();
      committed = staged.copy();
    endfunction

    static function bit [1:0] read_response(bit [11:0] address);
      return kind(address) == REG_UNMAPPED ? RESP_SLVERR : RESP_OKAY;
    endfunction
  endclass

  // one line as the engines receive it

  class pixel_line;
    int serial;
    int frame;
    int number;
    int width;
    bit first_of_frame;
    bit last_of_frame;
    longint base;
    settings setup;
    int depth [$];
    int color [$];
    longint accept_cycle [$];

    function int pixels();
      return depth.size();
    endfunction

    function bit complete();
      return depth.size() == width;
    endfunction
  endclass

  typedef struct {
    int start;
    int finish;
    int pixel;
    int color;
    int depth;
  } gap_t;

  // fill cases, for the coverage summary
  typedef enum int {
    FILL_NEAR_RIGHT,
    FILL_NEAR_LEFT,
    FILL_GAP_RIGHT,
    FILL_GAP_LEFT,
    FILL_LEFT_ONLY,
    FILL_RIGHT_ONLY,
    FILL_BLACK,
    FILL_CASES
  } fill_case_t;

  class view_line;
    int color [];
    bit mask [];
    bit defined [];
    // holes whose neighbors tie in depth and differ in color, so that the tie side shows
    bit tie [];
    bit gap_tie [];
    int ties;
    int conflicts;
    int gaps;
    int same_target;
    int double_gaps;
    int fill_count [FILL_CASES];
    overflow_t overflow;
  endclass

  // depth filter

  function automatic void filter_line(input int source [$], output int filtered [$]);
    int s0;
    int s1;
    int s2;
    filtered = {};
    for (int x = 0; x < source.size(); x++) begin
      s0 = source[x];
      s1 = x >= 1 ? source[x-1] : source[0];
      s2 = x >= 2 ? source[x-2] : source[0];
      filtered.push_back((s2 + 2 * s1 + s0 + 2) >> 2);
    end
  endfunction

  function automatic int disparity(int gain, int offset, int depth);
    int d;
    d = ((gain * depth + 128) >>> 8) + offset;
    if (d < -MAX_DISPARITY)
      d = -MAX_DISPARITY;
    if (d > MAX_DISPARITY)
      d = MAX_DISPARITY;
    return d;
  endfunction

  // gap table occupancy of one line, bounded from both sides
  // A gap that finds the table held by earlier lines is parked or waits until they free an entry,
  // so only the line's own entries count. output_done stays in the interface of the callers but decides nothing.

  class gap_tracker;
    longint entry_end [$];
    int limit = GAP_ENTRIES;

    function void reset();
      entry_end = {};
    endfunction

    function overflow_t add_line(pixel_line line, gap_t gaps [$], ref longint output_done [int]);
      overflow_t result = OVERFLOW_NONE;
      int early [$];
      reset();
      for (int i = 0; i < gaps.size(); i++) begin
        longint here = line.base + gaps[i].pixel;
        int kept [$];

        // latest possible release
        for (int e = entry_end.size() - 1; e >= 0; e--)
          if (entry_end[e] + GAP_FREE_LAG <= here)
            entry_end.delete(e);
        if (entry_end.size() >= limit && result == OVERFLOW_NONE)
          result = OVERFLOW_POSSIBLE;
        entry_end.push_back(line.base + gaps[i].finish);

        // earliest possible release
        foreach (early[e])
          if (early[e] + MAX_DISPARITY >= gaps[i].pixel)
            kept.push_back(early[e]);
        early = kept;
        if (early.size() >= limit)
          result = OVERFLOW_CERTAIN;
        else
          early.push_back(gaps[i].finish);
      end
      return result;
    endfunction
  endclass

  // forward warp, occlusion, gaps and fill of one view of one line. setup is the set that the core loaded
  // when the line's frame started at the source. The engine takes its rule later, as the sof pair leaves its
  // FIFO, which the ports do not show; the two agree because cfg_* hold from that pair's entry to the next's.
  function automatic view_line render_view(pixel_line line, settings setup, int view, gap_tracker tracker,
                                           ref longint output_done [int]);
    view_line out = new();
    int width = line.width;
    int filtered [$];
    int written [];
    int store_color [];
    int store_depth [];
    int target [];
    gap_t gaps [$];
    int previous = -1;
    int nearest_left;
    int gain = setup.view_gain(view);
    int offset = setup.view_offset(view);

    filter_line(line.depth, filtered);
    out.color = new[width];
    out.mask = new[width];
    out.defined = new[width];
    out.tie = new[width];
    out.gap_tie = new[width];
    out.ties = 0;
    written = new[width];
    store_color = new[width];
    store_depth = new[width];
    target = new[filtered.size()];
    out.conflicts = 0;

    // targets and occlusion
    for (int x = 0; x < filtered.size(); x++) begin
      int t = x + disparity(gain, offset, filtered[x]);
      if (t < 0 || t >= width) begin
        target[x] = -1;
        continue;
      end
      target[x] = t;
      if (x % 2 == 1 && target[x-1] == t)
        out.same_target++;
      if (!written[t] || !setup.keep_first[view]) begin
        store_color[t] = line.color[x];
        store_depth[t] = filtered[x];
      end
      written[t] = 1;
      if (t > previous + GAP_THRESHOLD) begin
        gap_t gap;
        gap.start = previous + 1;
        if (gap.start < x - MAX_DISPARITY)
          gap.start = x - MAX_DISPARITY;
        gap.finish = t - 1;
        gap.pixel = x;
        gap.color = line.color[x];
        gap.depth = filtered[x];
        if (x % 2 == 1 && gaps.size() > 0 && gaps[gaps.size()-1].pixel == x - 1)
          out.double_gaps++;
        gaps.push_back(gap);
      end
      previous = t;
    end

    // bank conflicts of a pair, for the stall figures
    for (int x = 0; x + 1 < filtered.size(); x += 2) begin
      if (target[x] >= 0 && target[x+1] >= 0) begin
        longint p0 = (line.base + target[x]) % WINDOW;
        longint p1 = (line.base + target[x+1]) % WINDOW;
        if (p0[2:1] == p1[2:1] && p0[9:3] != p1[9:3])
          out.conflicts++;
      end
    end

    out.gaps = gaps.size();
    out.overflow = tracker == null ? OVERFLOW_NONE : tracker.add_line(line, gaps, output_done);

    // fill
    nearest_left = -1;
    for (int q = 0; q < width; q++) begin
      int left = nearest_left;
      int right = -1;
      bit has_right = 0;
      int right_depth;
      int right_color;
      int chosen = -1;
      out.defined[q] = 1;
      if (written[q]) begin
        out.color[q] = store_color[q];
        out.mask[q] = 0;
        nearest_left = q;
        continue;
      end
      out.mask[q] = 1;
      out.defined[q] = out.overflow == OVERFLOW_NONE;
      for (int r = q + 1; r <= q + FILL_REACH && r < width; r++)
        if (written[r]) begin
          right = r;
          break;
        end
      if (right >= 0) begin
        has_right = 1;
        right_depth = store_depth[right];
        right_color = store_color[right];
      end else begin
        foreach (gaps[g])
          if (gaps[g].start <= q && q <= gaps[g].finish)
            if (chosen < 0 || gaps[g].finish <= gaps[chosen].finish)
              chosen = g;
        if (chosen >= 0) begin
          has_right = 1;
          right_depth = gaps[chosen].depth;
          right_color = gaps[chosen].color;
        end
      end
      if (left >= 0 && has_right) begin
        bit tie = right_depth == store_depth[left];
        bit take_right = tie ? !setup.keep_first[view] : right_depth < store_depth[left];
        out.color[q] = take_right ? right_color : store_color[left];
        if (tie && right_color != store_color[left]) begin
          out.tie[q] = 1;
          out.gap_tie[q] = right < 0;
          out.ties++;
        end
        if (right >= 0)
          out.fill_count[take_right ? FILL_NEAR_RIGHT : FILL_NEAR_LEFT]++;
        else
          out.fill_count[take_right ? FILL_GAP_RIGHT : FILL_GAP_LEFT]++;
      end else if (left >= 0) begin
        out.color[q] = store_color[left];
        out.fill_count[FILL_LEFT_ONLY]++;
      end else if (has_right) begin
        out.color[q] = right_color;
        out.fill_count[FILL_RIGHT_ONLY]++;
      end else begin
        out.color[q] = 0;
        out.fill_count[FILL_BLACK]++;
      end
    end
    return out;
  endfunction

  // source framing

  class source_stage;
    bit in_frame;
    int line_pairs;
    int pair_in_line;
    int line_in_frame;
    int frame_count;
    int line_count;
    longint base;
    bit eof_in_line;
    flag_t error;
    settings setup;
    pixel_line current;

    function new();
      frame_count = 0;
      line_count = 0;
      reset();
    endfunction

    // line and frame numbers keep counting, so that they stay unique across resets
    function void reset();
      in_frame = 0;
      pair_in_line = 0;
      line_in_frame = 0;
      base = 0;
      eof_in_line = 0;
      error = FLAG_CLEAR;
      current = null;
      setup = null;
    endfunction

    function void clear_error();
      error = FLAG_CLEAR;
    endfunction

    // takes one accepted pair; returns the line that it completes, if any
    function pixel_line accept(bit [PAIR_BITS-1:0] pair, longint cycle, settings committed,
                               output bit frame_started, output bit discarded);
      bit sol = pair[SOL];
      bit eol = pair[EOL];
      bit sof = pair[SOF];
      bit eof = pair[EOF];
      pixel_line done = null;
      frame_started = 0;
      discarded = 0;

      if (!in_frame) begin
        if (!sof) begin
          // no rule covers the markers of a discarded pair, so the flag is left open
          discarded = 1;
          if (sol || eol || eof)
            error = flag_raise(error, FLAG_UNKNOWN);
          return null;
        end
        frame_started = 1;
        in_frame = 1;
        setup = committed.copy();
        line_pairs = setup.width / 2;
        pair_in_line = 0;
        line_in_frame = 0;
        frame_count++;
      end else if (sof)
        error = FLAG_SET;

      if (pair_in_line == 0) begin
        current = new();
        current.serial = line_count++;
        current.frame = frame_count;
        current.number = line_in_frame;
        current.width = setup.width;
        current.first_of_frame = line_in_frame == 0;
        current.base = base;
        current.setup = setup;
        eof_in_line = 0;
      end
      if (sol != (pair_in_line == 0))
        error = FLAG_SET;
      if (eol != (pair_in_line == line_pairs - 1))
        error = FLAG_SET;
      if (eof) begin
        eof_in_line = 1;
        if (pair_in_line != line_pairs - 1)
          error = FLAG_SET;
      end

      current.depth.push_back(int'(pair[39:30]));
      current.color.push_back(int'(pair[29:0]));
      current.depth.push_back(int'(pair[79:70]));
      current.color.push_back(int'(pair[69:40]));
      current.accept_cycle.push_back(cycle);
      pair_in_line++;

      if (pair_in_line == line_pairs) begin
        current.last_of_frame = eof_in_line;
        done = current;
        base += setup.width;
        pair_in_line = 0;
        line_in_frame++;
        if (eof_in_line)
          in_frame = 0;
      end
      return done;
    endfunction
  endclass

  // pairs of the view port

  function automatic bit [3:0] line_marker(pixel_line line, int pair);
    bit last = pair == line.width / 2 - 1;
    return {last && line.last_of_frame, pair == 0 && line.first_of_frame, last, pair == 0};
  endfunction

  function automatic bit [PAIR_BITS-1:0] make_pair(int depth0, int color0, int depth1, int color1, bit [3:0] marker);
    bit [PAIR_BITS-1:0] pair;
    pair[29:0] = color0[29:0];
    pair[39:30] = depth0[9:0];
    pair[69:40] = color1[29:0];
    pair[79:70] = depth1[9:0];
    pair[SOL] = marker[0];
    pair[EOL] = marker[1];
    pair[SOF] = marker[2];
    pair[EOF] = marker[3];
    return pair;
  endfunction

endpackage
