module engine_bitmap
  import dibr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [9:0] sample_index0,
  input  logic [9:0] sample_index1,
  output logic       sample_bit0,
  output logic       sample_bit1,
  input  logic       set0,
  input  logic       set1,
  input  logic [9:0] set_index0,
  input  logic [9:0] set_index1,
  input  logic [8:0] read_index,
  output logic [1:0] read_bits,
  input  logic       clear,
  input  logic [8:0] clear_index
);

  localparam int GROUP = 16;
  localparam int GROUPS = WINDOW / GROUP;

  logic [WINDOW-1:0] written;
  logic [WINDOW-1:0] set_mask;
  logic [WINDOW-1:0] clear_mask;
  logic              clear_q;
  logic [8:0]        clear_index_q;

  // the clear is applied one cycle after the read, long before the writer can reach the position again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear;
    end
  end

  always_ff @(posedge clk) begin
    clear_index_q <= clear_index;
  end

  always_comb begin
    set_mask   = '0;
    clear_mask = '0;
    for (int i = 0; i < WINDOW; i++) begin
      set_mask[i]   = (set0 && set_index0 == 10'(i)) || (set1 && set_index1 == 10'(i));
      clear_mask[i] = clear_q && clear_index_q == 9'(i / 2);
    end
  end

  // A group's clock runs only in the cycle that sets or clears one of its bits, and in
  // reset. The enable decodes the same strobes and indices as the masks, never the
  // bitmap test's outcome, so the test-and-set loop keeps its depth.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;
    logic group_enable;

    assign group_enable = (set0 && set_index0[9:4] == 6'(g)) || (set1 && set_index1[9:4] == 6'(g)) ||
                          (clear_q && clear_index_q[8:3] == 6'(g)) || !rst_n;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (group_enable),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        written[g*GROUP +: GROUP] <= '0;
      end else begin
        written[g*GROUP +: GROUP] <= (written[g*GROUP +: GROUP] | set_mask[g*GROUP +: GROUP]) &
                                     ~clear_mask[g*GROUP +: GROUP];
      end
    end
  end

  assign sample_bit0 = written[sample_index0];
  assign sample_bit1 = written[sample_index1];
  assign read_bits   = written[{read_index, 1'b0} +: 2];

endmodule
