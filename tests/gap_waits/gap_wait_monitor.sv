// counts the cycles in which a gap waits for an entry, or is parked until one is freed
module gap_wait_monitor (
  input logic clk,
  input logic rst_n,
  input logic table_wait,
  input logic parked
);

  longint unsigned waits;
  longint unsigned wait_cycles;
  longint unsigned longest;
  longint unsigned current;
  logic            was_waiting;
  longint unsigned parks;
  longint unsigned parked_cycles;
  logic            was_parked;

  initial begin
    waits       = 0;
    wait_cycles = 0;
    longest     = 0;
    current     = 0;
    was_waiting = 1'b0;
    parks         = 0;
    parked_cycles = 0;
    was_parked    = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && table_wait === 1'b1) begin
      wait_cycles++;
      current = was_waiting ? current + 1 : 1;
      if (!was_waiting) waits++;
      if (current > longest) longest = current;
      was_waiting = 1'b1;
    end else begin
      was_waiting = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && parked === 1'b1) begin
      parked_cycles++;
      if (!was_parked) parks++;
      was_parked = 1'b1;
    end else begin
      was_parked = 1'b0;
    end
  end

  final $display("GAP_WAITS %m waits %0d cycles %0d longest %0d parks %0d cycles %0d", waits, wait_cycles, longest,
                 parks, parked_cycles);

endmodule

bind engine_gap_table gap_wait_monitor u_gap_wait_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .table_wait(table_wait),
  .parked    (parked)
);
