module axi_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [15:0] s_axi_wdata,
  input  logic [1:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        write_now,
  output logic [9:0]  address,
  output logic [15:0] write_data,
  output logic [1:0]  write_strobe,
  input  logic        write_error,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic busy;
  logic read_now;
  logic accept_write;
  logic accept_read;
  logic bvalid;
  logic rvalid;

  // one transaction at a time, a write ahead of a read
  assign accept_write = !busy && !core_reset && s_axi_awvalid && s_axi_wvalid;
  assign accept_read  = !busy && !core_reset && !(s_axi_awvalid && s_axi_wvalid) && s_axi_arvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy      <= 1'b0;
      write_now <= 1'b0;
      read_now  <= 1'b0;
      bvalid    <= 1'b0;
      rvalid    <= 1'b0;
    end else begin
      write_now <= accept_write;
      read_now  <= accept_read;
      if (accept_write || accept_read) begin
        busy <= 1'b1;
      end else if ((bvalid && s_axi_bready) || (rvalid && s_axi_rready)) begin
        busy <= 1'b0;
      end
      if (write_now) begin
        bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid <= 1'b0;
      end
      if (read_now) begin
        rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // the request is held stable by the master until its ready, so it is taken one cycle early
  always_ff @(posedge clk) begin
    if (accept_write || accept_read) begin
      address <= accept_write ? s_axi_awaddr : s_axi_araddr;
    end
    if (accept_write) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (reset) begin
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
    end else begin
      if (write_now) begin
        s_axi_bresp <= write_error ? SLVERR : OKAY;
      end
      if (read_now) begin
        s_axi_rresp <= read_error ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      s_axi_rdata <= read_data;
    end
  end

  assign s_axi_awready = write_now;
  assign s_axi_wready  = write_now;
  assign s_axi_arready = read_now;

  // both fall with the reset pin itself, as AXI requires
  assign s_axi_bvalid = bvalid && axi_rst_n;
  assign s_axi_rvalid = rvalid && axi_rst_n;

endmodule
