module core_reset
  import dibr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             reset,
  output logic             port_reset,
  output logic [VIEWS-1:0] engine_rst_n
);

  // src_ready stays low for 10 cycles after rst_n rises
  localparam int PORT_HOLD = 6;

  logic                 sync_rst_n;
  logic [PORT_HOLD-1:0] hold;
  logic                 engine_reset;

  sync_cell #(
    .STAGES(3)
  ) u_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(sync_rst_n)
  );

  always_ff @(posedge clk) begin
    hold <= {hold[PORT_HOLD-2:0], !sync_rst_n};
  end

  assign reset = hold[0];

  // the ports drop straight from the synchronizer, one cycle ahead of the rest of the core
  assign port_reset = !sync_rst_n || (|hold);

  // two stages to each engine
  always_ff @(posedge clk) begin
    engine_reset <= hold[0];
    engine_rst_n <= {VIEWS{!engine_reset}};
  end

endmodule
