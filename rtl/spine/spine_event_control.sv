// Event control of the spine: skew limits, the BIST drain rule, idle and drained, input event count.
module spine_event_control (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            restart,

  input  logic [3:0][7:0] border_rows_done,   // border q lies between quadrants q and q+1
  output logic [3:0][7:0] row_limit,
  output logic [3:0][7:0] rows_finished,

  input  logic [3:0][2:0] started,
  input  logic [3:0]      boundary,
  input  logic [3:0]      credits_full,
  input  logic [3:0]      event_done,
  input  logic [3:0]      part_busy,
  input  logic [3:0]      seed_busy,
  input  logic            sorter_empty,

  input  logic            bist_pending,
  output logic            bist_armed,
  output logic [2:0]      bist_target,
  output logic            drained,
  output logic            idle,
  output logic            event_in
);

  logic clear;

  assign clear = core_reset | restart;

  function automatic logic [7:0] earlier(input logic [7:0] first, input logic [7:0] second);
    return (8'(first - second) >= 8'd128) ? first : second;
  endfunction

  // SKEW RULE
  // A quadrant has finished a row when both of its borders have, and a stream may start
  // row r when its own quadrant and both neighbours have finished row r-6. A quadrant and
  // its two neighbours touch all four borders, so every stream has the same limit, and
  // quadrants 0 and 2 between them cover the four borders. Each step is registered; a late
  // limit only holds a stream back longer.
  logic [3:0][7:0] finished;
  logic [7:0]      limit;

  always_ff @(posedge clk) begin
    if (clear) begin
      finished <= '0;
      limit    <= 8'd5;
    end else begin
      for (int q = 0; q < 4; q++) begin
        finished[q] <= earlier(border_rows_done[(q + 3) % 4], border_rows_done[q]);
      end
      limit <= earlier(finished[0], finished[2]) + 8'd5;
    end
  end

  assign rows_finished = finished;
  assign row_limit     = {4{limit}};

  // BIST DRAIN
  // New events stop at once when the run is requested. Two cycles later every beat taken
  // before the stop has reached the event counts, and the newest event begun is the target.
  logic [1:0] settle;
  logic [3:0] newest;
  logic [2:0] target_next;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      newest[q] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if ((started[q] - started[other]) > 3'd1) begin
          newest[q] = 1'b0;
        end
      end
    end
    target_next = started[0];
    for (int q = 3; q >= 0; q--) begin
      if (newest[q]) begin
        target_next = started[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear || !bist_pending) begin
      settle     <= '0;
      bist_armed <= 1'b0;
    end else if (!bist_armed) begin
      settle <= settle + 2'd1;
      if (settle == 2'd2) begin
        bist_armed  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      bist_target <= '0;
    end else if (bist_pending && !bist_armed && settle == 2'd2) begin
      bist_target <= target_next;
    end
  end

  // STATUS
  logic [3:0] closed;
  logic       all_equal;

  always_comb begin
    all_equal = 1'b1;
    for (int q = 0; q < 4; q++) begin
      closed[q] = boundary[q] & (started[q] == bist_target);
      if (started[q] != started[0]) begin
        all_equal = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      drained <= 1'b0;
      idle    <= 1'b0;
    end else begin
      drained <= bist_armed & (&closed) & (&credits_full) & ~|part_busy & ~|seed_busy & sorter_empty;
      idle    <= (&boundary) & all_equal & (&credits_full) & ~|seed_busy & sorter_empty;
    end
  end

  // INPUT EVENTS
  // An event counts in when its input has ended on all four streams.
  logic [3:0][1:0] ended;
  logic            all_ended;

  assign all_ended = (ended[0] != 2'd0) & (ended[1] != 2'd0) & (ended[2] != 2'd0) & (ended[3] != 2'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      ended    <= '0;
      event_in <= 1'b0;
    end else begin
      event_in <= all_ended;
      for (int q = 0; q < 4; q++) begin
        ended[q] <= ended[q] + {1'b0, event_done[q]} - {1'b0, all_ended};
      end
    end
  end

endmodule
