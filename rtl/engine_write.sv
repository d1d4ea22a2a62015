module engine_write
  import dibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  keep_first_setting,
  input  logic                  in_valid,
  input  logic                  in_sof,
  input  logic                  in_eol,
  input  logic [COLOR_BITS-1:0] in_color0,
  input  logic [COLOR_BITS-1:0] in_color1,
  input  logic [DEPTH_BITS-1:0] in_depth0,
  input  logic [DEPTH_BITS-1:0] in_depth1,
  input  logic [12:0]           in_position,
  input  logic                  in_land0,
  input  logic                  in_land1,
  input  logic [12:0]           in_target0,
  input  logic [12:0]           in_target1,
  input  logic signed [9:0]     in_disparity0,
  input  logic signed [9:0]     in_disparity1,
  input  logic                  sample_bit0,
  input  logic                  sample_bit1,
  input  logic                  double_gap,
  input  logic                  table_wait,
  output logic                  hold,
  output logic                  advance,
  output logic [12:0]           test_target0,
  output logic [12:0]           test_target1,
  output logic signed [9:0]     test_disparity0,
  output logic signed [9:0]     test_disparity1,
  output logic [COLOR_BITS-1:0] test_color0,
  output logic [COLOR_BITS-1:0] test_color1,
  output logic [DEPTH_BITS-1:0] test_depth0,
  output logic [DEPTH_BITS-1:0] test_depth1,
  output logic                  set0,
  output logic                  set1,
  output logic [12:0]           written_through,
  output logic [4:0]            lines_written,
  output logic [3:0]            color_write_enable,
  output logic [3:0][6:0]       color_write_address,
  output logic [3:0][63:0]      color_write_data,
  output logic [3:0][63:0]      color_write_mask,
  output logic [3:0]            depth_write_enable,
  output logic [3:0][5:0]       depth_write_address,
  output logic [3:0][63:0]      depth_write_data,
  output logic [3:0][63:0]      depth_write_mask
);

  logic stage_clk;
  logic store_clk;

  // test stage
  logic       test_valid;
  logic       keep_first;
  logic       test_eol;
  logic [12:0] test_position;
  logic       test_land0;
  logic       test_land1;
  logic       test_bit0;
  logic       test_bit1;

  // last bitmap update, which the sampled bits do not yet hold
  logic       last_land0;
  logic       last_land1;
  logic [9:0] last_index0;
  logic [9:0] last_index1;

  logic [9:0] index0;
  logic [9:0] index1;
  logic       taken0;
  logic       taken1;
  logic       lands0;
  logic       lands1;
  logic       same_target;
  logic       write0;
  logic       write1;
  logic       conflict;

  // write stage
  logic                  store_valid;
  logic                  store_conflict;
  logic                  store_hold;
  logic                  store_second;
  logic                  store_eol;
  logic [12:0]           store_position;
  logic                  store_write0;
  logic                  store_write1;
  logic [9:0]            store_index0;
  logic [9:0]            store_index1;
  logic [COLOR_BITS-1:0] store_color0;
  logic [COLOR_BITS-1:0] store_color1;
  logic [DEPTH_BITS-1:0] store_depth0;
  logic [DEPTH_BITS-1:0] store_depth1;
  logic                  freeze;
  logic                  active0;
  logic                  active1;

  // a pair with a bank conflict or two new gaps holds the front of the pipeline for a second cycle
  // A pair whose gap waits for a table entry stays in the test stage, and the write stage runs on
  // empty, so that the lines ahead of it are written and can leave.
  assign freeze  = store_valid && store_hold && !store_second;
  assign hold    = freeze;
  assign advance = !freeze && !table_wait;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  clock_gate u_store_gate (
    .clk        (clk),
    .enable     (!freeze || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (store_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      test_valid  <= 1'b0;
      last_land0  <= 1'b0;
      last_land1  <= 1'b0;
    end else begin
      test_valid  <= in_valid;
      last_land0  <= lands0;
      last_land1  <= lands1;
    end
  end

  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= test_valid && !table_wait;
    end
  end

  always_ff @(posedge stage_clk) begin
    test_eol        <= in_eol;
    test_position   <= in_position;
    test_land0      <= in_land0;
    test_land1      <= in_land1;
    test_target0    <= in_target0;
    test_target1    <= in_target1;
    test_disparity0 <= in_disparity0;
    test_disparity1 <= in_disparity1;
    test_color0     <= in_color0;
    test_color1     <= in_color1;
    test_depth0     <= in_depth0;
    test_depth1     <= in_depth1;
    test_bit0       <= sample_bit0;
    test_bit1       <= sample_bit1;
    last_index0     <= index0;
    last_index1     <= index1;
    if (in_valid && in_sof) begin
      keep_first <= keep_first_setting;
    end
  end

  // bitmap test
  assign index0      = test_target0[9:0];
  assign index1      = test_target1[9:0];
  assign lands0      = test_valid && test_land0;
  assign lands1      = test_valid && test_land1;
  assign same_target = index0 == index1;
  assign taken0      = test_bit0 || (last_land0 && last_index0 == index0) || (last_land1 && last_index1 == index0);
  assign taken1      = test_bit1 || (last_land0 && last_index0 == index1) || (last_land1 && last_index1 == index1);

  always_comb begin
    if (keep_first) begin
      write0 = lands0 && !taken0;
      write1 = lands1 && !taken1 && !(lands0 && same_target);
    end else begin
      write0 = lands0 && !(lands1 && same_target);
      write1 = lands1;
    end
  end

  assign conflict = write0 && write1 && index0[2:1] == index1[2:1] && index0[9:3] != index1[9:3];
  assign set0     = advance && lands0;
  assign set1     = advance && lands1;

  always_ff @(posedge store_clk) begin
    store_conflict <= conflict;
    store_hold     <= conflict || double_gap;
    store_eol      <= test_eol;
    store_position <= test_position;
    store_write0   <= write0;
    store_write1   <= write1;
    store_index0   <= index0;
    store_index1   <= index1;
    store_color0   <= test_color0;
    store_color1   <= test_color1;
    store_depth0   <= test_depth0;
    store_depth1   <= test_depth1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_second    <= 1'b0;
      written_through <= '0;
      lines_written   <= '0;
    end else begin
      store_second <= freeze;
      if (store_valid && !freeze) begin
        written_through <= store_position + 13'd2;
        if (store_eol) begin
          lines_written <= lines_written + 1'b1;
        end
      end
    end
  end

  // memory writes: pixel 0 in the first cycle of a conflict, pixel 1 in the second
  assign active0 = store_valid && store_write0 && !store_second;
  assign active1 = store_valid && store_write1 && (store_conflict ? store_second : !store_second);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic select0;
      logic select1;
      logic [1:0] lane0;
      logic [1:0] lane1;

      select0 = active0 && store_index0[2:1] == 2'(bank);
      select1 = active1 && store_index1[2:1] == 2'(bank);
      lane0   = {store_index0[3], store_index0[0]};
      lane1   = {store_index1[3], store_index1[0]};

      color_write_enable[bank]  = select0 || select1;
      color_write_address[bank] = select0 ? store_index0[9:3] : store_index1[9:3];
      color_write_data[bank]    = '0;
      color_write_mask[bank]    = '0;
      depth_write_enable[bank]  = select0 || select1;
      depth_write_address[bank] = select0 ? store_index0[9:4] : store_index1[9:4];
      depth_write_data[bank]    = '0;
      depth_write_mask[bank]    = '0;

      for (int lane = 0; lane < 2; lane++) begin
        logic hit0;
        logic hit1;

        hit0 = select0 && store_index0[0] == 1'(lane);
        hit1 = select1 && store_index1[0] == 1'(lane);
        color_write_data[bank][COLOR_BITS*lane +: COLOR_BITS] = hit0 ? store_color0 : store_color1;
        color_write_mask[bank][COLOR_BITS*lane +: COLOR_BITS] = {COLOR_BITS{hit0 || hit1}};
      end

      for (int lane = 0; lane < 4; lane++) begin
        logic hit0;
        logic hit1;

        hit0 = select0 && lane0 == 2'(lane);
        hit1 = select1 && lane1 == 2'(lane);
        depth_write_data[bank][DEPTH_BITS*lane +: DEPTH_BITS] = hit0 ? store_depth0 : store_depth1;
        depth_write_mask[bank][DEPTH_BITS*lane +: DEPTH_BITS] = {DEPTH_BITS{hit0 || hit1}};
      end
    end
  end

endmodule
