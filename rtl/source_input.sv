module source_input
  import dibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  port_reset,
  input  logic                  src_valid,
  output logic                  src_ready,
  input  logic [PAIR_BITS-1:0]  src_data,
  input  logic                  credit_ok,
  input  logic                  axi_edge,
  input  logic                  enable,
  input  logic                  enable_next,
  input  logic [WIDTH_BITS-2:0] line_pairs,
  output logic                  throttled,
  output logic                  in_frame,
  output logic                  pair_valid,
  output logic                  frame_start,
  output logic                  line_first,
  output logic [3:0]            pair_marker,
  output logic [SOL-1:0]        pair_data,
  output logic                  marker_error
);

  localparam int INDEX_BITS = WIDTH_BITS - 1;

  logic                  port_valid;
  logic [PAIR_BITS-1:0]  port_data;
  logic                  sol;
  logic                  eol;
  logic                  sof;
  logic                  eof;

  logic                  line_open;
  logic                  line_end;
  logic                  line_end_next;
  logic                  eof_seen;
  logic [INDEX_BITS-1:0] pairs_left;
  logic [INDEX_BITS-1:0] line_last;
  logic [INDEX_BITS-1:0] start_pairs;

  logic                  carry_on;
  logic                  frame_end;
  logic                  active_next;
  logic                  last_next;
  logic                  ready_next;
  logic                  error_now;

  // port registers
  always_ff @(posedge clk) begin
    port_data <= src_data;
    throttled <= src_valid && !src_ready;
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= src_valid && src_ready;
    end
  end

  assign sol = port_data[SOL];
  assign eol = port_data[EOL];
  assign sof = port_data[SOF];
  assign eof = port_data[EOF];

  // framing
  assign carry_on    = port_valid && in_frame;
  assign frame_start = port_valid && !in_frame && sof;
  assign frame_end   = carry_on && line_end && (eof_seen || eof);
  assign pair_valid  = carry_on || frame_start;
  assign line_first  = !in_frame || line_open;
  assign pair_data   = port_data[SOL-1:0];

  always_comb begin
    if (in_frame) begin
      pair_marker[0] = line_open;
      pair_marker[1] = line_end;
      pair_marker[2] = 1'b0;
      pair_marker[3] = line_end && (eof_seen || eof);
    end else begin
      pair_marker = 4'b0101;
    end
  end

  assign start_pairs = line_pairs - INDEX_BITS'(2);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
    end else if (frame_end) begin
      in_frame <= 1'b0;
    end
  end

  // every line and frame is at least 32 pairs, so a line never ends within two pairs of its start
  always_ff @(posedge clk) begin
    if (frame_start) begin
      line_last     <= line_pairs - INDEX_BITS'(1);
      pairs_left    <= start_pairs;
      line_open     <= 1'b0;
      line_end      <= 1'b0;
      line_end_next <= 1'b0;
      eof_seen      <= eof;
    end else if (carry_on) begin
      if (line_end) begin
        pairs_left    <= line_last;
        line_open     <= 1'b1;
        line_end      <= 1'b0;
        line_end_next <= 1'b0;
        eof_seen      <= 1'b0;
      end else begin
        pairs_left    <= pairs_left - INDEX_BITS'(1);
        line_open     <= 1'b0;
        line_end      <= line_end_next;
        line_end_next <= pairs_left == INDEX_BITS'(2);
        eof_seen      <= eof_seen || eof;
      end
    end
  end

  // marker check against the count
  always_comb begin
    if (in_frame) begin
      error_now = (sol != line_open) || (eol != line_end) || sof || (eof && !line_end);
    end else begin
      error_now = !sol || eol || eof;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_error <= 1'b0;
    end else begin
      marker_error <= pair_valid && error_now;
    end
  end

  // src_ready is set one cycle ahead. The pair that may cross the port now could close the frame,
  // so the enable decides whenever that pair would be the last of its line.
  assign active_next = in_frame ? !frame_end : frame_start;

  always_comb begin
    if (!port_valid) begin
      last_next = line_end;
    end else if (in_frame) begin
      last_next = !line_end && line_end_next;
    end else begin
      last_next = 1'b0;
    end
  end

  assign ready_next = credit_ok && ((active_next && !(src_ready && last_next)) || (axi_edge ? enable_next : enable));

  always_ff @(posedge clk) begin
    if (port_reset) begin
      src_ready <= 1'b0;
    end else begin
      src_ready <= ready_next;
    end
  end

endmodule
