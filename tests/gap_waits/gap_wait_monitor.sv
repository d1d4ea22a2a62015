// counts the cycles in which a gap waits for an entry that earlier lines hold
module gap_wait_monitor (
  input logic clk,
  input logic rst_n,
  input logic table_wait
);

  longint unsigned waits;
  longint unsigned wait_cycles;
  longint unsigned longest;
  longint unsigned current;
  logic            was_waiting;

  initial begin
    waits       = 0;
    wait_cycles = 0;
    longest     = 0;
    current     = 0;
    was_waiting = 1'b0;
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

  final $display("GAP_WAITS %m waits %0d cycles %0d longest %0d", waits, wait_cycles, longest);

endmodule

bind engine_gap_table gap_wait_monitor u_gap_wait_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .table_wait(table_wait)
);
