module view_output
  import dibr_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic [VIEWS-1:0]                head_valid,
  input  logic [VIEWS-1:0][VIEW_BITS-1:0] head_data,
  input  logic [VIEWS-1:0][3:0]           head_marker,
  output logic                            pop,
  output logic                            view_valid,
  input  logic                            view_ready,
  output logic [VIEWS*VIEW_BITS-1:0]      view_data,
  output logic [3:0]                      view_marker,
  output logic                            marker_error
);

  logic                       skid_valid;
  logic [VIEWS*VIEW_BITS-1:0] skid_data;
  logic [3:0]                 skid_marker;
  logic                       take;
  logic                       mismatch;
  logic                       popped;
  logic [VIEWS-1:0][3:0]      popped_marker;
  logic                       head_clk;
  logic                       skid_clk;

  // pop only into an empty skid entry, so the pop never waits for view_ready
  assign pop  = (&head_valid) && !skid_valid;
  assign take = !view_valid || view_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      view_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take) begin
        view_valid <= skid_valid || pop;
      end
      skid_valid <= view_valid && !view_ready && (skid_valid || pop);
    end
  end

  // view_ready reaches only the enable of the output register's clock gate
  clock_gate u_head_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(!skid_valid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    view_data <= skid_valid ? skid_data : head_data;
  end

  // markers stay zero between pairs, so they are never unknown after reset
  always_ff @(posedge head_clk) begin
    if (reset) begin
      view_marker <= '0;
    end else if (skid_valid) begin
      view_marker <= skid_marker;
    end else if (pop) begin
      view_marker <= head_marker[0];
    end else begin
      view_marker <= '0;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data   <= head_data;
    skid_marker <= head_marker[0];
  end

  // markers of all views against view 0, one cycle after the pop: the aligners
  // stand beside their columns across the whole die, so the compare gets a cycle of its own
  always_ff @(posedge clk) begin
    if (pop) begin
      popped_marker <= head_marker;
    end
  end

  always_comb begin
    mismatch = 1'b0;
    for (int n = 1; n < VIEWS; n++) begin
      mismatch = mismatch || (popped_marker[n] != popped_marker[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      popped       <= 1'b0;
      marker_error <= 1'b0;
    end else begin
      popped       <= pop;
      marker_error <= popped && mismatch;
    end
  end

endmodule
