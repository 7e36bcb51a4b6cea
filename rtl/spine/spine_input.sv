// Input stage of one cell stream: port register, event framing, credits and the ready flop.
module spine_input (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        restart,
  input  logic        core_ready,

  input  logic [63:0] cell_data,
  input  logic        cell_valid,
  input  logic        cell_last,
  output logic        cell_ready,

  input  logic        evt_free,
  input  logic [7:0]  row_limit,       // highest global row that may start
  input  logic        bist_pending,
  input  logic        bist_armed,
  input  logic [2:0]  bist_target,
  input  logic        bist_active,

  output logic        part_valid,      // partition port register
  output logic [63:0] part_data,
  output logic        part_last,
  output logic [5:0]  beat_row,        // row of the registered beat, event parity in bit 5
  output logic [2:0]  beat_word,
  output logic        emit_valid,      // the beat that these registers take at the next edge
  output logic [5:0]  emit_row,
  output logic [2:0]  emit_word,

  output logic        short_event,
  output logic        long_event,
  output logic        event_done,
  output logic [2:0]  started,
  output logic        boundary,
  output logic        credits_full,
  output logic        pending_work
);

  localparam logic [1:0] NORMAL  = 2'd0;
  localparam logic [1:0] PAD     = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  logic clear;

  assign clear = core_reset | restart;

  // PORT REGISTER
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_last;

  always_ff @(posedge clk) begin
    port_data <= cell_data;
    port_last <= cell_last;
    if (clear) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cell_valid & cell_ready;
    end
  end

  // FRAMING STATE
  logic [1:0] mode;
  logic [7:0] position;                // position of the next beat in its event
  logic [7:0] row;                     // global row of the next beat
  logic [1:0] credits;

  // Beats at position 8k start a row and need the skew rule. The limit compares for this
  // row and the next are registered, so they lag the limit by a cycle; the limit only
  // grows, so the lag can only hold a row back.
  logic [1:0] row_open;                // rows row and row + 1 may start

  function automatic logic limit_allows(input logic [7:0] candidate);
    return 8'(row_limit - candidate) < 8'd128;
  endfunction

  function automatic logic may_begin(input logic [2:0] begun);
    return ~bist_pending | (bist_armed & (begun != bist_target));
  endfunction

  // Whether a beat may be taken in the state given.
  function automatic logic accept(input logic [1:0] state_mode, input logic [7:0] state_position,
                                  input logic state_open, input logic [1:0] state_credits,
                                  input logic [2:0] state_started);
    logic fresh_event;
    logic row_start;
    fresh_event = (state_position == 8'd0);
    row_start   = (state_position[2:0] == 3'd0);
    if (state_mode == DISCARD) begin
      return 1'b1;
    end
    if (state_mode == PAD) begin
      return 1'b0;
    end
    return (~fresh_event | ((state_credits != 2'd0) & may_begin(state_started)))
         & (~row_start | state_open);
  endfunction

  // NEXT STATE
  logic [1:0] next_mode;
  logic [7:0] next_position;
  logic [7:0] next_row;
  logic [1:0] next_credits;
  logic [2:0] next_started;
  logic       emit;
  logic       row_step;
  logic       emit_zero;
  logic       emit_last;
  logic       begin_event;
  logic       short_found;
  logic       long_found;

  always_comb begin
    next_mode   = mode;
    emit        = 1'b0;
    emit_zero   = 1'b0;
    short_found = 1'b0;
    long_found  = 1'b0;
    case (mode)
      NORMAL: begin
        emit = port_valid;
        if (port_valid && position == 8'd255 && !port_last) begin
          next_mode  = DISCARD;
          long_found = 1'b1;
        end else if (port_valid && position != 8'd255 && port_last) begin
          next_mode   = PAD;
          short_found = 1'b1;
        end
      end
      PAD: begin
        emit      = (position[2:0] != 3'd0) | row_open[0];
        emit_zero = 1'b1;
        if (emit && position == 8'd255) begin
          next_mode = NORMAL;
        end
      end
      default: begin
        if (port_valid && port_last) begin
          next_mode = NORMAL;
        end
      end
    endcase

    emit_last     = emit & (position == 8'd255);
    begin_event   = emit & ~emit_zero & (position == 8'd0);
    row_step      = emit & (position[2:0] == 3'd7);
    next_position = emit ? position + 8'd1 : position;
    next_row      = row_step ? row + 8'd1 : row;
    next_started  = started + {2'd0, begin_event};
    next_credits  = credits - {1'b0, begin_event} + {1'b0, evt_free};
  end

  // READY LOOKAHEAD
  // The ready flop is set from the state after the registered beat, with the beat on the
  // pins this cycle selecting between three precomputed outcomes.
  logic       ready_idle;
  logic       ready_after_beat;
  logic       ready_after_last;
  logic [7:0] after_position;
  logic       after_step;
  logic       next_open;
  logic       after_open;
  logic [1:0] after_credits;
  logic [2:0] after_started;
  logic       after_begin;
  logic       ready_next;

  always_comb begin
    after_begin    = (next_position == 8'd0);
    after_position = next_position + 8'd1;
    after_step     = (next_position[2:0] == 3'd7);
    after_credits  = next_credits - {1'b0, after_begin};
    after_started  = next_started + {2'd0, after_begin};
    next_open      = row_step ? row_open[1] : row_open[0];
    after_open     = (row_step | after_step) ? row_open[1] : row_open[0];

    ready_idle = accept(next_mode, next_position, next_open, next_credits, next_started);

    if (next_mode == DISCARD) begin
      ready_after_beat = 1'b1;
      ready_after_last = accept(NORMAL, 8'd0, next_open, next_credits, next_started);
    end else if (next_position == 8'd255) begin
      ready_after_beat = 1'b1;
      ready_after_last = accept(NORMAL, 8'd0, after_open, after_credits, after_started);
    end else begin
      ready_after_beat = accept(NORMAL, after_position, after_open, after_credits, after_started);
      ready_after_last = 1'b0;
    end

    if (cell_valid && cell_ready) begin
      ready_next = cell_last ? ready_after_last : ready_after_beat;
    end else begin
      ready_next = ready_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      mode       <= NORMAL;
      position   <= '0;
      row        <= '0;
      credits    <= 2'd2;
      started    <= '0;
      row_open   <= 2'b11;
      cell_ready <= 1'b0;
    end else begin
      mode       <= next_mode;
      position   <= next_position;
      row        <= next_row;
      credits    <= next_credits;
      started    <= next_started;
      row_open   <= {limit_allows(next_row + 8'd1), limit_allows(next_row)};
      cell_ready <= ready_next & core_ready & ~bist_active;
    end
  end

  // PARTITION PORT REGISTER
  always_ff @(posedge clk) begin
    if (clear) begin
      part_valid  <= 1'b0;
      part_last   <= 1'b0;
      short_event <= 1'b0;
      long_event  <= 1'b0;
    end else begin
      part_valid  <= emit;
      part_last   <= emit_last;
      short_event <= short_found;
      long_event  <= long_found;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      part_data <= emit_zero ? 64'd0 : port_data;
      beat_row  <= row[5:0];
      beat_word <= position[2:0];
    end
  end

  assign emit_valid = emit;
  assign emit_row   = row[5:0];
  assign emit_word  = position[2:0];

  // STATUS
  assign event_done   = part_last;
  assign boundary     = (mode == NORMAL) & (position == 8'd0) & ~port_valid;
  assign credits_full = (credits == 2'd2);
  assign pending_work = port_valid | (mode == PAD);

endmodule
