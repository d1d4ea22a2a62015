module engine_line_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  logic [8:0] push_width,
  input  logic       push_sof,
  input  logic       push_keep_first,
  input  logic       eof_set,
  input  logic       eof_value,
  output logic [4:0] write_index,
  input  logic [3:0] read_index,
  output logic [8:0] read_width,
  output logic       read_sof,
  output logic       read_eof,
  output logic       read_keep_first,
  input  logic [3:0] next_index,
  output logic [8:0] next_width
);

  // the window holds at most eleven lines of 64 pixels between the writer and the reader
  localparam int LINES = 16;

  logic [LINES-1:0][8:0] width;
  logic [LINES-1:0]      sof;
  logic [LINES-1:0]      eof;
  logic [LINES-1:0]      keep_first;
  logic [3:0]            last_index;

  assign last_index = write_index[3:0] - 1'b1;

  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic       line_clk;
    logic       start;
    logic       finish;
    logic [8:0] stored_width;
    logic       stored_sof;
    logic       stored_eof;
    logic       stored_keep_first;

    assign start  = push && write_index[3:0] == 4'(i);
    assign finish = eof_set && last_index == 4'(i);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (start || finish),
      .test_enable(scan_en),
      .gated_clk  (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (start) begin
        stored_width <= push_width;
        stored_sof   <= push_sof;
        stored_eof   <= 1'b0;
        stored_keep_first <= push_keep_first;
      end else begin
        stored_eof <= eof_value;
      end
    end

    assign width[i] = stored_width;
    assign sof[i]   = stored_sof;
    assign eof[i]   = stored_eof;
    assign keep_first[i] = stored_keep_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (push) begin
      write_index <= write_index + 1'b1;
    end
  end

  assign read_width = width[read_index];
  assign read_sof   = sof[read_index];
  assign read_eof   = eof[read_index];
  assign read_keep_first = keep_first[read_index];
  assign next_width = width[next_index];

endmodule
