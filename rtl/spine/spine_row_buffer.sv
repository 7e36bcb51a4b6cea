// Row buffer of one quadrant: the last eight rows in a 64x64 macro, border columns in flops, BIST collar.
module spine_row_buffer (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              restart,

  input  logic              beat_valid,
  input  logic [63:0]       beat_data,
  input  logic [5:0]        beat_row,
  input  logic [2:0]        beat_word,
  input  logic              next_valid,     // the beat one stage ahead, for the read
  input  logic [5:0]        next_row,
  input  logic [2:0]        next_word,

  input  logic              bist_mode,
  input  logic              bist_clear,
  input  logic [8:0]        bist_cmd,
  input  logic              bist_inject,
  output logic              bist_fail,

  output logic              next_load,      // a word enters the output registers at the next edge
  output logic [63:0]       word_cur,       // row r, zero for the closing pass of row 31
  output logic [63:0]       word_above,     // row r-1, the capture register
  output logic [5:0]        word_row,       // row of word_above, event parity in bit 5
  output logic [2:0]        word_index,
  output logic              word_flush,

  output logic [7:0][15:0]  column_first,   // column 0 of the buffered rows, by row mod 8
  output logic [7:0][15:0]  column_last     // column 31
);

  logic clear;

  assign clear = core_reset | restart;

  // CLOSING PASS
  // After word 7 of row 31 the finder reads row 31 once more and compares it against zeros.
  // Row 0 of the next event needs no reads, so these eight reads never meet a beat's read.
  logic       flush_start;
  logic       flush_active;
  logic [2:0] flush_word;
  logic [5:0] flush_row;

  assign flush_start = next_valid & (next_row[4:0] == 5'd31) & (next_word == 3'd7);

  always_ff @(posedge clk) begin
    if (clear) begin
      flush_active <= 1'b0;
      flush_word   <= '0;
    end else if (flush_start) begin
      flush_active <= 1'b1;
      flush_word   <= '0;
    end else if (flush_active) begin
      flush_word   <= flush_word + 3'd1;
      flush_active <= (flush_word != 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (flush_start) begin
      flush_row <= next_row;
    end
  end

  // FUNCTIONAL PINS
  // The read of word (r-1, b) leaves with the beat (r, b) still one stage ahead of the
  // write, so the word read and the beat written meet the window together.
  logic       read_beat;
  logic       function_read;
  logic [5:0] function_read_address;

  assign read_beat             = next_valid & (next_row[4:0] != 5'd0);
  assign function_read         = read_beat | flush_active;
  assign function_read_address = flush_active ? {3'd7, flush_word} : {next_row[2:0] - 3'd1, next_word};

  // BIST MUX AND PIN REGISTERS
  logic        pin_write_enable;
  logic [5:0]  pin_write_address;
  logic [63:0] pin_write_data;
  logic        pin_read_enable;
  logic [5:0]  pin_read_address;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pin_write_enable <= 1'b0;
      pin_read_enable  <= 1'b0;
    end else if (bist_mode) begin
      pin_write_enable <= bist_cmd[0];
      pin_read_enable  <= bist_cmd[1];
    end else begin
      pin_write_enable <= beat_valid;
      pin_read_enable  <= function_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_mode) begin
      pin_write_address <= bist_cmd[7:2];
      pin_read_address  <= bist_cmd[7:2];
      pin_write_data    <= {64{bist_cmd[8]}} ^ {63'd0, bist_inject};
    end else begin
      pin_write_address <= {beat_row[2:0], beat_word};
      pin_read_address  <= function_read_address;
      pin_write_data    <= beat_data;
    end
  end

  gem_regfile #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_macro (
    .clk           (clk),
    .read_enable   (pin_read_enable),
    .read_address  (pin_read_address),
    .read_data     (read_data),
    .write_enable  (pin_write_enable),
    .write_address (pin_write_address),
    .write_data    (pin_write_data),
    .write_mask    ({64{1'b1}})
  );

  // WORD PIPELINE
  // Stage 0 lines up with the read pin registers, stage 1 with the macro access; the window
  // word (from the write pin register) and the capture register load together.
  logic       stage0_valid;
  logic       stage0_flush;
  logic [5:0] stage0_row;
  logic [2:0] stage0_word;
  logic       stage1_valid;
  logic       stage1_flush;
  logic [5:0] stage1_row;
  logic [2:0] stage1_word;
  logic       read_returning;

  always_ff @(posedge clk) begin
    if (clear || bist_mode) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      stage0_valid <= function_read;
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_returning <= 1'b0;
    end else begin
      read_returning <= pin_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    stage0_flush <= flush_active;
    stage0_row   <= flush_active ? flush_row : next_row - 6'd1;
    stage0_word  <= flush_active ? flush_word : next_word;
    stage1_flush <= stage0_flush;
    stage1_row   <= stage0_row;
    stage1_word  <= stage0_word;
  end

  assign next_load = stage1_valid;

  always_ff @(posedge clk) begin
    if (read_returning) begin
      word_above <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      word_cur   <= stage1_flush ? 64'd0 : pin_write_data;
      word_row   <= stage1_row;
      word_index <= stage1_word;
      word_flush <= stage1_flush;
    end
  end

  // BORDER COLUMNS
  always_ff @(posedge clk) begin
    if (beat_valid && beat_word == 3'd0) begin
      column_first[beat_row[2:0]] <= beat_data[15:0];
    end
    if (beat_valid && beat_word == 3'd7) begin
      column_last[beat_row[2:0]] <= beat_data[63:48];
    end
  end

  // BIST COMPARE
  // The expected value follows the read through the pin register and the macro, so it
  // meets the capture register that holds that read.
  logic [2:0] expect_read;
  logic [2:0] expect_value;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      expect_read <= '0;
      bist_fail   <= 1'b0;
    end else begin
      expect_read <= {expect_read[1:0], bist_mode & bist_cmd[1]};
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (expect_read[2] && word_above != {64{expect_value[2]}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= {expect_value[1:0], bist_cmd[8]};
  end

endmodule
