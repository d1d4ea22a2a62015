// The read side of the engine (read, fill, output) with the mutant or without. Each macro's read
// register loads a word that both copies share; the word stands for whatever the memory holds at
// the address, which is the same in both copies. Everything the rest of the engine sees is compared,
// all but the mutated enable, which reaches only its macro.
module read_enable_path
  import dibr_pkg::*;
#(
  parameter bit MUTANT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [12:0]           written_through,
  input  logic [4:0]            lines_written,
  input  logic [4:0]            lines_pushed,
  input  logic [8:0]            line_width,
  input  logic                  line_sof,
  input  logic                  line_eof,
  input  logic [8:0]            next_line_width,
  input  logic [1:0]            bitmap_bits,
  input  logic [3:0][63:0]      color_word,
  input  logic [3:0][63:0]      depth_word,
  input  logic                  search_found0,
  input  logic [4:0]            search_index0,
  input  logic                  search_found1,
  input  logic [4:0]            search_index1,
  input  logic [COLOR_BITS-1:0] fetch_color0,
  input  logic [DEPTH_BITS-1:0] fetch_depth0,
  input  logic [COLOR_BITS-1:0] fetch_color1,
  input  logic [DEPTH_BITS-1:0] fetch_depth1,
  input  logic                  ready,
  output logic [3:0]            line_slot,
  output logic [3:0]            next_line_slot,
  output logic                  read_go,
  output logic [12:0]           oldest_unread,
  output logic [8:0]            bitmap_index,
  output logic [3:0]            color_read_enable,
  output logic [6:0]            color_read_address,
  output logic [3:0]            depth_read_enable,
  output logic [5:0]            depth_read_address,
  output logic                  arrival,
  output logic [12:1]           arrival_pair,
  output logic                  arrival_written0,
  output logic                  shift,
  output logic [4:0]            fetch_index0,
  output logic [4:0]            fetch_index1,
  output logic                  out_valid,
  output logic [VIEW_BITS-1:0]  out_data,
  output logic [3:0]            out_marker
);

  logic                  credit;
  logic                  credit_pair;
  logic [3:0][63:0]      color_read_data;
  logic [3:0][63:0]      depth_read_data;
  logic [3:0]            arrival_marker;
  logic                  arrival_written1;
  logic [COLOR_BITS-1:0] arrival_color0;
  logic [COLOR_BITS-1:0] arrival_color1;
  logic [DEPTH_BITS-1:0] arrival_depth0;
  logic [DEPTH_BITS-1:0] arrival_depth1;
  logic                  flush_emit;
  logic                  unused_credit;
  logic                  result_valid;
  logic [VIEW_BITS-1:0]  result_data;
  logic [3:0]            result_marker;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (color_read_enable[b]) color_read_data[b] <= color_word[b];
      if (depth_read_enable[b]) depth_read_data[b] <= depth_word[b];
    end
  end

  if (MUTANT) begin : g_mutant
    engine_read_mutant u_read (.*);
  end else begin : g_original
    engine_read u_read (.*);
  end

  engine_fill u_fill (.*);

  engine_output u_output (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .push(result_valid), .push_data(result_data),
    .push_marker(result_marker), .read_go(read_go), .flush_emit(flush_emit), .unused_credit(unused_credit),
    .credit(credit), .credit_pair(credit_pair), .ready(ready), .out_valid(out_valid), .out_data(out_data),
    .out_marker(out_marker)
  );

endmodule

