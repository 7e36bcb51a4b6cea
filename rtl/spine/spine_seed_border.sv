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
  // One read a side: row r+1 while deciding row r, and it is row r's value at the next
  // step. Row 32 of an event is not there when row 31 is decided, so the first row of each
  // event takes a cycle of its own to load.
  logic [7:0]  row;
  logic [7:0]  west_margin;
  logic [7:0]  east_margin;
  logic        ready;
  logic        primed;             // west and east hold the values of row
  logic        load;
  logic        decide;
  logic [2:0]  slot;
  logic [2:0]  read_slot;
  logic        bottom;
  logic [15:0] west_read;
  logic [15:0] east_read;

  assign west_margin = west_rows_done - row;
  assign east_margin = east_rows_done - row;
  assign ready       = ~west_margin[7] & (west_margin != 8'd0)
                     & ~east_margin[7] & (east_margin != 8'd0)
                     & ~seed_valid;
  assign load        = ready & ~primed;
  assign decide      = ready & primed;
  assign slot        = row[2:0];
  assign read_slot   = primed ? row[2:0] + 3'd1 : row[2:0];
  assign bottom      = (row[4:0] == 5'd31);
  assign west_read   = west_column[read_slot];
  assign east_read   = east_column[read_slot];

  // RULE
  // Rows above come first in scan order and rows below after; in the same row the lower
  // quadrant number comes first, so on the wrap border quadrant 0's cell precedes. Each
  // compare between a row and the row below also decides the next row against this one,
  // so those two results are kept. A seed exceeds the threshold, so against the zeros
  // above row 0 it always wins.
  logic [15:0] west;
  logic [15:0] east;
  logic [15:0] west_down;
  logic [15:0] east_down;
  logic        west_first;
  logic        west_holds_down;
  logic        east_holds_down;
  logic        west_over_up;       // west cell of this row against the east cell above
  logic        east_over_up;
  logic        west_seed;
  logic        east_seed;

  always_comb begin
    west_down = bottom ? 16'd0 : west_read;
    east_down = bottom ? 16'd0 : east_read;

    west_first      = WRAP ? (west > east) : (west >= east);
    west_holds_down = west >= east_down;
    east_holds_down = east >= west_down;

    west_seed = west_partial[slot] & west_over_up & west_holds_down & west_first;
    east_seed = east_partial[slot] & east_over_up & east_holds_down & ~west_first;
  end

  // PROGRESS
  always_ff @(posedge clk) begin
    if (clear) begin
      row          <= '0;
      primed       <= 1'b0;
      rows_done    <= '0;
      seed_valid   <= 1'b0;
      west_over_up <= 1'b1;
      east_over_up <= 1'b1;
    end else begin
      if (load) begin
        primed <= 1'b1;
      end
      if (decide) begin
        row          <= row + 8'd1;
        primed       <= ~bottom;
        west_over_up <= bottom | ~east_holds_down;
        east_over_up <= bottom | ~west_holds_down;
      end
      if (decide && (west_seed || east_seed)) begin
        seed_valid <= 1'b1;
      end else if (seed_taken) begin
        seed_valid <= 1'b0;
      end
      if ((decide && !west_seed && !east_seed) || (seed_valid && seed_taken)) begin
        rows_done <= rows_done + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load || decide) begin
      west <= west_read;
      east <= east_read;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      seed_east   <= east_seed;
      seed_energy <= east_seed ? east : west;
      seed_row    <= row[4:0];
      seed_parity <= row[5];
    end
  end

endmodule
