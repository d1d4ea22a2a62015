// the gap table's miter in a synchronous environment in the functional mode
module entry_gate_clock (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        advance,
  input wire        hold,
  input wire        in_valid,
  input wire        in_sol,
  input wire [12:0] in_position,
  input wire        in_land0,
  input wire        in_land1,
  input wire [12:0] in_target0,
  input wire [12:0] in_target1,
  input wire [12:0] test_target0,
  input wire [12:0] test_target1,
  input wire [9:0]  test_disparity0,
  input wire [9:0]  test_disparity1,
  input wire [29:0] test_color0,
  input wire [29:0] test_color1,
  input wire [9:0]  test_depth0,
  input wire [9:0]  test_depth1,
  input wire        step,
  input wire        search_start,
  input wire [12:0] search_position,
  input wire        search_written0,
  input wire        search_eol,
  input wire        line_out,
  input wire [4:0]  fetch_index0,
  input wire [4:0]  fetch_index1
);

  wire [200:0] inputs = {rst_n, scan_en, advance, hold, in_valid, in_sol, in_position, in_land0, in_land1, in_target0,
                         in_target1, test_target0, test_target1, test_disparity0, test_disparity1, test_color0,
                         test_color1, test_depth0, test_depth1, step, search_start, search_position, search_written0,
                         search_eol, line_out, fetch_index0, fetch_index1};

  // scan_en is low outside the scan test
  always @* assume (!scan_en);

  // the clock toggles in every step and registers drive the inputs, so they change only as it rises
  always @($global_clock) begin
    assume (clk != $past(clk));
    if (!(clk && !$past(clk)))
      assume (inputs == $past(inputs));
  end

  entry_gate_miter u_miter (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .advance(advance), .hold(hold), .in_valid(in_valid), .in_sol(in_sol),
    .in_position(in_position), .in_land0(in_land0), .in_land1(in_land1), .in_target0(in_target0),
    .in_target1(in_target1), .test_target0(test_target0), .test_target1(test_target1),
    .test_disparity0(test_disparity0), .test_disparity1(test_disparity1), .test_color0(test_color0),
    .test_color1(test_color1), .test_depth0(test_depth0), .test_depth1(test_depth1), .step(step),
    .search_start(search_start), .search_position(search_position), .search_written0(search_written0),
    .search_eol(search_eol), .line_out(line_out), .fetch_index0(fetch_index0), .fetch_index1(fetch_index1)
  );

endmodule
