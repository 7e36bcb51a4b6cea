// March C- controller for all 52 macros, one address generator per depth class.
module spine_bist #(
  parameter int LEAD_CYCLES  = 4,
  parameter int DRAIN_CYCLES = 16
) (
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             bist_start,
  input  logic             bist_inject_enable,
  input  logic [5:0]       bist_inject_index,
  input  logic             drained,
  input  logic [3:0][11:0] part_bist_fail,
  input  logic [3:0]       rowbuf_bist_fail,
  output logic             bist_pending,
  output logic             bist_active,
  output logic             bist_done,
  output logic [31:0]      bist_cycles,
  output logic [51:0]      bist_fail,
  output logic             bist_restart,
  output logic             part_bist_mode,
  output logic             part_bist_clear,
  output logic [3:0][21:0] part_bist_cmd,
  output logic             rowbuf_bist_mode,
  output logic             rowbuf_bist_clear,
  output logic [8:0]       rowbuf_bist_cmd,
  output logic [3:0]       rowbuf_inject
);

  localparam int WAIT_WIDTH = $clog2(LEAD_CYCLES + DRAIN_CYCLES + 1);
  localparam int CELL       = 0;
  localparam int ROW        = 1;
  localparam int SCRATCH    = 2;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0][6:0] CLASS_TOP = {7'd31, 7'd63, 7'd127};
  localparam logic [3:0] INJECT_NONE = 4'hF;

  // RUN CONTROL
  // The clear and the first command wait LEAD_CYCLES after the mode rises, so that the
  // partition clock gates, opened from the datapath's registered work flags, are running
  // before the one-cycle clear arrives.
  // DRAIN_CYCLES covers the last read: command register, spine port register, partition
  // input register, macro pin register, macro read, capture register, sticky flag,
  // partition output register and datapath port register make nine edges to a flag at
  // this block's input, against sixteen here.
  logic                  start_accepted;
  logic                  run_begin;
  logic                  lead;
  logic                  marching;
  logic                  draining;
  logic [WAIT_WIDTH-1:0] wait_count;
  logic                  lead_end;
  logic                  drain_end;
  logic                  element_end;
  logic                  march_end;
  logic                  clear_pulse;

  assign start_accepted = bist_start & ~bist_pending & ~bist_active;
  assign run_begin      = bist_pending & drained;
  assign lead_end       = lead & (wait_count == WAIT_WIDTH'(LEAD_CYCLES - 1));
  assign drain_end      = draining & (wait_count == WAIT_WIDTH'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      bist_pending <= 1'b0;
      bist_active  <= 1'b0;
      bist_done    <= 1'b0;
      bist_restart <= 1'b0;
      lead         <= 1'b0;
      marching     <= 1'b0;
      draining     <= 1'b0;
      wait_count   <= '0;
      clear_pulse  <= 1'b0;
    end else begin
      bist_restart <= drain_end;
      clear_pulse  <= lead_end;

      if (start_accepted) begin
        bist_pending <= 1'b1;
        bist_done    <= 1'b0;
      end else if (run_begin) begin
        bist_pending <= 1'b0;
      end

      if (run_begin) begin
        bist_active <= 1'b1;
        lead        <= 1'b1;
        wait_count  <= '0;
      end else if (lead_end) begin
        lead     <= 1'b0;
        marching <= 1'b1;
      end else if (march_end) begin
        marching   <= 1'b0;
        draining   <= 1'b1;
        wait_count <= '0;
      end else if (drain_end) begin
        draining    <= 1'b0;
        bist_active <= 1'b0;
        bist_done   <= 1'b1;
      end else if (lead || draining) begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  assign part_bist_mode    = bist_active;
  assign rowbuf_bist_mode  = bist_active;
  assign part_bist_clear   = clear_pulse;
  assign rowbuf_bist_clear = clear_pulse;

  // RUN CYCLES
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      bist_cycles <= '0;
    end else if (run_begin) begin
      bist_cycles <= '0;
    end else if (bist_active) begin
      bist_cycles <= bist_cycles + 1'b1;
    end
  end

  // MARCH ELEMENTS
  // Elements 0 (w0) and 5 (r0) take one cycle an address. Elements 1 to 4 read in phase 0
  // and write in phase 1, so the next address is read only after the previous write.
  logic [2:0] element;
  logic       phase;
  logic       single;
  logic       descending;
  logic       next_descending;
  logic       reads_now;
  logic       writes_now;
  logic       step;
  logic       read_value;
  logic       write_value;
  logic       command_value;

  assign single          = (element == 3'd0) | (element == LAST_ELEMENT);
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign reads_now       = (element == LAST_ELEMENT) | (~single & ~phase);
  assign writes_now      = (element == 3'd0) | (~single & phase);
  assign step            = single | phase;
  assign read_value      = (element == 3'd2) | (element == 3'd4);
  assign write_value     = (element == 3'd1) | (element == 3'd3);
  assign command_value   = reads_now ? read_value : write_value;

  // ADDRESS GENERATORS
  logic [2:0][6:0] class_address;
  logic [2:0] class_running;
  logic [2:0] class_last;
  logic       class_load;

  for (genvar c = 0; c < 3; c++) begin : g_class_last
    assign class_last[c] = descending ? (class_address[c] == 7'd0) : (class_address[c] == CLASS_TOP[c]);
  end

  // The cell-bank class is the deepest, so its last step ends the element for all three.
  assign element_end = marching & step & class_running[CELL] & class_last[CELL];
  assign march_end   = element_end & (element == LAST_ELEMENT);
  assign class_load  = lead_end | (element_end & ~march_end);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      element <= '0;
      phase   <= 1'b0;
    end else begin
      if (lead_end) begin
        element <= '0;
      end else if (element_end) begin
        element <= march_end ? 3'd0 : element + 3'd1;
      end
      if (class_load || !marching || single) begin
        phase <= 1'b0;
      end else begin
        phase <= ~phase;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      class_address <= '0;
      class_running <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (class_load) begin
          class_address[c] <= (lead_end || !next_descending) ? 7'd0 : CLASS_TOP[c];
          class_running[c] <= 1'b1;
        end else if (march_end) begin
          class_running[c] <= 1'b0;
        end else if (marching && step && class_running[c]) begin
          if (class_last[c]) begin
            class_running[c] <= 1'b0;
          end else if (descending) begin
            class_address[c] <= class_address[c] - 7'd1;
          end else begin
            class_address[c] <= class_address[c] + 7'd1;
          end
        end
      end
    end
  end

  // INJECT SELECT
  // Latched at the accepted start, so a later BIST_CONTROL write waits for the next run.
  logic [6:0]      inject_index;
  logic [3:0]      rowbuf_inject_next;
  logic [3:0][3:0] inject_select_next;
  logic [3:0][3:0] inject_select;

  assign inject_index = {1'b0, bist_inject_index};

  always_comb begin
    rowbuf_inject_next = '0;
    for (int q = 0; q < 4; q++) begin
      inject_select_next[q] = INJECT_NONE;
    end
    if (bist_inject_enable) begin
      if (inject_index < 7'd4) begin
        rowbuf_inject_next[inject_index[1:0]] = 1'b1;
      end
      for (int q = 0; q < 4; q++) begin
        if (inject_index >= 7'(4 + 12 * q) && inject_index < 7'(16 + 12 * q)) begin
          inject_select_next[q] = 4'(inject_index - 7'(4 + 12 * q));
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      rowbuf_inject <= '0;
      inject_select <= {4{INJECT_NONE}};
    end else if (start_accepted) begin
      rowbuf_inject <= rowbuf_inject_next;
      inject_select <= inject_select_next;
    end
  end

  // COMMANDS
  logic [2:0] class_write;
  logic [2:0] class_read;

  assign class_write = {3{marching & writes_now}} & class_running;
  assign class_read  = {3{marching & reads_now}} & class_running;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      for (int q = 0; q < 4; q++) begin
        part_bist_cmd[q] <= {INJECT_NONE, 18'd0};
      end
      rowbuf_bist_cmd <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        part_bist_cmd[q] <= {inject_select[q],
                             command_value, class_address[SCRATCH][4:0], class_read[SCRATCH], class_write[SCRATCH],
                             command_value, class_address[CELL][6:0], class_read[CELL], class_write[CELL]};
      end
      rowbuf_bist_cmd <= {command_value, class_address[ROW][5:0], class_read[ROW], class_write[ROW]};
    end
  end

  // FAIL FLAGS
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      bist_fail <= '0;
    end else if (run_begin) begin
      bist_fail <= '0;
    end else if (drain_end) begin
      bist_fail <= {part_bist_fail[3], part_bist_fail[2], part_bist_fail[1], part_bist_fail[0], rowbuf_bist_fail};
    end
  end

endmodule
