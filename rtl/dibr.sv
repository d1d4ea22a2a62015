module dibr
  import dibr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         s_axi_aclken,
  input  logic                         src_valid,
  output logic                         src_ready,
  input  logic [PAIR_BITS-1:0]         src_data,
  output logic                         view_valid,
  input  logic                         view_ready,
  output logic [VIEWS*VIEW_BITS-1:0]   view_data,
  output logic [3:0]                   view_marker,
  input  logic                         axi_rst_n,
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [11:0]                  s_axi_awaddr,
  input  logic [2:0]                   s_axi_awprot,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [11:0]                  s_axi_araddr,
  input  logic [2:0]                   s_axi_arprot,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,
  input  logic                         fab_in_valid,
  input  logic [FABRIC_BITS-1:0]       fab_in_data,
  output logic                         fab_out_valid,
  output logic [FABRIC_BITS-1:0]       fab_out_data,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  logic                              clk_axi;
  logic                              axi_edge;
  logic                              reset;
  logic                              port_reset;
  logic [VIEWS-1:0]                  engine_rst_n;
  logic                              axi_sync_rst_n;
  logic                              axi_reset;

  logic                              credit_ok;
  logic [VIEWS-1:0]                  credit_available;
  logic                              throttled;
  logic                              in_frame;
  logic                              pair_valid;
  logic                              frame_start;
  logic                              line_first;
  logic [3:0]                        pair_marker;
  logic [SOL-1:0]                    pair_data;
  logic                              src_marker_error;
  logic [DEPTH_BITS-1:0]             filtered0;
  logic [DEPTH_BITS-1:0]             filtered1;
  logic [WIDTH_BITS-2:0]             line_pairs;
  logic                              load_flag;
  logic [1:0]                        load_count;

  logic                              engine_valid;
  logic [PAIR_BITS-1:0]              engine_data;
  logic [WIDTH_BITS-1:0]             cfg_line_width;
  logic [VIEWS-1:0][GAIN_BITS-1:0]   cfg_gain;
  logic [VIEWS-1:0][OFFSET_BITS-1:0] cfg_offset;
  logic [VIEWS-1:0]                  cfg_keep_first;
  logic [VIEWS-1:0]                  engine_pop;
  logic [VIEWS-1:0]                  engine_out_valid;
  logic [VIEWS-1:0][VIEW_BITS-1:0]   engine_out_data;
  logic [VIEWS-1:0][3:0]             engine_out_marker;
  logic [VIEWS-1:0]                  engine_out_ready;
  logic [VIEWS-1:0]                  engine_stall;
  logic [VIEWS-1:0]                  engine_error;

  logic [VIEWS-1:0]                  head_valid;
  logic [VIEWS-1:0][VIEW_BITS-1:0]   head_data;
  logic [VIEWS-1:0][3:0]             head_marker;
  logic                              pop;
  logic [VIEWS-1:0]                  stall;
  logic [VIEWS-1:0]                  gap_error;
  logic                              align_marker_error;

  logic                              write_now;
  logic [9:0]                        address;
  logic [15:0]                       write_data;
  logic [1:0]                        write_strobe;
  logic                              write_error;
  logic [31:0]                       read_data;
  logic                              read_error;
  logic [31:0]                       status_word;
  logic                              committed_enable;
  logic                              committed_enable_next;
  logic [WIDTH_BITS-1:0]             committed_width;
  logic [VIEWS-1:0][GAIN_BITS-1:0]   committed_gain;
  logic [VIEWS-1:0][OFFSET_BITS-1:0] committed_offset;
  logic [VIEWS-1:0]                  committed_keep_first;
  logic [1:0]                        commit_count;
  logic                              clear_toggle;
  logic [15:0]                       clear_mask;

  logic                              fab_mid_valid;
  logic [FABRIC_BITS-1:0]            fab_mid_data;

  logic                              unused_inputs;

  // clocks and resets
  axi_clock u_axi_clock (
    .clk(clk),
    .aclken(s_axi_aclken),
    .scan_en(scan_en),
    .axi_edge(axi_edge),
    .clk_axi(clk_axi)
  );

  core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .port_reset(port_reset),
    .engine_rst_n(engine_rst_n)
  );

  sync_cell #(
    .STAGES(3)
  ) u_axi_reset_sync (
    .clk(clk_axi),
    .async_in(axi_rst_n),
    .sync_out(axi_sync_rst_n)
  );

  assign axi_reset = !axi_sync_rst_n;

  // source, framing and filter
  source_input u_source_input (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .credit_ok(credit_ok),
    .axi_edge(axi_edge),
    .enable(committed_enable),
    .enable_next(committed_enable_next),
    .line_pairs(line_pairs),
    .throttled(throttled),
    .in_frame(in_frame),
    .pair_valid(pair_valid),
    .frame_start(frame_start),
    .line_first(line_first),
    .pair_marker(pair_marker),
    .pair_data(pair_data),
    .marker_error(src_marker_error)
  );

  depth_filter u_depth_filter (
    .clk(clk),
    .advance(pair_valid),
    .line_first(line_first),
    .depth0(pair_data[39:30]),
    .depth1(pair_data[79:70]),
    .filtered0(filtered0),
    .filtered1(filtered1)
  );

  broadcast u_broadcast (
    .clk(clk),
    .reset(reset),
    .pair_valid(pair_valid),
    .frame_start(frame_start),
    .pair_marker(pair_marker),
    .color0(pair_data[29:0]),
    .color1(pair_data[69:40]),
    .filtered0(filtered0),
    .filtered1(filtered1),
    .committed_width(committed_width),
    .committed_gain(committed_gain),
    .committed_offset(committed_offset),
    .committed_keep_first(committed_keep_first),
    .commit_count(commit_count),
    .line_pairs(line_pairs),
    .engine_valid(engine_valid),
    .engine_data(engine_data),
    .cfg_line_width(cfg_line_width),
    .cfg_gain(cfg_gain),
    .cfg_offset(cfg_offset),
    .cfg_keep_first(cfg_keep_first),
    .load_flag(load_flag),
    .load_count(load_count)
  );

  // credits
  for (genvar n = 0; n < VIEWS; n++) begin : gen_credit
    credit_counter u_credit_counter (
      .clk(clk),
      .reset(reset),
      .consume(pair_valid),
      .restore(engine_pop[n]),
      .reserve(src_ready),
      .available(credit_available[n])
    );
  end

  assign credit_ok = &credit_available;

  // view engines
  view_engine u_view0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .in_valid(engine_valid),
    .in_data(engine_data),
    .in_pop(engine_pop[0]),
    .out_valid(engine_out_valid[0]),
    .out_data(engine_out_data[0]),
    .out_marker(engine_out_marker[0]),
    .out_ready(engine_out_ready[0]),
    .cfg_gain(cfg_gain[0]),
    .cfg_offset(cfg_offset[0]),
    .cfg_keep_first(cfg_keep_first[0]),
    .cfg_line_width(cfg_line_width),
    .stat_stall(engine_stall[0]),
    .stat_error(engine_error[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  view_engine u_view1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .in_valid(engine_valid),
    .in_data(engine_data),
    .in_pop(engine_pop[1]),
    .out_valid(engine_out_valid[1]),
    .out_data(engine_out_data[1]),
    .out_marker(engine_out_marker[1]),
    .out_ready(engine_out_ready[1]),
    .cfg_gain(cfg_gain[1]),
    .cfg_offset(cfg_offset[1]),
    .cfg_keep_first(cfg_keep_first[1]),
    .cfg_line_width(cfg_line_width),
    .stat_stall(engine_stall[1]),
    .stat_error(engine_error[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  view_engine u_view2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .in_valid(engine_valid),
    .in_data(engine_data),
    .in_pop(engine_pop[2]),
    .out_valid(engine_out_valid[2]),
    .out_data(engine_out_data[2]),
    .out_marker(engine_out_marker[2]),
    .out_ready(engine_out_ready[2]),
    .cfg_gain(cfg_gain[2]),
    .cfg_offset(cfg_offset[2]),
    .cfg_keep_first(cfg_keep_first[2]),
    .cfg_line_width(cfg_line_width),
    .stat_stall(engine_stall[2]),
    .stat_error(engine_error[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  view_engine u_view3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .in_valid(engine_valid),
    .in_data(engine_data),
    .in_pop(engine_pop[3]),
    .out_valid(engine_out_valid[3]),
    .out_data(engine_out_data[3]),
    .out_marker(engine_out_marker[3]),
    .out_ready(engine_out_ready[3]),
    .cfg_gain(cfg_gain[3]),
    .cfg_offset(cfg_offset[3]),
    .cfg_keep_first(cfg_keep_first[3]),
    .cfg_line_width(cfg_line_width),
    .stat_stall(engine_stall[3]),
    .stat_error(engine_error[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  view_engine u_view4 (
    .clk(clk),
    .rst_n(engine_rst_n[4]),
    .in_valid(engine_valid),
    .in_data(engine_data),
    .in_pop(engine_pop[4]),
    .out_valid(engine_out_valid[4]),
    .out_data(engine_out_data[4]),
    .out_marker(engine_out_marker[4]),
    .out_ready(engine_out_ready[4]),
    .cfg_gain(cfg_gain[4]),
    .cfg_offset(cfg_offset[4]),
    .cfg_keep_first(cfg_keep_first[4]),
    .cfg_line_width(cfg_line_width),
    .stat_stall(engine_stall[4]),
    .stat_error(engine_error[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  view_engine u_view5 (
    .clk(clk),
    .rst_n(engine_rst_n[5]),
    .in_valid(engine_valid),
    .in_data(engine_data),
    .in_pop(engine_pop[5]),
    .out_valid(engine_out_valid[5]),
    .out_data(engine_out_data[5]),
    .out_marker(engine_out_marker[5]),
    .out_ready(engine_out_ready[5]),
    .cfg_gain(cfg_gain[5]),
    .cfg_offset(cfg_offset[5]),
    .cfg_keep_first(cfg_keep_first[5]),
    .cfg_line_width(cfg_line_width),
    .stat_stall(engine_stall[5]),
    .stat_error(engine_error[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  view_engine u_view6 (
    .clk(clk),
    .rst_n(engine_rst_n[6]),
    .in_valid(engine_valid),
    .in_data(engine_data),
    .in_pop(engine_pop[6]),
    .out_valid(engine_out_valid[6]),
    .out_data(engine_out_data[6]),
    .out_marker(engine_out_marker[6]),
    .out_ready(engine_out_ready[6]),
    .cfg_gain(cfg_gain[6]),
    .cfg_offset(cfg_offset[6]),
    .cfg_keep_first(cfg_keep_first[6]),
    .cfg_line_width(cfg_line_width),
    .stat_stall(engine_stall[6]),
    .stat_error(engine_error[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  view_engine u_view7 (
    .clk(clk),
    .rst_n(engine_rst_n[7]),
    .in_valid(engine_valid),
    .in_data(engine_data),
    .in_pop(engine_pop[7]),
    .out_valid(engine_out_valid[7]),
    .out_data(engine_out_data[7]),
    .out_marker(engine_out_marker[7]),
    .out_ready(engine_out_ready[7]),
    .cfg_gain(cfg_gain[7]),
    .cfg_offset(cfg_offset[7]),
    .cfg_keep_first(cfg_keep_first[7]),
    .cfg_line_width(cfg_line_width),
    .stat_stall(engine_stall[7]),
    .stat_error(engine_error[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:VIEWS*ENGINE_CHAINS] = '0;

  // aligners and view port
  for (genvar n = 0; n < VIEWS; n++) begin : gen_align
    view_aligner u_view_aligner (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .engine_valid(engine_out_valid[n]),
      .engine_data(engine_out_data[n]),
      .engine_marker(engine_out_marker[n]),
      .engine_stall(engine_stall[n]),
      .engine_error(engine_error[n]),
      .out_ready(engine_out_ready[n]),
      .pop(pop),
      .head_valid(head_valid[n]),
      .head_data(head_data[n]),
      .head_marker(head_marker[n]),
      .stall(stall[n]),
      .gap_error(gap_error[n])
    );
  end

  view_output u_view_output (
    .clk(clk),
    .reset(port_reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_marker(head_marker),
    .pop(pop),
    .view_valid(view_valid),
    .view_ready(view_ready),
    .view_data(view_data),
    .view_marker(view_marker),
    .marker_error(align_marker_error)
  );

  // status, errors and counters
  core_status u_core_status (
    .clk(clk),
    .reset(reset),
    .throttled(throttled),
    .stall(stall),
    .gap_error(gap_error),
    .src_marker_error(src_marker_error),
    .align_marker_error(align_marker_error),
    .in_frame(in_frame),
    .select(address),
    .clear_toggle(clear_toggle),
    .clear_mask(clear_mask),
    .status_word(status_word)
  );

  // registers on clk_axi
  axi_slave u_axi_slave (
    .clk(clk_axi),
    .reset(axi_reset),
    .core_reset(reset),
    .axi_rst_n(axi_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr[11:2]),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata[15:0]),
    .s_axi_wstrb(s_axi_wstrb[1:0]),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr[11:2]),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .write_now(write_now),
    .address(address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_error(write_error),
    .read_data(read_data),
    .read_error(read_error)
  );

  register_file u_register_file (
    .clk(clk_axi),
    .reset(axi_reset),
    .write_now(write_now),
    .address(address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_error(write_error),
    .read_data(read_data),
    .read_error(read_error),
    .status_word(status_word),
    .load_flag(load_flag),
    .load_count(load_count),
    .committed_enable(committed_enable),
    .committed_enable_next(committed_enable_next),
    .committed_width(committed_width),
    .committed_gain(committed_gain),
    .committed_offset(committed_offset),
    .committed_keep_first(committed_keep_first),
    .commit_count(commit_count),
    .clear_toggle(clear_toggle),
    .clear_mask(clear_mask)
  );

  // memory fabric crossing
  fabric_stage u_fabric_stage0 (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(fab_in_valid),
    .in_data(fab_in_data),
    .out_valid(fab_mid_valid),
    .out_data(fab_mid_data)
  );

  fabric_stage u_fabric_stage1 (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(fab_mid_valid),
    .in_data(fab_mid_data),
    .out_valid(fab_out_valid),
    .out_data(fab_out_data)
  );

  // no register has a field in the upper half word, protection is not used,
  // and the top's scan inputs are stitched in the layout
  assign unused_inputs = ^{s_axi_awprot, s_axi_awaddr[1:0], s_axi_wdata[31:16], s_axi_wstrb[3:2], s_axi_arprot,
                           s_axi_araddr[1:0], scan_in[SCAN_CHAINS-1:VIEWS*ENGINE_CHAINS]};

endmodule
