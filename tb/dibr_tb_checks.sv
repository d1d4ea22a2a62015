module dibr_tb_checks (
  input logic clk,
  input logic s_axi_aclken,
  input logic check_axi,
  input logic check_core,
  input logic check_fabric,
  input logic axi_rst_n,
  input logic s_axi_awvalid,
  input logic s_axi_awready,
  input logic s_axi_wvalid,
  input logic s_axi_wready,
  input logic s_axi_bvalid,
  input logic s_axi_bready,
  input logic [1:0] s_axi_bresp,
  input logic s_axi_arready,
  input logic s_axi_rvalid,
  input logic s_axi_rready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0] s_axi_rresp,
  input logic view_valid,
  input logic view_ready,
  input logic [495:0] view_data,
  input logic [3:0] view_marker,
  input logic fab_in_valid,
  input logic [287:0] fab_in_data,
  input logic fab_out_valid,
  input logic [287:0] fab_out_data
);

  // own copy of the register clock, rising at the same clk edges as clk_axi
  logic enable_sampled;
  logic enable_open;
  logic axi_clock;

  always @(posedge clk)
    enable_sampled <= s_axi_aclken;

  always_latch begin
    if (!clk)
      enable_open = enable_sampled;
  end

  assign axi_clock = clk & enable_open;

  // AXI4-Lite slave
  write_response_held: assert property (@(posedge axi_clock) disable iff (!check_axi || !axi_rst_n)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else $error("write response dropped or changed before s_axi_bready");

  read_response_held: assert property (@(posedge axi_clock) disable iff (!check_axi || !axi_rst_n)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp))
    else $error("read response dropped or changed before s_axi_rready");

  write_ready_together: assert property (@(posedge axi_clock) disable iff (!check_axi || !axi_rst_n)
    s_axi_awready == s_axi_wready)
    else $error("s_axi_awready and s_axi_wready differ");

  write_ready_with_valid: assert property (@(posedge axi_clock) disable iff (!check_axi || !axi_rst_n)
    s_axi_awready |-> s_axi_awvalid && s_axi_wvalid)
    else $error("write ready without both write valids");

  response_gated_by_reset: assert property (@(posedge clk)
    !axi_rst_n |-> !s_axi_bvalid && !s_axi_rvalid)
    else $error("s_axi_bvalid or s_axi_rvalid high while axi_rst_n is low");

  handshake_known: assert property (@(posedge axi_clock) disable iff (!check_axi || !axi_rst_n)
    !$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
    else $error("AXI4-Lite handshake signal unknown");

  // view port
  view_held: assert property (@(posedge clk) disable iff (!check_core)
    view_valid && !view_ready |=> view_valid && $stable(view_data) && $stable(view_marker))
    else $error("view pair dropped or changed before view_ready");

  // fabric crossing
  fabric_valid_delay: assert property (@(posedge clk) disable iff (!check_fabric)
    fab_out_valid == $past(fab_in_valid, 2))
    else $error("fab_out_valid is not fab_in_valid of two cycles before");

  fabric_data_delay: assert property (@(posedge clk) disable iff (!check_fabric)
    $past(fab_in_valid, 2) |-> fab_out_data == $past(fab_in_data, 2))
    else $error("fab_out_data is not fab_in_data of two cycles before");

  fabric_data_held: assert property (@(posedge clk) disable iff (!check_fabric)
    !$past(fab_in_valid, 2) && $past(check_fabric, 1) |-> $stable(fab_out_data))
    else $error("fab_out_data changed without a valid beat");

endmodule
