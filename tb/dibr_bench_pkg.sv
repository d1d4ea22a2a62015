package dibr_bench;

  import dibr_pkg::*;
  import dibr_model::*;

  // own generator, so that every simulator draws the same stimulus
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    // words drawn one after another: the order of operands in one expression is not defined
    function bit [95:0] wide();
      bit [95:0] value;
      for (int i = 0; i < 3; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction

    function int below(int count);
      if (count <= 1)
        return 0;
      return int'(next() % 32'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class picture_line;
    int depth [];
    int color [];

    function new(int width);
      depth = new[width];
      color = new[width];
    endfunction
  endclass

  class picture;
    int width;
    picture_line lines [$];

    function new(int width);
      this.width = width;
    endfunction

    function picture_line add_line();
      picture_line line = new(width);
      lines.push_back(line);
      return line;
    endfunction
  endclass

  function automatic int clamp_depth(int depth);
    if (depth < 0)
      return 0;
    if (depth > 1023)
      return 1023;
    return depth;
  endfunction

  function automatic int rgb(int red, int green, int blue);
    return ((red & 1023) << 20) | ((green & 1023) << 10) | (blue & 1023);
  endfunction

  localparam int DATA_BITS = VIEWS * VIEW_BITS;

  typedef struct {
    bit [DATA_BITS-1:0] data;
    bit [DATA_BITS-1:0] care;
    bit [3:0] marker;
    int serial;
    int frame;
    int line;
    int pair;
  } expected_pair_t;

  typedef struct {
    logic [DATA_BITS-1:0] data;
    logic [3:0] marker;
    longint cycle;
  } received_pair_t;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strb;
    int tag;
    bit prompt;
  } axi_request_t;

  // settings change seen by the core: a commit or an AXI4-Lite reset
  class config_event;
    longint cycle;
    settings earlier;
    settings later;
    bit is_reset;
  endclass

  typedef enum int {
    FRAME_WAITING,
    FRAME_DECIDED,
    FRAME_AMBIGUOUS
  } frame_state_t;

  class frame_info;
    int number;
    longint start;
    settings setup;
    settings choice [2];
    frame_state_t state;
  endclass

  // sustained workload

  function automatic int workload_depth(int x);
    if (x >= 800 && x <= 1945)
      return 960;
    if (x >= 1946 && x <= 1999)
      return 944 - 16 * (x - 1946);
    if (x >= 3000 && x <= 4199)
      return 384 + (x - 3000) * 256 / 1200;
    if (x >= 5600 && x <= 5653)
      return 112 + 16 * (x - 5600);
    if (x >= 5654 && x <= 6799)
      return 976;
    return 96;
  endfunction

  function automatic picture workload_picture();
    picture frame = new(7680);
    bit [15:0] lfsr = 16'hACE1;
    for (int y = 0; y < 4; y++) begin
      picture_line line = frame.add_line();
      for (int x = 0; x < 7680; x++) begin
        int base = workload_depth(x);
        // the register steps before each draw, so the seed itself is never drawn
        bit feedback = lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5];
        lfsr = {feedback, lfsr[15:1]};
        line.depth[x] = clamp_depth(base + int'(lfsr % 16'd13) - 6);
        line.color[x] = rgb(x % 1024, (x / 8 + 64 * y) % 1024, base);
      end
    end
    return frame;
  endfunction

  function automatic settings workload_settings();
    settings setup = new();
    int gains [VIEWS] = '{112, 80, 48, 16, -16, -48, -80, -112};
    setup.enable = 1;
    setup.width = 7680;
    for (int n = 0; n < VIEWS; n++) begin
      setup.gain[n] = GAIN_BITS'(gains[n]);
      setup.offset[n] = '0;
      setup.keep_first[n] = n < 4;
    end
    return setup;
  endfunction

  // random pictures of flat, sloped, stepped and noisy runs
  function automatic picture random_picture(bench_random rng, int width, int lines, int noise, int shortest);
    picture frame = new(width);
    for (int y = 0; y < lines; y++) begin
      picture_line line = frame.add_line();
      int x = 0;
      while (x < width) begin
        int length = rng.range(shortest, shortest + 120);
        int level = rng.range(0, 1023);
        int slope = 0;
        case (rng.below(8))
          0, 1: slope = rng.range(-3, 3);
          2: begin
            // steps steep enough that both pixels of a pair can open a gap
            slope = rng.chance(50) ? rng.range(20, 60) : -rng.range(20, 60);
            length = rng.range(4, 14);
          end
          default: ;
        endcase
        for (int i = 0; i < length && x < width; i++) begin
          int amplitude = noise > 0 ? rng.range(-noise, noise) : 0;
          line.depth[x] = clamp_depth(level + slope * i + amplitude);
          line.color[x] = int'(rng.next() & 32'h3FFF_FFFF);
          x++;
        end
      end
    end
    return frame;
  endfunction

  function automatic settings random_settings(bench_random rng, int width, int largest_gain);
    settings setup = new();
    setup.enable = 1;
    setup.width = width;
    for (int n = 0; n < VIEWS; n++) begin
      setup.gain[n] = GAIN_BITS'(rng.range(-largest_gain, largest_gain));
      setup.offset[n] = OFFSET_BITS'(rng.chance(30) ? rng.range(-500, 500) : rng.range(-40, 40));
      setup.keep_first[n] = rng.chance(50);
    end
    return setup;
  endfunction

  // one gain, offset and width for every view, the two occlusion rules alternating
  function automatic settings uniform_settings(int width, int gain, int offset);
    settings setup = new();
    setup.enable = 1;
    setup.width = width;
    for (int n = 0; n < VIEWS; n++) begin
      setup.gain[n] = GAIN_BITS'(gain);
      setup.offset[n] = OFFSET_BITS'(offset);
      setup.keep_first[n] = n % 2 == 0;
    end
    return setup;
  endfunction

  // flat depth with runs of other depths, each given as first pixel, length and depth;
  // red is the pixel index, so that every pixel of a line has its own color
  function automatic void add_run_line(bench_random rng, picture frame, int background, int runs [$]);
    picture_line line = frame.add_line();
    for (int x = 0; x < frame.width; x++) begin
      int green = int'(rng.next());
      int blue = int'(rng.next());
      line.depth[x] = background;
      line.color[x] = rgb(x, green, blue);
    end
    for (int r = 0; r + 2 < runs.size(); r += 3)
      for (int x = runs[r]; x < runs[r] + runs[r+1] && x < frame.width; x++)
        line.depth[x] = runs[r+2];
  endfunction

  // pairs of a frame with well formed markers
  function automatic void frame_pairs(picture frame, ref bit [PAIR_BITS-1:0] pairs [$]);
    int count = frame.width / 2;
    foreach (frame.lines[y]) begin
      for (int k = 0; k < count; k++) begin
        bit [3:0] marker;
        marker[0] = k == 0;
        marker[1] = k == count - 1;
        marker[2] = y == 0 && k == 0;
        marker[3] = y == frame.lines.size() - 1 && k == count - 1;
        pairs.push_back(make_pair(frame.lines[y].depth[2*k], frame.lines[y].color[2*k],
                                  frame.lines[y].depth[2*k+1], frame.lines[y].color[2*k+1], marker));
      end
    end
  endfunction

  // gap table use of a frame, judged before it is sent
  function automatic overflow_t frame_overflow(picture frame, settings setup, gap_tracker trackers [VIEWS],
                                               ref longint base);
    overflow_t worst = OVERFLOW_NONE;
    longint no_output [int];
    foreach (frame.lines[y]) begin
      pixel_line line = new();
      line.serial = y;
      line.width = frame.width;
      line.base = base;
      for (int x = 0; x < frame.width; x++) begin
        line.depth.push_back(frame.lines[y].depth[x]);
        line.color.push_back(frame.lines[y].color[x]);
        if (x % 2 == 0)
          line.accept_cycle.push_back(0);
      end
      for (int n = 0; n < VIEWS; n++) begin
        view_line rendered = render_view(line, setup, n, trackers[n], no_output);
        if (rendered.overflow > worst)
          worst = rendered.overflow;
      end
      base += frame.width;
    end
    return worst;
  endfunction

endpackage
