// Event buffers, the fit sequence of five fused passes with their drains, and the cluster burst.
module part_sequencer (
  input  logic       clk,
  input  logic       reset,

  input  logic       cells_complete,
  input  logic       seed_last,
  input  logic [7:0]      seed_valid,
  input  logic [7:0][4:0] seed_row,
  input  logic [7:0][4:0] seed_column,
  input  logic [7:0]      output_valid,

  output logic       fit_parity,
  output logic       pass_start,
  output logic [2:0] pass,
  output logic       ready_clear,
  output logic       drain_enable,
  output logic [2:0] drain_index,
  input  logic       lanes_done,
  input  logic       planner_done,
  input  logic       shares_done,
  output logic       share_restart,

  output logic       output_parity,
  input  logic       cluster_stall,
  output logic       cluster_valid,
  output logic [2:0] cluster_index,
  output logic       cluster_last,
  output logic       event_free,
  output logic       active
);

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    DRAIN,
    SHARE
  } fit_state_t;

  typedef enum logic [2:0] {
    OUTPUT_IDLE,
    OUTPUT_WAIT,
    OUTPUT_BURST,
    OUTPUT_LAST,
    OUTPUT_FREE
  } output_state_t;

  fit_state_t    state;
  output_state_t output_state;
  logic          cell_parity;
  logic          seed_parity;
  logic [1:0]    cells_ready;
  logic [1:0]    seeds_ready;
  logic [1:0]    settle;
  logic [2:0]    step;
  logic [2:0]    output_step;
  logic          event_ready;
  logic          event_settled;
  logic          pass_finished;
  logic          handover;

  assign event_ready = cells_ready[fit_parity] & seeds_ready[fit_parity];
  // The last drain waits for the cluster registers, which still hold the previous event until its burst ends.
  assign pass_finished = (state == PASS) & (settle == 2'd0) & lanes_done & (planner_done | pass != 3'd1)
    & ((output_state == OUTPUT_IDLE) | (pass != 3'd5));
  assign handover = (output_state == OUTPUT_IDLE)
    & (((state == SHARE) & shares_done) | ((state == IDLE) & event_settled & (seed_valid == 8'd0)));

  // The seed inputs are a registered copy of the fit table, so an event starts a cycle after it is ready
  // and never in the cycle after a handover.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_settled <= 1'b0;
    end else begin
      event_settled <= event_ready & ~handover;
    end
  end

  // EVENT BUFFERS
  always_ff @(posedge clk) begin
    if (reset) begin
      cell_parity <= 1'b0;
      seed_parity <= 1'b0;
      cells_ready <= '0;
      seeds_ready <= '0;
    end else begin
      if (cells_complete) begin
        cell_parity <= ~cell_parity;
        cells_ready[cell_parity] <= 1'b1;
      end
      if (seed_last) begin
        seed_parity <= ~seed_parity;
        seeds_ready[seed_parity] <= 1'b1;
      end
      if (event_free) begin
        cells_ready[output_parity] <= 1'b0;
        seeds_ready[output_parity] <= 1'b0;
      end
    end
  end

  // DRAIN ORDER
  // Seeds are drained in the order of their footprints in the tile walk, because every lane starts the
  // next pass with cells of the seeds nearest the first tiles.
  logic [7:0][2:0] drain_order;

  logic [7:0][16:0] order_key;

  // The table entry of an unused seed may never have been written, so its key is a constant. An unknown
  // key would leave the ranks, and with them the drain order of the valid seeds, unknown.
  always_comb begin
    for (int seed = 0; seed < 8; seed++) begin
      logic [4:0] row_low;
      logic [4:0] column_low;
      row_low = (seed_row[seed] < 5'd2) ? 5'd0 : seed_row[seed] - 5'd2;
      column_low = (seed_column[seed] < 5'd2) ? 5'd0 : seed_column[seed] - 5'd2;
      if (seed_valid[seed]) begin
        order_key[seed] = {1'b0, row_low[4:2], column_low[4:2], seed_row[seed], seed_column[seed]};
      end else begin
        order_key[seed] = {1'b1, 16'd0};
      end
    end
  end

  // The order is settled in two steps, the key compares and then the ranks. It is read only at the
  // first drain, long after the seeds are in.
  logic [7:0][7:0] earlier;  // earlier[seed][other], kept for other < seed only

  always_ff @(posedge clk) begin
    for (int seed = 1; seed < 8; seed++) begin
      for (int other = 0; other < seed; other++) begin
        earlier[seed][other] <= order_key[other] <= order_key[seed];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int seed = 0; seed < 8; seed++) begin
      logic [2:0] rank;
      rank = '0;
      for (int other = 0; other < 8; other++) begin
        if (other < seed && earlier[seed][other]) begin
          rank = rank + 3'd1;
        end
        if (other > seed && !earlier[other][seed]) begin
          rank = rank + 3'd1;
        end
      end
      drain_order[rank] <= 3'(seed);
    end
  end

  // FIT SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      fit_parity <= 1'b0;
      pass <= 3'd1;
      pass_start <= 1'b0;
      settle <= '0;
      step <= '0;
    end else begin
      pass_start <= 1'b0;
      if (handover) begin
        fit_parity <= ~fit_parity;
      end
      case (state)
        IDLE: begin
          if (event_settled && seed_valid != 8'd0) begin
            pass <= 3'd1;
            settle <= 2'd2;
            pass_start <= 1'b1;
            state <= PASS;
          end
        end
        PASS: begin
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (pass_finished) begin
            step <= '0;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            if (pass == 3'd5) begin
              state <= SHARE;
            end else begin
              pass <= pass + 3'd1;
              settle <= 2'd2;
              pass_start <= 1'b1;
              state <= PASS;
            end
          end
        end
        default: begin
          if (handover) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign ready_clear = pass_finished & (pass != 3'd5);
  assign drain_enable = state == DRAIN;
  assign drain_index = drain_order[step];
  assign share_restart = handover;

  // CLUSTER BURST
  always_ff @(posedge clk) begin
    if (reset) begin
      output_state <= OUTPUT_IDLE;
      output_parity <= 1'b0;
      output_step <= '0;
    end else begin
      case (output_state)
        OUTPUT_IDLE: begin
          output_step <= '0;
          if (handover) begin
            output_parity <= fit_parity;
            output_state <= OUTPUT_WAIT;
          end
        end
        OUTPUT_WAIT: begin
          if (!cluster_stall) begin
            output_state <= output_valid[0] ? OUTPUT_BURST : OUTPUT_LAST;
          end
        end
        OUTPUT_BURST: begin
          output_step <= output_step + 3'd1;
          if (output_step == 3'd7 || !output_valid[output_step + 3'd1]) begin
            output_state <= OUTPUT_LAST;
          end
        end
        OUTPUT_LAST: begin
          output_state <= OUTPUT_FREE;
        end
        default: begin
          output_state <= OUTPUT_IDLE;
        end
      endcase
    end
  end

  assign cluster_valid = output_state == OUTPUT_BURST;
  assign cluster_index = output_step;
  assign cluster_last = output_state == OUTPUT_LAST;
  assign event_free = output_state == OUTPUT_FREE;
  assign active = (state != IDLE) | (output_state != OUTPUT_IDLE) | (cells_ready != 2'd0) | (seeds_ready != 2'd0);

endmodule
