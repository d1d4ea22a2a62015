module engine_read
  import dibr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [12:0]           written_through,
  input  logic [4:0]            lines_written,
  input  logic [4:0]            lines_pushed,
  output logic [3:0]            line_slot,
  input  logic [8:0]            line_width,
  input  logic                  line_sof,
  input  logic                  line_eof,
  output logic [3:0]            next_line_slot,
  input  logic [8:0]            next_line_width,
  input  logic                  credit,
  input  logic                  room,
  input  logic                  scan_own,
  input  logic                  parked,
  input  logic [12:0]           parked_start,
  output logic                  read_want,
  output logic                  read_go,
  output logic                  read_credit,
  output logic [12:0]           oldest_unread,
  output logic [8:0]            bitmap_index,
  input  logic [1:0]            bitmap_bits,
  output logic [3:0]            color_read_enable,
  output logic [6:0]            color_read_address,
  input  logic [3:0][63:0]      color_read_data,
  output logic [3:0]            depth_read_enable,
  output logic [5:0]            depth_read_address,
  input  logic [3:0][63:0]      depth_read_data,
  output logic                  arrival,
  output logic [12:1]           arrival_pair,
  output logic [3:0]            arrival_marker,
  output logic                  arrival_written0,
  output logic                  arrival_written1,
  output logic [COLOR_BITS-1:0] arrival_color0,
  output logic [COLOR_BITS-1:0] arrival_color1,
  output logic [DEPTH_BITS-1:0] arrival_depth0,
  output logic [DEPTH_BITS-1:0] arrival_depth1
);

  // a position is final once the pixel this far beyond it is written
  localparam int REACH = MAX_DISPARITY + 1;

  logic [4:0]  line_index;
  logic [4:0]  next_line_index;
  logic [12:0] position;
  logic [12:0] line_end;
  logic        line_known;
  logic        line_first;
  logic [12:0] next_position;
  logic [12:0] margin;
  logic        line_done;
  logic        final_pair;
  logic        last_pair;
  logic [1:0]  bank;
  logic [12:0] from_parked;
  logic        before_parked;

  logic        read_valid;
  logic [1:0]  read_bank;
  logic        read_upper;

  // the depth word of a pair also holds the pair eight positions on, so both must be final
  assign margin        = written_through - (position | 13'd9);
  assign line_done     = lines_written != line_index;
  assign final_pair    = line_done || $signed(margin) >= 13'(REACH);
  // no pair is read whose search could need a gap that has not yet been recorded
  assign from_parked   = (position | 13'd1) - parked_start;
  assign before_parked = parked && !from_parked[12];

  // a cycle in which the gap table's scan has the bitmap's read port reads nothing
  assign read_want     = line_known && (credit || room) && final_pair && !before_parked;
  assign read_go       = read_want && !scan_own;
  assign read_credit   = read_go && !room;
  assign next_position = position + 13'd2;
  assign last_pair     = next_position == line_end;
  assign next_line_index = line_index + 1'b1;
  assign line_slot       = line_index[3:0];
  assign next_line_slot  = next_line_index[3:0];
  assign bank          = position[2:1];

  // depth words of a group of 16 are read again for the pairs 8 positions on, so the oldest
  // unfinished word starts the group in its lower half and lies 8 positions back in the upper half
  assign oldest_unread = {position[12:4], 1'b0, position[3] ? position[2:0] : 3'b000};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position   <= '0;
      line_index <= '0;
      line_known <= 1'b0;
      line_first <= 1'b1;
    end else if (read_go) begin
      position   <= next_position;
      line_first <= last_pair;
      if (last_pair) begin
        line_index <= next_line_index;
        line_known <= lines_pushed != next_line_index;
        line_end   <= line_end + {next_line_width, 4'b0000};
      end
    end else if (!line_known && lines_pushed != line_index) begin
      line_known <= 1'b1;
      line_end   <= position + {line_width, 4'b0000};
    end
  end

  // memory and bitmap reads
  assign bitmap_index       = position[9:1];
  assign color_read_address = position[9:3];
  assign depth_read_address = position[9:4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      color_read_enable[b] = read_go && bank == 2'(b);
      depth_read_enable[b] = read_go && bank == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_bank        <= bank;
      read_upper       <= position[3];
      arrival_pair     <= position[12:1];
      arrival_written0 <= bitmap_bits[0];
      arrival_written1 <= bitmap_bits[1];
      arrival_marker   <= {line_eof && last_pair, line_sof && line_first, last_pair, line_first};
    end
  end

  // lanes of the returned words
  assign arrival        = read_valid;
  assign arrival_color0 = color_read_data[read_bank][COLOR_BITS-1:0];
  assign arrival_color1 = color_read_data[read_bank][2*COLOR_BITS-1:COLOR_BITS];
  assign arrival_depth0 = depth_read_data[read_bank][DEPTH_BITS*{read_upper, 1'b0} +: DEPTH_BITS];
  assign arrival_depth1 = depth_read_data[read_bank][DEPTH_BITS*{read_upper, 1'b1} +: DEPTH_BITS];

endmodule
