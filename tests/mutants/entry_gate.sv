// the gap table with and without the mutant, on the same inputs
module entry_gate_miter
  import dibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic                  hold,
  input  logic                  in_valid,
  input  logic                  in_sol,
  input  logic [12:0]           in_position,
  input  logic                  in_land0,
  input  logic                  in_land1,
  input  logic [12:0]           in_target0,
  input  logic [12:0]           in_target1,
  input  logic [12:0]           test_target0,
  input  logic [12:0]           test_target1,
  input  logic signed [9:0]     test_disparity0,
  input  logic signed [9:0]     test_disparity1,
  input  logic [COLOR_BITS-1:0] test_color0,
  input  logic [COLOR_BITS-1:0] test_color1,
  input  logic [DEPTH_BITS-1:0] test_depth0,
  input  logic [DEPTH_BITS-1:0] test_depth1,
  input  logic                  step,
  input  logic                  search_start,
  input  logic [12:0]           search_position,
  input  logic                  search_written0,
  input  logic                  search_eol,
  input  logic                  line_out,
  input  logic [4:0]            fetch_index0,
  input  logic [4:0]            fetch_index1
);

  typedef struct packed {
    logic                  double_gap;
    logic                  table_wait;
    logic                  result_found0;
    logic [4:0]            result_index0;
    logic                  result_found1;
    logic [4:0]            result_index1;
    logic                  error;
    logic [COLOR_BITS-1:0] fetch_color0;
    logic [DEPTH_BITS-1:0] fetch_depth0;
    logic [COLOR_BITS-1:0] fetch_color1;
    logic [DEPTH_BITS-1:0] fetch_depth1;
  } seen_t;

  seen_t gold;
  seen_t gate;

  engine_gap_table u_gold (
    .clk, .rst_n, .scan_en, .advance, .hold, .in_valid, .in_sol, .in_position, .in_land0, .in_land1, .in_target0,
    .in_target1, .test_target0, .test_target1, .test_disparity0, .test_disparity1, .test_color0, .test_color1,
    .test_depth0, .test_depth1, .double_gap(gold.double_gap), .table_wait(gold.table_wait), .step, .search_start,
    .search_position, .search_written0, .search_eol, .line_out, .result_found0(gold.result_found0),
    .result_index0(gold.result_index0), .result_found1(gold.result_found1), .result_index1(gold.result_index1),
    .fetch_index0, .fetch_index1, .fetch_color0(gold.fetch_color0), .fetch_depth0(gold.fetch_depth0),
    .fetch_color1(gold.fetch_color1), .fetch_depth1(gold.fetch_depth1), .error(gold.error)
  );

  engine_gap_table_mutant u_gate (
    .clk, .rst_n, .scan_en, .advance, .hold, .in_valid, .in_sol, .in_position, .in_land0, .in_land1, .in_target0,
    .in_target1, .test_target0, .test_target1, .test_disparity0, .test_disparity1, .test_color0, .test_color1,
    .test_depth0, .test_depth1, .double_gap(gate.double_gap), .table_wait(gate.table_wait), .step, .search_start,
    .search_position, .search_written0, .search_eol, .line_out, .result_found0(gate.result_found0),
    .result_index0(gate.result_index0), .result_found1(gate.result_found1), .result_index1(gate.result_index1),
    .fetch_index0, .fetch_index1, .fetch_color0(gate.fetch_color0), .fetch_depth0(gate.fetch_depth0),
    .fetch_color1(gate.fetch_color1), .fetch_depth1(gate.fetch_depth1), .error(gate.error)
  );

  always_comb begin
    // a search starts with an arrival and a line end leaves with an emit, both steps of the fill
    if (search_start || line_out) assume (step);
    // a search holds no entry that its step frees, as freed entries end 36 behind it or with an earlier line
    if (search_start) assume (!(|(u_gold.holds & u_gold.freed)));
  end

  // fetches of free entries are not used
  always_comb begin
    assert (gold.double_gap == gate.double_gap);
    assert (gold.table_wait == gate.table_wait);
    assert (gold.result_found0 == gate.result_found0);
    assert (gold.result_index0 == gate.result_index0);
    assert (gold.result_found1 == gate.result_found1);
    assert (gold.result_index1 == gate.result_index1);
    assert (gold.error == gate.error);
    if (u_gold.used[fetch_index0]) begin
      assert (gold.fetch_color0 == gate.fetch_color0);
      assert (gold.fetch_depth0 == gate.fetch_depth0);
    end
    if (u_gold.used[fetch_index1]) begin
      assert (gold.fetch_color1 == gate.fetch_color1);
      assert (gold.fetch_depth1 == gate.fetch_depth1);
    end
  end

endmodule
