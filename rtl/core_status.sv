module core_status
  import dibr_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             throttled,
  input  logic [VIEWS-1:0] stall,
  input  logic [VIEWS-1:0] gap_error,
  input  logic             src_marker_error,
  input  logic             align_marker_error,
  input  logic             in_frame,
  input  logic [9:0]       select,
  input  logic             clear_toggle,
  input  logic [15:0]      clear_mask,
  output logic [31:0]      status_word
);

  logic                  clear_seen;
  logic [15:0]           clear;
  logic [15:0]           error_event;
  logic [15:0]           error_flags;
  logic [31:0]           throttle_count;
  logic [VIEWS-1:0][31:0] stall_count;
  logic [31:0]           selected;

  // one pulse for each clear written in the clk_axi domain
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear = (clear_toggle != clear_seen) ? clear_mask : 16'h0000;

  // sticky errors, an event in the cycle of a clear sets its flag again
  assign error_event = {gap_error, 6'b000000, align_marker_error, src_marker_error};

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= 16'h0000;
    end else begin
      error_flags <= (error_flags & ~clear) | error_event;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      throttle_count <= 32'h0;
      stall_count    <= '0;
    end else begin
      throttle_count <= throttle_count + 32'(throttled);
      for (int n = 0; n < VIEWS; n++) begin
        stall_count[n] <= stall_count[n] + 32'(stall[n]);
      end
    end
  end

  // read selection by word address, sampled every cycle for the clk_axi domain
  always_comb begin
    selected = 32'h0;
    case (select)
      10'h004: selected = {30'h0, reset, in_frame};
      10'h005: selected = {16'h0, error_flags};
      10'h006: selected = throttle_count;
      default: begin
        if (select[9:6] == 4'h1 && select[5] == 1'b0 && select[1:0] == 2'b11) begin
          selected = stall_count[select[4:2]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    status_word <= selected;
  end

endmodule
