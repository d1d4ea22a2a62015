module register_file
  import dibr_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              write_now,
  input  logic [9:0]                        address,
  input  logic [15:0]                       write_data,
  input  logic [1:0]                        write_strobe,
  output logic                              write_error,
  output logic [31:0]                       read_data,
  output logic                              read_error,
  input  logic [31:0]                       status_word,
  input  logic                              load_flag,
  input  logic [1:0]                        load_count,
  output logic                              committed_enable,
  output logic                              committed_enable_next,
  output logic [WIDTH_BITS-1:0]             committed_width,
  output logic [VIEWS-1:0][GAIN_BITS-1:0]   committed_gain,
  output logic [VIEWS-1:0][OFFSET_BITS-1:0] committed_offset,
  output logic [VIEWS-1:0]                  committed_keep_first,
  output logic [1:0]                        commit_count,
  output logic                              clear_toggle,
  output logic [15:0]                       clear_mask
);

  localparam logic [31:0]           ID_VALUE      = 32'h4449_4252;
  localparam logic [WIDTH_BITS-1:0] RESET_WIDTH   = WIDTH_BITS'(7680);
  localparam logic [VIEWS-1:0]      RESET_KEEP    = 8'h0F;

  logic                              staged_enable;
  logic [WIDTH_BITS-1:0]             staged_width;
  logic [VIEWS-1:0][GAIN_BITS-1:0]   staged_gain;
  logic [VIEWS-1:0][OFFSET_BITS-1:0] staged_offset;
  logic [VIEWS-1:0]                  staged_keep_first;
  logic                              commit_pending;

  logic [15:0]                       byte_mask;
  logic                              view_block;
  logic [2:0]                        view;
  logic [1:0]                        field;
  logic                              hit_ctrl;
  logic                              hit_width;
  logic                              hit_commit;
  logic                              hit_error;
  logic                              hit_gain;
  logic                              hit_offset;
  logic                              hit_rule;
  logic                              core_word;
  logic                              writable;
  logic [31:0]                       current;
  logic [15:0]                       merged;
  logic                              width_legal;
  logic                              commit;

  // decode, the view registers sit at 0x100 + 0x10 N
  assign view_block = address[9:6] == 4'h1 && !address[5];
  assign view       = address[4:2];
  assign field      = address[1:0];
  assign hit_ctrl   = address == 10'h001;
  assign hit_width  = address == 10'h002;
  assign hit_commit = address == 10'h003;
  assign hit_error  = address == 10'h005;
  assign hit_gain   = view_block && field == 2'd0;
  assign hit_offset = view_block && field == 2'd1;
  assign hit_rule   = view_block && field == 2'd2;
  assign core_word  = (address >= 10'h004 && address <= 10'h006) || (view_block && field == 2'd3);
  assign writable   = hit_ctrl || hit_width || hit_commit || hit_error || hit_gain || hit_offset || hit_rule;

  // read
  always_comb begin
    current = 32'h0;
    if (address == 10'h000) current = ID_VALUE;
    if (hit_ctrl)   current = {31'h0, staged_enable};
    if (hit_width)  current = 32'(staged_width);
    if (hit_commit) current = {31'h0, commit_pending};
    if (hit_gain)   current = 32'(staged_gain[view]);
    if (hit_offset) current = 32'(staged_offset[view]);
    if (hit_rule)   current = {31'h0, staged_keep_first[view]};
    if (core_word)  current = status_word;
  end

  assign read_data  = current;
  assign read_error = !(writable || core_word || address == 10'h000);

  // write with byte strobes
  assign byte_mask = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign merged    = (write_data & byte_mask) | (current[15:0] & ~byte_mask);

  assign width_legal = merged[3:0] == 4'h0 && (|merged[12:6]) && !(merged[12:9] == 4'hF && (|merged[8:0]));
  assign write_error = !writable || (hit_width && !width_legal);
  assign commit      = write_now && hit_commit && write_strobe[0] && write_data[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_enable     <= 1'b0;
      staged_width      <= RESET_WIDTH;
      staged_gain       <= '0;
      staged_offset     <= '0;
      staged_keep_first <= RESET_KEEP;
    end else if (write_now && !write_error) begin
      if (hit_ctrl)   staged_enable           <= merged[0];
      if (hit_width)  staged_width            <= merged[WIDTH_BITS-1:0];
      if (hit_gain)   staged_gain[view]       <= merged[GAIN_BITS-1:0];
      if (hit_offset) staged_offset[view]     <= merged[OFFSET_BITS-1:0];
      if (hit_rule)   staged_keep_first[view] <= merged[0];
    end
  end

  // committed set
  assign committed_enable_next = !reset && (commit ? staged_enable : committed_enable);

  always_ff @(posedge clk) begin
    committed_enable <= committed_enable_next;
    if (reset) begin
      committed_width      <= RESET_WIDTH;
      committed_gain       <= '0;
      committed_offset     <= '0;
      committed_keep_first <= RESET_KEEP;
      commit_count         <= 2'd0;
    end else if (commit) begin
      committed_width      <= staged_width;
      committed_gain       <= staged_gain;
      committed_offset     <= staged_offset;
      committed_keep_first <= staged_keep_first;
      commit_count         <= commit_count + 2'd1;
    end
  end

  // pending until the core reports a frame start that took this commit
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
    end else if (commit) begin
      commit_pending <= 1'b1;
    end else if (load_flag && load_count == commit_count) begin
      commit_pending <= 1'b0;
    end
  end

  // error clear, taken by the core on the change of the toggle
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_toggle <= 1'b0;
      clear_mask   <= 16'h0000;
    end else if (write_now && hit_error) begin
      clear_toggle <= !clear_toggle;
      clear_mask   <= {merged[15:8] & byte_mask[15:8], 6'b000000, merged[1:0] & byte_mask[1:0]};
    end
  end

endmodule
