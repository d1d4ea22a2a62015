module engine_output
  import dibr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [VIEW_BITS-1:0] push_data,
  input  logic [3:0]           push_marker,
  input  logic                 read_credit,
  input  logic                 flush_emit,
  input  logic                 unused_credit,
  output logic                 credit,
  output logic                 credit_pair,
  input  logic                 ready,
  output logic                 out_valid,
  output logic [VIEW_BITS-1:0] out_data,
  output logic [3:0]           out_marker
);

  // a credit returns four cycles after its read, and two spare entries cover a flushed pair
  localparam int DEPTH = 6;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = VIEW_BITS + 4;

  // one-hot pointers, so that no read can select past the last entry
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DEPTH-1:0]                 write_select;
  logic [DEPTH-1:0]                 read_select;
  logic [ENTRY_BITS-1:0]            head;
  logic [COUNT_BITS-1:0]            count;
  logic [COUNT_BITS-1:0]            credits;
  logic                             send;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_select[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_marker, push_data};
    end

    assign entry[i] = stored;
  end

  // ready is out_ready registered at the pin, so out_valid follows the pin by two cycles
  assign send = ready && count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
      out_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (send) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !send) begin
        count <= count + 1'b1;
      end else if (send && !push) begin
        count <= count - 1'b1;
      end
      out_valid <= send;
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (read_select[i] ? entry[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    {out_marker, out_data} <= head;
  end

  // credits: a read into a full delay line or a flushed pair takes one, an output pair returns one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= COUNT_BITS'(DEPTH);
    end else begin
      credits <= credits - read_credit - flush_emit + unused_credit + send;
    end
  end

  assign credit      = credits != '0;
  assign credit_pair = credits > COUNT_BITS'(1);

endmodule
