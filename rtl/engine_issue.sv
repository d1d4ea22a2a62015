module engine_issue
  import dibr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   head_valid,
  input  logic [3:0]             head_marker,
  input  logic                   freeze,
  input  logic [12:0]            oldest_unread,
  input  logic [GAIN_BITS-1:0]   cfg_gain,
  input  logic [OFFSET_BITS-1:0] cfg_offset,
  input  logic                   cfg_keep_first,
  input  logic [8:0]             cfg_line_width,
  output logic                   pop,
  output logic [12:0]            pair_x,
  output logic [12:0]            pair_position,
  output logic [GAIN_BITS-1:0]   gain,
  output logic [OFFSET_BITS-1:0] offset,
  output logic                   keep_first,
  output logic [8:0]             width,
  output logic                   line_push,
  output logic [8:0]             line_width,
  output logic                   line_sof,
  output logic                   line_keep_first,
  output logic                   line_eof_set,
  output logic                   line_eof,
  output logic                   popped,
  output logic                   stalled
);

  // the writer stays below 575 positions ahead of the oldest unread word
  localparam int WINDOW_LIMIT = WINDOW - MAX_DISPARITY - 1;

  logic        head_sol;
  logic        head_eol;
  logic        head_sof;
  logic        head_eof;
  logic [12:0] next_x;
  logic [12:0] next_position;
  logic [12:0] lead;
  logic        window_open;

  assign head_sol = head_marker[0];
  assign head_eol = head_marker[1];
  assign head_sof = head_marker[2];
  assign head_eof = head_marker[3];

  assign pop           = head_valid && !freeze && window_open;
  assign pair_x        = head_sol ? 13'd0 : next_x;
  assign pair_position = next_position;

  // window check, one pair ahead of the counter
  assign lead = next_position + 13'd2 - oldest_unread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_x        <= '0;
      next_position <= '0;
      window_open   <= 1'b0;
      popped        <= 1'b0;
      stalled       <= 1'b0;
    end else begin
      if (pop) begin
        next_x        <= pair_x + 13'd2;
        next_position <= next_position + 13'd2;
      end
      window_open <= $signed(lead) < 13'(WINDOW_LIMIT);
      popped      <= pop;
      stalled     <= head_valid && !pop;
    end
  end

  // frame settings
  always_ff @(posedge clk) begin
    if (pop && head_sof) begin
      gain       <= cfg_gain;
      offset     <= cfg_offset;
      keep_first <= cfg_keep_first;
      width      <= cfg_line_width;
    end
  end

  // line information
  assign line_push    = pop && head_sol;
  assign line_width   = head_sof ? cfg_line_width : width;
  assign line_sof     = head_sof;
  assign line_keep_first = head_sof ? cfg_keep_first : keep_first;
  assign line_eof_set = pop && head_eol;
  assign line_eof     = head_eof;

endmodule