module read_enable_miter
  import dibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [12:0]           written_through,
  input  logic [4:0]            lines_written,
  input  logic [4:0]            lines_pushed,
  input  logic [8:0]            line_width,
  input  logic                  line_sof,
  input  logic                  line_eof,
  input  logic [8:0]            next_line_width,
  input  logic [1:0]            bitmap_bits,
  input  logic [3:0][63:0]      color_word,
  input  logic [3:0][63:0]      depth_word,
  input  logic                  search_found0,
  input  logic [4:0]            search_index0,
  input  logic                  search_found1,
  input  logic [4:0]            search_index1,
  input  logic [COLOR_BITS-1:0] fetch_color0,
  input  logic [DEPTH_BITS-1:0] fetch_depth0,
  input  logic [COLOR_BITS-1:0] fetch_color1,
  input  logic [DEPTH_BITS-1:0] fetch_depth1,
  input  logic                  ready
);

  typedef struct packed {
    logic [3:0]           line_slot;
    logic [3:0]           next_line_slot;
    logic                 read_go;
    logic [12:0]          oldest_unread;
    logic [8:0]           bitmap_index;
    logic [3:0]           color_read_enable;
    logic [6:0]           color_read_address;
    logic [3:0]           depth_read_enable;
    logic [5:0]           depth_read_address;
    logic                 arrival;
    logic [12:1]          arrival_pair;
    logic                 arrival_written0;
    logic                 shift;
    logic [4:0]           fetch_index0;
    logic [4:0]           fetch_index1;
    logic                 out_valid;
    logic [VIEW_BITS-1:0] out_data;
    logic [3:0]           out_marker;
  } seen_t;

  seen_t gold;
  seen_t gate;

  read_enable_path #(.MUTANT(0)) u_gold (
    .clk, .rst_n, .scan_en, .written_through, .lines_written, .lines_pushed, .line_width, .line_sof, .line_eof,
    .next_line_width, .bitmap_bits, .color_word, .depth_word, .search_found0, .search_index0, .search_found1,
    .search_index1, .fetch_color0, .fetch_depth0, .fetch_color1, .fetch_depth1, .ready,
    .line_slot(gold.line_slot), .next_line_slot(gold.next_line_slot), .read_go(gold.read_go),
    .oldest_unread(gold.oldest_unread), .bitmap_index(gold.bitmap_index), .color_read_enable(gold.color_read_enable),
    .color_read_address(gold.color_read_address), .depth_read_enable(gold.depth_read_enable),
    .depth_read_address(gold.depth_read_address), .arrival(gold.arrival), .arrival_pair(gold.arrival_pair),
    .arrival_written0(gold.arrival_written0), .shift(gold.shift), .fetch_index0(gold.fetch_index0),
    .fetch_index1(gold.fetch_index1), .out_valid(gold.out_valid), .out_data(gold.out_data), .out_marker(gold.out_marker)
  );

  read_enable_path #(.MUTANT(1)) u_gate (
    .clk, .rst_n, .scan_en, .written_through, .lines_written, .lines_pushed, .line_width, .line_sof, .line_eof,
    .next_line_width, .bitmap_bits, .color_word, .depth_word, .search_found0, .search_index0, .search_found1,
    .search_index1, .fetch_color0, .fetch_depth0, .fetch_color1, .fetch_depth1, .ready,
    .line_slot(gate.line_slot), .next_line_slot(gate.next_line_slot), .read_go(gate.read_go),
    .oldest_unread(gate.oldest_unread), .bitmap_index(gate.bitmap_index), .color_read_enable(gate.color_read_enable),
    .color_read_address(gate.color_read_address), .depth_read_enable(gate.depth_read_enable),
    .depth_read_address(gate.depth_read_address), .arrival(gate.arrival), .arrival_pair(gate.arrival_pair),
    .arrival_written0(gate.arrival_written0), .shift(gate.shift), .fetch_index0(gate.fetch_index0),
    .fetch_index1(gate.fetch_index1), .out_valid(gate.out_valid), .out_data(gate.out_data), .out_marker(gate.out_marker)
  );

  // the mutated enable is left out
  seen_t gold_seen;
  seen_t gate_seen;

  always_comb begin
    gold_seen = gold;
    gate_seen = gate;
    gold_seen.color_read_enable[1] = 1'b0;
    gate_seen.color_read_enable[1] = 1'b0;
  end

  always_comb begin
    assert (gold_seen == gate_seen);
  end

endmodule
