module engine_input_fifo
  import dibr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [PAIR_BITS-1:0] push_data,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [PAIR_BITS-1:0] head_data
);

  localparam int INDEX_BITS = $clog2(FIFO_DEPTH);

  logic [FIFO_DEPTH-1:0][PAIR_BITS-1:0] entry;
  logic [INDEX_BITS-1:0]                write_index;
  logic [INDEX_BITS-1:0]                read_index;
  logic [INDEX_BITS:0]                  count;

  // entries, each on its own gated clock
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [PAIR_BITS-1:0] stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_index == INDEX_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_valid = count != '0;
  assign head_data  = entry[read_index];

endmodule
