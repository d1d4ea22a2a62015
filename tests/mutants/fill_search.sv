// the fill with and without the mutant, on the same arrivals and search results
module fill_search_miter
  import dibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  arrival,
  input  logic [3:0]            arrival_marker,
  input  logic                  arrival_written0,
  input  logic                  arrival_written1,
  input  logic [COLOR_BITS-1:0] arrival_color0,
  input  logic [COLOR_BITS-1:0] arrival_color1,
  input  logic [DEPTH_BITS-1:0] arrival_depth0,
  input  logic [DEPTH_BITS-1:0] arrival_depth1,
  input  logic                  line_keep_first,
  input  logic                  credit_pair,
  input  logic                  read_credit,
  input  logic [11:0]           search_next,
  input  logic [COLOR_BITS-1:0] fetch_color0,
  input  logic [DEPTH_BITS-1:0] fetch_depth0,
  input  logic [COLOR_BITS-1:0] fetch_color1,
  input  logic [DEPTH_BITS-1:0] fetch_depth1
);

  typedef struct packed {
    logic                 room;
    logic                 step;
    logic                 flush_emit;
    logic                 unused_credit;
    logic                 line_out;
    logic [4:0]           fetch_index0;
    logic [4:0]           fetch_index1;
    logic                 result_valid;
    logic [VIEW_BITS-1:0] result_data;
    logic [3:0]           result_marker;
  } seen_t;

  seen_t gold;
  seen_t gate;

  // search results, free at a step or in reset, when the gap table clocks its result registers
  logic        search_clk;
  logic [11:0] search;

  clock_gate u_search_gate (
    .clk        (clk),
    .enable     (gold.step || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search <= search_next;
  end

  engine_fill u_gold (
    .clk, .rst_n, .scan_en, .arrival, .arrival_marker, .arrival_written0, .arrival_written1, .arrival_color0,
    .arrival_color1, .arrival_depth0, .arrival_depth1, .line_keep_first, .credit_pair, .read_credit,
    .room(gold.room), .step(gold.step), .flush_emit(gold.flush_emit), .unused_credit(gold.unused_credit),
    .line_out(gold.line_out), .search_found0(search[11]), .search_index0(search[10:6]), .search_found1(search[5]),
    .search_index1(search[4:0]), .fetch_index0(gold.fetch_index0), .fetch_index1(gold.fetch_index1), .fetch_color0,
    .fetch_depth0, .fetch_color1, .fetch_depth1, .result_valid(gold.result_valid), .result_data(gold.result_data),
    .result_marker(gold.result_marker)
  );

  engine_fill_mutant u_gate (
    .clk, .rst_n, .scan_en, .arrival, .arrival_marker, .arrival_written0, .arrival_written1, .arrival_color0,
    .arrival_color1, .arrival_depth0, .arrival_depth1, .line_keep_first, .credit_pair, .read_credit,
    .room(gate.room), .step(gate.step), .flush_emit(gate.flush_emit), .unused_credit(gate.unused_credit),
    .line_out(gate.line_out), .search_found0(search[11]), .search_index0(search[10:6]), .search_found1(search[5]),
    .search_index1(search[4:0]), .fetch_index0(gate.fetch_index0), .fetch_index1(gate.fetch_index1), .fetch_color0,
    .fetch_depth0, .fetch_color1, .fetch_depth1, .result_valid(gate.result_valid), .result_data(gate.result_data),
    .result_marker(gate.result_marker)
  );

  // The fetched entries are shared, which holds while both copies fetch the same index, so the index
  // is compared whenever either head leaves with that gap found.
  logic fetched0;
  logic fetched1;

  assign fetched0 = u_gold.emit && u_gold.head_search.found0 || u_gate.emit && u_gate.head_search.found0;
  assign fetched1 = u_gold.emit && u_gold.head_search.found1 || u_gate.emit && u_gate.head_search.found1;

  always_comb begin
    assert (gold.room == gate.room);
    assert (gold.step == gate.step);
    assert (gold.flush_emit == gate.flush_emit);
    assert (gold.unused_credit == gate.unused_credit);
    assert (gold.line_out == gate.line_out);
    assert (gold.result_valid == gate.result_valid);
    if (gold.result_valid) begin
      assert (gold.result_data == gate.result_data);
      assert (gold.result_marker == gate.result_marker);
    end
    if (fetched0) assert (gold.fetch_index0 == gate.fetch_index0);
    if (fetched1) assert (gold.fetch_index1 == gate.fetch_index1);
  end

endmodule
