// the fill's miter in a synchronous environment in the functional mode
module fill_search_clock (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        arrival,
  input wire [3:0]  arrival_marker,
  input wire        arrival_written0,
  input wire        arrival_written1,
  input wire [29:0] arrival_color0,
  input wire [29:0] arrival_color1,
  input wire [9:0]  arrival_depth0,
  input wire [9:0]  arrival_depth1,
  input wire        line_keep_first,
  input wire        credit_pair,
  input wire        read_credit,
  input wire [11:0] search_next,
  input wire [29:0] fetch_color0,
  input wire [9:0]  fetch_depth0,
  input wire [29:0] fetch_color1,
  input wire [9:0]  fetch_depth1
);

  wire [183:0] inputs = {rst_n, scan_en, arrival, arrival_marker, arrival_written0, arrival_written1,
                         arrival_color0, arrival_color1, arrival_depth0, arrival_depth1, line_keep_first,
                         credit_pair, read_credit, search_next, fetch_color0, fetch_depth0, fetch_color1,
                         fetch_depth1};

  // scan_en is low outside the scan test
  always @* assume (!scan_en);

  // the clock toggles in every step and registers drive the inputs, so they change only as it rises
  always @($global_clock) begin
    assume (clk != $past(clk));
    if (!(clk && !$past(clk)))
      assume (inputs == $past(inputs));
  end

  // the engine starts in reset, which lasts at least two cycles, and the ring's pointers need it
  reg started;

  always @(posedge clk) started <= 1'b1;

  always @* if (!started) assume (!rst_n);

  // pairs since the last line end, up to 7
  reg [2:0] line_pairs;

  always @(posedge clk) begin
    if (!rst_n)
      line_pairs <= 3'd0;
    else if (arrival)
      line_pairs <= arrival_marker[1] ? 3'd0 : line_pairs == 3'd7 ? 3'd7 : line_pairs + 3'd1;
  end

  // a line end comes at least 8 pairs after the last one, since the line width allows no line under 32
  always @* if (rst_n && arrival && arrival_marker[1]) assume (line_pairs == 3'd7);

  fill_search_miter u_miter (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .arrival(arrival), .arrival_marker(arrival_marker),
    .arrival_written0(arrival_written0), .arrival_written1(arrival_written1), .arrival_color0(arrival_color0),
    .arrival_color1(arrival_color1), .arrival_depth0(arrival_depth0), .arrival_depth1(arrival_depth1),
    .line_keep_first(line_keep_first), .credit_pair(credit_pair), .read_credit(read_credit),
    .search_next(search_next), .fetch_color0(fetch_color0), .fetch_depth0(fetch_depth0),
    .fetch_color1(fetch_color1), .fetch_depth1(fetch_depth1)
  );

endmodule
