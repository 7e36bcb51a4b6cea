// Seed finder of one quadrant: four cells a beat, one cell behind the stream, against the rows above and below.
module spine_seed_finder (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        restart,
  input  logic [15:0] seed_threshold,

  input  logic        next_load,
  input  logic [63:0] word_cur,
  input  logic [63:0] word_above,
  input  logic [5:0]  word_row,
  input  logic [2:0]  word_index,
  input  logic        word_flush,

  output logic [1:0]  seed_valid,        // interior seeds of one step, lower column first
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
  // A step runs in the cycle after a word reaches the row buffer's output registers. It
  // decides cells 4b-1 to 4b+2 of the upper row, and on word 7 also cell 31, whose right
  // neighbour lies outside the quadrant. The last cell of each word is kept for the next
  // step, and compares between cells of the previous word, made on the previous step, are
  // kept as flags.
  logic        step;
  logic [15:0] previous_cur;
  logic [15:0] previous_above;

  always_ff @(posedge clk) begin
    if (clear) begin
      step <= 1'b0;
    end else begin
      step <= next_load;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      previous_cur   <= word_cur[63:48];
      previous_above <= word_above[63:48];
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
      row_open <= (word_index != 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (!row_open && !(step && word_index != 3'd7)) begin
      threshold <= seed_threshold;
    end
  end

  // OPERANDS
  // Index k is column 4b-2+k; columns left of the quadrant read as 0, and so does column 32.
  // Index 0 is seen only through the kept flags.
  logic              first;
  logic              final_word;
  logic [5:1][15:0]  cur;
  logic [5:1][15:0]  above;
  logic [4:0]        base;               // column of index 1

  assign first      = (word_index == 3'd0);
  assign final_word = (word_index == 3'd7);
  assign base       = {word_index, 2'b00} - 5'd1;

  always_comb begin
    cur[1]   = first ? 16'd0 : previous_cur;
    above[1] = first ? 16'd0 : previous_above;
    for (int i = 0; i < 4; i++) begin
      cur[i + 2]   = word_cur[16 * i +: 16];
      above[i + 2] = word_above[16 * i +: 16];
    end
  end

  // COMPARISONS
  // Cells of the upper row come before the lower row in scan order, and within a row the
  // lower column comes first. One compare serves both cells of each pair. Lane 4 is
  // column 31, decided on word 7 only.
  logic [31:0]     above_flag;
  logic [5:0][2:0] below_beats;     // below_beats[k][d]: cur[k] > above[k - 1 + d]
  logic [4:0]      right_beats;     // right_beats[i]: above[i + 1] > above[i]
  logic [4:0]      new_flag;
  logic [4:0]      found;
  logic [4:0]      live;
  logic [3:0]      kept;            // right_beats[4], below_beats[4][2], [5][0] and [5][1] of the last step

  always_comb begin
    for (int k = 1; k < 6; k++) begin
      for (int d = 0; d < 3; d++) begin
        if (k - 1 + d >= 1 && k - 1 + d <= 5 && !(k == 1 && d < 2)) begin
          below_beats[k][d] = cur[k] > above[k - 1 + d];
        end else begin
          below_beats[k][d] = 1'b0;
        end
      end
    end
    for (int i = 1; i < 5; i++) begin
      right_beats[i] = above[i + 1] > above[i];
    end
    below_beats[0]    = {~first & kept[1], 2'b00};
    below_beats[1][0] = ~first & kept[2];
    below_beats[1][1] = ~first & kept[3];
    right_beats[0]    = ~first & kept[0];

    for (int i = 0; i < 4; i++) begin
      new_flag[i] = &below_beats[i + 1];
      found[i] = (above[i + 1] > threshold)
               & above_flag[base + 5'(i)]
               & right_beats[i]
               & ~right_beats[i + 1]
               & ~below_beats[i][2]
               & ~below_beats[i + 1][1]
               & ~below_beats[i + 2][0];
    end
    new_flag[4] = below_beats[5][0] & below_beats[5][1] & (cur[5] != 16'd0);
    found[4] = (above[5] > threshold)
             & above_flag[31]
             & right_beats[4]
             & ~below_beats[4][2]
             & ~below_beats[5][1];

    live = {final_word, 3'b111, ~first};
  end

  always_ff @(posedge clk) begin
    if (step) begin
      kept <= {below_beats[5][1], below_beats[5][0], below_beats[4][2], right_beats[4]};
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
        if (live[i]) begin
          above_flag[base + 5'(i)] <= word_flush | new_flag[i];
        end
      end
      if (live[4]) begin
        above_flag[31] <= word_flush | new_flag[4];
      end
    end
  end

  // INTERIOR SEEDS
  // Two seeds of one step are never neighbours, so a step holds at most two. Columns 0
  // and 31 go to the borders.
  logic [3:0]      interior;
  logic [1:0]      pick_valid;
  logic [1:0][1:0] pick;

  always_comb begin
    interior = found[3:0];
    if (first) begin
      interior[1:0] = 2'b00;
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
      seed_row    <= word_row[4:0];
      seed_parity <= word_row[5];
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
        partial_first[word_row[2:0]] <= found[1];
      end
      if (final_word) begin
        partial_last[word_row[2:0]] <= found[4];
        rows_done <= rows_done + 8'd1;
      end
    end
  end

endmodule
