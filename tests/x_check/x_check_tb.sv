`timescale 1ns/1ps

module x_check_tb;
  import dibr_pkg::*;

  localparam realtime HALF_PERIOD = 0.421ns;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int FABRIC_CYCLES = 2;
  localparam int CYCLES_AFTER_RESETS = 64;

  logic                       clk = 1'b0;
  logic                       rst_n;
  logic                       s_axi_aclken;
  logic                       src_valid;
  logic                       src_ready;
  logic [PAIR_BITS-1:0]       src_data;
  logic                       view_valid;
  logic                       view_ready;
  logic [VIEWS*VIEW_BITS-1:0] view_data;
  logic [3:0]                 view_marker;
  logic                       axi_rst_n;
  logic                       s_axi_awvalid;
  logic                       s_axi_awready;
  logic [11:0]                s_axi_awaddr;
  logic [2:0]                 s_axi_awprot;
  logic                       s_axi_wvalid;
  logic                       s_axi_wready;
  logic [31:0]                s_axi_wdata;
  logic [3:0]                 s_axi_wstrb;
  logic                       s_axi_bvalid;
  logic                       s_axi_bready;
  logic [1:0]                 s_axi_bresp;
  logic                       s_axi_arvalid;
  logic                       s_axi_arready;
  logic [11:0]                s_axi_araddr;
  logic [2:0]                 s_axi_arprot;
  logic                       s_axi_rvalid;
  logic                       s_axi_rready;
  logic [31:0]                s_axi_rdata;
  logic [1:0]                 s_axi_rresp;
  logic                       fab_in_valid;
  logic [FABRIC_BITS-1:0]     fab_in_data;
  logic                       fab_out_valid;
  logic [FABRIC_BITS-1:0]     fab_out_data;
  logic                       scan_en;
  logic [SCAN_CHAINS-1:0]     scan_in;
  logic [SCAN_CHAINS-1:0]     scan_out;

  dibr dut (.*);

  int core_edges;
  int axi_edges;
  int samples;
  int unknown;
  int unknown_samples [string];
  int first_unknown [string];
  logic aclken_sampled;

  // idle inputs
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axi_aclken = 1'b0;
    src_valid = 1'b0;
    src_data = '0;
    view_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    fab_in_valid = 1'b0;
    fab_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always #HALF_PERIOD clk = ~clk;

  // clk_axi rises at each edge of clk that follows one with s_axi_aclken high
  always @(posedge clk) begin
    core_edges++;
    if (aclken_sampled === 1'b1)
      axi_edges++;
    aclken_sampled = s_axi_aclken;
  end

  function automatic void expect_known(string name, logic [3:0] value, int width = 1);
    string bits = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      bits = {bits, $sformatf("%b", value[bit_index])};
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name] = core_edges;
        $display("x_check: %s is %s at clk edge %0d, clk_axi edge %0d", name, bits, core_edges, axi_edges);
      end
      unknown_samples[name]++;
    end
  endfunction

  // outputs are sampled between edges, then the inputs move
  always @(negedge clk) begin
    if (core_edges >= FABRIC_CYCLES)
      expect_known("fab_out_valid", fab_out_valid);
    if (core_edges >= CORE_RESET_CYCLES) begin
      expect_known("src_ready", src_ready);
      expect_known("view_valid", view_valid);
      expect_known("view_marker", view_marker, 4);
      rst_n = 1'b1;
    end
    if (axi_edges >= AXI_RESET_CYCLES) begin
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_bresp", s_axi_bresp, 2);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("s_axi_rresp", s_axi_rresp, 2);
      axi_rst_n = 1'b1;
    end
    s_axi_aclken = !s_axi_aclken;
  end

  initial begin
    wait (rst_n === 1'b1 && axi_rst_n === 1'b1);
    repeat (CYCLES_AFTER_RESETS) @(posedge clk);
    @(negedge clk);
    #(HALF_PERIOD / 2);
    foreach (unknown_samples[name])
      $display("x_check: %s unknown in %0d samples from clk edge %0d", name, unknown_samples[name], first_unknown[name]);
    $display("x_check: rst_n low for %0d clk edges, axi_rst_n low for %0d clk_axi edges, %0d samples to edge %0d, %0d unknown",
             CORE_RESET_CYCLES, AXI_RESET_CYCLES, samples, core_edges, unknown);
    if (unknown == 0)
      $display("X CHECK PASS");
    else
      $display("X CHECK FAIL");
    $finish;
  end

endmodule
