// Seed finder of one quadrant: four cells a beat, one word behind the stream, against the rows above and below.
module spine_seed_finder (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        restart,
  input  logic [15:0] seed_threshold,

  input  logic        next_load,
  input  logic [2:0]  next_word,
  input  logic [63:0] word_cur,
  input  logic [63:0] word_above,
  input  logic [5:0]  word_row,
  input  logic [2:0]  word_index,
  input  logic        word_flush,

  output logic [1:0]  seed_valid,        // interior seeds of one word, lower column first
  output logic [1:0][15:0] seed_energy,
  output logic [1:0][4:0]  seed_column,
  output logic [4:0]  seed_row,
  output logic        seed_parity,

  output logic [7:0]  partial_first,     // column 0 against its own quadrant, by row mod 8
  output logic [7:0]  partial_last,      // column 31
  output logic [7:0]  rows_done          // rows finished here, border columns aside
);

  logic clear;

  assign clear = core_reset | restart;

  // WINDOW
  // Centre word b sits in the middle slot; slot 2 is the row buffer's output register.
  logic [63:0] centre_cur;
  logic [63:0] centre_above;
  logic [5:0]  centre_row;
  logic [2:0]  centre_word;
  logic        centre_flush;
  logic [15:0] left_cur;
  logic [15:0] left_above;
  logic        step;
  logic        tail_due;

  always_ff @(posedge clk) begin
    if (clear) begin
      step     <= 1'b0;
      tail_due <= 1'b0;
    end else begin
      step     <= (next_load & (next_word != 3'd0)) | tail_due;
      tail_due <= next_load & (next_word == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (next_load || tail_due) begin
      left_cur     <= centre_cur[63:48];
      left_above   <= centre_above[63:48];
      centre_cur   <= word_cur;
      centre_above <= word_above;
      centre_row   <= word_row;
      centre_word  <= word_index;
      centre_flush <= word_flush;
    end
  end

  // THRESHOLD
  // The threshold is taken between rows, so one row never mixes two values.
  logic        row_open;
  logic [15:0] threshold;

  always_ff @(posedge clk) begin
    if (clear) begin
      row_open <= 1'b0;
    end else if (step) begin
      row_open <= (centre_word != 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (!row_open && !(step && centre_word != 3'd7)) begin
      threshold <= seed_threshold;
    end
  end

  // OPERANDS
  // Index 0 is column 4b-1 and index 5 is column 4b+4; beyond the quadrant they read as 0.
  logic              first;
  logic              final_word;
  logic [5:0][15:0]  cur;
  logic [5:0][15:0]  above;

  assign first      = (centre_word == 3'd0);
  assign final_word = (centre_word == 3'd7);

  always_comb begin
    cur[0]   = first ? 16'd0 : left_cur;
    above[0] = first ? 16'd0 : left_above;
    for (int i = 0; i < 4; i++) begin
      cur[i + 1]   = centre_cur[16 * i +: 16];
      above[i + 1] = centre_above[16 * i +: 16];
    end
    cur[5]   = final_word ? 16'd0 : word_cur[15:0];
    above[5] = final_word ? 16'd0 : word_above[15:0];
  end

  // COMPARISONS
  // Cells of the upper row come before the lower row in scan order, and within a row the
  // lower column comes first. One compare serves both cells of each pair.
  logic [31:0] above_flag;
  logic [5:0][2:0] below_beats;     // below_beats[k][d]: cur[k] > above[k - 1 + d]
  logic [4:0] right_beats;          // right_beats[i]: above[i + 1] > above[i]
  logic [3:0] new_flag;
  logic [3:0] found;
  logic [4:0] base;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int d = 0; d < 3; d++) begin
        if (k - 1 + d >= 0 && k - 1 + d <= 5) begin
          below_beats[k][d] = cur[k] > above[k - 1 + d];
        end else begin
          below_beats[k][d] = 1'b0;
        end
      end
    end
    for (int i = 0; i < 5; i++) begin
      right_beats[i] = above[i + 1] > above[i];
    end

    base = {centre_word, 2'b00};
    for (int i = 1; i < 5; i++) begin
      new_flag[i - 1] = &below_beats[i];
      found[i - 1] = (above[i] > threshold)
                   & above_flag[base + 5'(i - 1)]
                   & right_beats[i - 1]
                   & ~right_beats[i]
                   & ~below_beats[i - 1][2]
                   & ~below_beats[i][1]
                   & ~below_beats[i + 1][0];
    end
  end

  // ABOVE FLAGS
  // above_flag holds each cell's result against the row above until its row below arrives.
  // The closing pass of row 31 sets them for row 0 of the next event, which has no row above.
  always_ff @(posedge clk) begin
    if (clear) begin
      above_flag <= '1;
    end else if (step) begin
      for (int i = 0; i < 4; i++) begin
        above_flag[base + 5'(i)] <= centre_flush | new_flag[i];
      end
    end
  end

  // INTERIOR SEEDS
  // Two seeds of one word are never neighbours, so a word holds at most two.
  logic [3:0] interior;
  logic [1:0] pick_valid;
  logic [1:0][1:0] pick;

  always_comb begin
    interior = found;
    if (first) begin
      interior[0] = 1'b0;
    end
    if (final_word) begin
      interior[3] = 1'b0;
    end
    pick_valid = '0;
    pick       = '0;
    for (int i = 3; i >= 0; i--) begin
      if (interior[i]) begin
        pick[1]       = pick[0];
        pick_valid[1] = pick_valid[0];
        pick[0]       = 2'(i);
        pick_valid[0] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      seed_valid <= '0;
    end else begin
      seed_valid <= step ? pick_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      for (int s = 0; s < 2; s++) begin
        seed_energy[s] <= above[pick[s] + 3'd1];
        seed_column[s] <= base + {3'd0, pick[s]};
      end
      seed_row    <= centre_row[4:0];
      seed_parity <= centre_row[5];
    end
  end

  // BORDER PARTIALS AND PROGRESS
  always_ff @(posedge clk) begin
    if (clear) begin
      partial_first <= '0;
      partial_last  <= '0;
      rows_done     <= '0;
    end else if (step) begin
      if (first) begin
        partial_first[centre_row[2:0]] <= found[0];
      end
      if (final_word) begin
        partial_last[centre_row[2:0]] <= found[3];
        rows_done <= rows_done + 8'd1;
      end
    end
  end

endmodule
