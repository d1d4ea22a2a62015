module view_aligner
  import dibr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 engine_valid,
  input  logic [VIEW_BITS-1:0] engine_data,
  input  logic [3:0]           engine_marker,
  input  logic                 engine_stall,
  input  logic                 engine_error,
  output logic                 out_ready,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [VIEW_BITS-1:0] head_data,
  output logic [3:0]           head_marker,
  output logic                 stall,
  output logic                 gap_error
);

  // out_ready register, engine input, engine output and the arrival register below
  localparam int READY_LOOP = 4;
  localparam int ENTRY_BITS = VIEW_BITS + 4;
  localparam int INDEX_BITS = 3;
  localparam int COUNT_BITS = 4;

  logic                        arrive_valid;
  logic [ENTRY_BITS-1:0]       arrive_entry;
  logic [ENTRY_BITS-1:0]       entries [ALIGN_DEPTH];
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       count_next;
  logic [READY_LOOP-2:0]       granted;
  logic [COUNT_BITS-1:0]       in_flight;

  always_ff @(posedge clk) begin
    arrive_entry <= {engine_marker, engine_data};
    stall        <= engine_stall;
    gap_error    <= engine_error;
    if (reset) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= engine_valid;
    end
  end

  // entries, each on its own gated clock
  for (genvar i = 0; i < ALIGN_DEPTH; i++) begin : gen_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(arrive_valid && write_index == INDEX_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arrive_entry;
    end

    assign entries[i] = stored;
  end

  assign count_next = count + COUNT_BITS'(arrive_valid) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      head_valid  <= 1'b0;
    end else begin
      write_index <= write_index + INDEX_BITS'(arrive_valid);
      read_index  <= read_index + INDEX_BITS'(pop);
      count       <= count_next;
      head_valid  <= count_next != '0;
    end
  end

  assign {head_marker, head_data} = entries[read_index];

  // grant only while each pair that may still arrive has an entry, not counting a pop in this cycle
  always_comb begin
    in_flight = COUNT_BITS'(out_ready);
    for (int i = 0; i < READY_LOOP - 1; i++) begin
      in_flight = in_flight + COUNT_BITS'(granted[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      granted   <= '0;
      out_ready <= 1'b0;
    end else begin
      granted   <= {granted[READY_LOOP-3:0], out_ready};
      out_ready <= count + in_flight < COUNT_BITS'(ALIGN_DEPTH);
    end
  end

endmodule
