// a synchronous environment for the read side's miter in the functional mode: the clock toggles in
// every step, the inputs change only as the clock rises, as they do when registers drive them, and
// scan_en stays low. With scan_en high every clock gate opens and the output entries take the fill
// stage's bubbles, which differ with the mutant.
module read_enable_clock (
  input wire          clk,
  input wire          rst_n,
  input wire          scan_en,
  input wire [12:0]   written_through,
  input wire [4:0]    lines_written,
  input wire [4:0]    lines_pushed,
  input wire [8:0]    line_width,
  input wire          line_sof,
  input wire          line_eof,
  input wire [8:0]    next_line_width,
  input wire [1:0]    bitmap_bits,
  input wire [255:0]  color_word,
  input wire [255:0]  depth_word,
  input wire          search_found0,
  input wire [4:0]    search_index0,
  input wire          search_found1,
  input wire [4:0]    search_index1,
  input wire [29:0]   fetch_color0,
  input wire [9:0]    fetch_depth0,
  input wire [29:0]   fetch_color1,
  input wire [9:0]    fetch_depth1,
  input wire          ready
);

  wire [651:0] inputs = {rst_n, scan_en, written_through, lines_written, lines_pushed, line_width, line_sof, line_eof,
                         next_line_width, bitmap_bits, color_word, depth_word, search_found0, search_index0,
                         search_found1, search_index1, fetch_color0, fetch_depth0, fetch_color1, fetch_depth1, ready};

  always @* assume (!scan_en);

  always @($global_clock) begin
    assume (clk != $past(clk));
    if (!(clk && !$past(clk)))
      assume (inputs == $past(inputs));
  end

  read_enable_miter u_miter (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .written_through(written_through), .lines_written(lines_written),
    .lines_pushed(lines_pushed), .line_width(line_width), .line_sof(line_sof), .line_eof(line_eof),
    .next_line_width(next_line_width), .bitmap_bits(bitmap_bits), .color_word(color_word), .depth_word(depth_word),
    .search_found0(search_found0), .search_index0(search_index0), .search_found1(search_found1),
    .search_index1(search_index1), .fetch_color0(fetch_color0), .fetch_depth0(fetch_depth0),
    .fetch_color1(fetch_color1), .fetch_depth1(fetch_depth1), .ready(ready)
  );

endmodule
