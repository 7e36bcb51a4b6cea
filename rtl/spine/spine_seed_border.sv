// Seed rule across one quadrant border: column 31 of the west quadrant against column 0 of the east one.
module spine_seed_border #(
  parameter bit WRAP = 1'b0             // border between quadrants 3 and 0
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             restart,

  input  logic [7:0]       west_rows_done,
  input  logic [7:0]       east_rows_done,
  input  logic [7:0][15:0] west_column,    // column 31 of the west quadrant, by row mod 8
  input  logic [7:0][15:0] east_column,    // column 0 of the east quadrant
  input  logic [7:0]       west_partial,
  input  logic [7:0]       east_partial,

  output logic             seed_valid,
  output logic             seed_east,      // 0: the seed is column 31 of the west quadrant
  output logic [15:0]      seed_energy,
  output logic [4:0]       seed_row,
  output logic             seed_parity,
  input  logic             seed_taken,

  output logic [7:0]       rows_done
);

  logic clear;

  assign clear = core_reset | restart;

  // ROW SELECT
  logic [7:0] row;
  logic [7:0] west_margin;
  logic [7:0] east_margin;
  logic       ready;
  logic [2:0] slot;
  logic [2:0] slot_up;
  logic [2:0] slot_down;
  logic       top;
  logic       bottom;

  assign west_margin = west_rows_done - row;
  assign east_margin = east_rows_done - row;
  assign ready       = ~west_margin[7] & (west_margin != 8'd0)
                     & ~east_margin[7] & (east_margin != 8'd0)
                     & ~seed_valid;
  assign slot        = row[2:0];
  assign slot_up     = row[2:0] - 3'd1;
  assign slot_down   = row[2:0] + 3'd1;
  assign top         = (row[4:0] == 5'd0);
  assign bottom      = (row[4:0] == 5'd31);

  // RULE
  // Rows above come first in scan order and rows below after; in the same row the lower
  // quadrant number comes first, so on the wrap border quadrant 0's cell precedes.
  logic [15:0] west;
  logic [15:0] west_up;
  logic [15:0] west_down;
  logic [15:0] east;
  logic [15:0] east_up;
  logic [15:0] east_down;
  logic        west_beats_east;
  logic        east_beats_west;
  logic        west_seed;
  logic        east_seed;

  always_comb begin
    west      = west_column[slot];
    east      = east_column[slot];
    west_up   = top ? 16'd0 : west_column[slot_up];
    east_up   = top ? 16'd0 : east_column[slot_up];
    west_down = bottom ? 16'd0 : west_column[slot_down];
    east_down = bottom ? 16'd0 : east_column[slot_down];

    west_beats_east = WRAP ? (west > east) : (west >= east);
    east_beats_west = WRAP ? (east >= west) : (east > west);

    west_seed = west_partial[slot] & (west > east_up) & (west >= east_down) & west_beats_east;
    east_seed = east_partial[slot] & (east > west_up) & (east >= west_down) & east_beats_west;
  end

  // PROGRESS
  always_ff @(posedge clk) begin
    if (clear) begin
      row        <= '0;
      rows_done  <= '0;
      seed_valid <= 1'b0;
    end else begin
      if (ready) begin
        row <= row + 8'd1;
      end
      if (ready && (west_seed || east_seed)) begin
        seed_valid <= 1'b1;
      end else if (seed_taken) begin
        seed_valid <= 1'b0;
      end
      if ((ready && !west_seed && !east_seed) || (seed_valid && seed_taken)) begin
        rows_done <= rows_done + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      seed_east   <= east_seed;
      seed_energy <= east_seed ? east : west;
      seed_row    <= row[4:0];
      seed_parity <= row[5];
    end
  end

endmodule
