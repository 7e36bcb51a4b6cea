// Quadrant partition: stores a quadrant's cells, fits the templates of its seeds and returns one cluster per seed.
module osd_part #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        cell_valid,
  input  logic [63:0] cell_data,
  input  logic        cell_last,
  output logic        evt_free,

  input  logic        seed_valid,
  input  logic [28:0] seed_data,
  input  logic        seed_last,

  output logic        clu_valid,
  output logic [55:0] clu_data,
  output logic        clu_last,
  input  logic        clu_stall,

  input  logic        tpl_we,
  input  logic [5:0]  tpl_addr,
  input  logic [15:0] tpl_data,

  input  logic        bist_mode,
  input  logic [21:0] bist_cmd,
  input  logic        bist_clear,
  output logic [11:0] bist_fail,

  output logic        busy,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // INPUT PORT REGISTERS
  logic        reset;
  logic        cell_valid_q;
  logic [63:0] cell_data_q;
  logic        cell_last_q;
  logic        seed_valid_q;
  logic [28:0] seed_data_q;
  logic        seed_last_q;
  logic        clu_stall_q;
  logic        tpl_we_q;
  logic [5:0]  tpl_addr_q;
  logic [15:0] tpl_data_q;
  logic        bist_mode_q;
  logic [21:0] bist_cmd_q;
  logic        bist_clear_q;

  always_ff @(posedge clk_core) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      cell_valid_q <= 1'b0;
      cell_last_q <= 1'b0;
      seed_valid_q <= 1'b0;
      seed_last_q <= 1'b0;
      clu_stall_q <= 1'b1;
      tpl_we_q <= 1'b0;
      bist_mode_q <= 1'b0;
      bist_cmd_q <= '0;
      bist_clear_q <= 1'b0;
    end else begin
      cell_valid_q <= cell_valid;
      cell_last_q <= cell_last;
      seed_valid_q <= seed_valid;
      seed_last_q <= seed_last;
      clu_stall_q <= clu_stall;
      tpl_we_q <= tpl_we;
      bist_mode_q <= bist_mode;
      bist_cmd_q <= bist_cmd;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    cell_data_q <= cell_data;
    seed_data_q <= seed_data;
    tpl_addr_q <= tpl_addr;
    tpl_data_q <= tpl_data;
  end

  // EVENT RESET
  // The fall of the memory-test mode clears every event state, as a reset does, but keeps the fail flags.
  logic bist_mode_previous;
  logic event_reset;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      bist_mode_previous <= 1'b0;
      event_reset <= 1'b1;
    end else begin
      bist_mode_previous <= bist_mode_q;
      event_reset <= bist_mode_previous & ~bist_mode_q;
    end
  end

  // UNIT RESETS
  logic planner_reset;
  logic update_reset;

  always_ff @(posedge clk_core) begin
    planner_reset <= event_reset;
    update_reset <= event_reset;
  end

  // TEMPLATES
  logic [7:0][5:0][15:0] template_value;

  part_templates u_templates (
    .clk           (clk_core),
    .reset         (reset),
    .write_enable  (tpl_we_q),
    .write_address (tpl_addr_q),
    .write_data    (tpl_data_q),
    .value         (template_value)
  );

  // CONTROL SIGNALS
  logic       pass_start;
  logic [2:0] pass;
  logic       fit_start;
  logic       ready_clear;
  logic       drain_enable;
  logic [2:0] drain_index;
  logic       lanes_done;
  logic       planner_done;
  logic       shares_done;
  logic       share_restart;
  logic       cluster_valid;
  logic [2:0] cluster_index;
  logic       cluster_last;
  logic       event_free;
  logic       active;

  // SEEDS
  logic             fit_parity;
  logic             output_parity;
  logic [7:0]       current_valid;
  logic [7:0][4:0]  current_row;
  logic [7:0][4:0]  current_column;
  logic [7:0][15:0] current_energy;
  logic [7:0]       output_valid;
  logic [7:0][4:0]  output_row;
  logic [7:0][4:0]  output_column;

  part_seed_tables u_seeds (
    .clk            (clk_core),
    .reset          (event_reset),
    .seed_valid     (seed_valid_q),
    .seed_data      (seed_data_q),
    .seed_last      (seed_last_q),
    .fit_parity     (fit_parity),
    .valid          (current_valid),
    .row            (current_row),
    .column         (current_column),
    .energy         (current_energy),
    .output_parity  (output_parity),
    .release_buffer (event_free),
    .output_valid   (output_valid),
    .output_row     (output_row),
    .output_column  (output_column)
  );

  // CELL BANKS
  logic             cells_complete;
  logic             receiving;
  logic             read_request;
  logic [6:0]       read_address;
  logic [3:0][63:0] captured;
  logic [3:0]       cell_fail;

  part_cell_banks u_cells (
    .clk            (clk_core),
    .reset          (reset),
    .event_reset    (event_reset),
    .cell_valid     (cell_valid_q),
    .cell_data      (cell_data_q),
    .cell_last      (cell_last_q),
    .cells_complete (cells_complete),
    .receiving      (receiving),
    .read_request   (read_request),
    .read_address   (read_address),
    .captured       (captured),
    .bist_mode      (bist_mode_q),
    .bist_command   (bist_cmd_q[9:0]),
    .bist_inject    (bist_cmd_q[21:18]),
    .bist_clear     (bist_clear_q),
    .bist_fail      (cell_fail)
  );

  // SEQUENCER
  part_sequencer u_sequencer (
    .clk            (clk_core),
    .reset          (event_reset),
    .cells_complete (cells_complete),
    .seed_last      (seed_last_q),
    .seed_valid     (current_valid),
    .seed_row       (current_row),
    .seed_column    (current_column),
    .output_valid   (output_valid),
    .fit_parity     (fit_parity),
    .pass_start     (pass_start),
    .pass           (pass),
    .ready_clear    (ready_clear),
    .drain_enable   (drain_enable),
    .drain_index    (drain_index),
    .lanes_done     (lanes_done),
    .planner_done   (planner_done),
    .shares_done    (shares_done),
    .share_restart  (share_restart),
    .output_parity  (output_parity),
    .cluster_stall  (clu_stall_q),
    .cluster_valid  (cluster_valid),
    .cluster_index  (cluster_index),
    .cluster_last   (cluster_last),
    .event_free     (event_free),
    .active         (active)
  );

  assign fit_start = pass_start & (pass == 3'd1);

  // PLANNER AND GATHER
  logic [LANES-1:0]       push;
  logic [LANES-1:0][4:0]  push_row;
  logic [LANES-1:0][4:0]  push_column;
  logic [LANES-1:0][15:0] push_energy;
  logic [LANES-1:0][3:0]  energy_space;

  part_planner #(
    .LANES (LANES)
  ) u_planner (
    .clk            (clk_core),
    .reset          (planner_reset),
    .start          (fit_start),
    .parity         (fit_parity),
    .seed_valid     (current_valid),
    .seed_row       (current_row),
    .seed_column    (current_column),
    .done           (planner_done),
    .read_request   (read_request),
    .read_address   (read_address),
    .captured       (captured),
    .push           (push),
    .push_row       (push_row),
    .push_column    (push_column),
    .push_energy    (push_energy),
    .energy_space   (energy_space)
  );

  // AMPLITUDES AND SHARES
  logic [7:0][19:0] amplitude;
  logic [7:0]       amplitude_ready;
  logic [7:0][19:0] out_amplitude;
  logic [7:0]       out_amplitude_saturated;
  logic [7:0][20:0] out_share;
  logic [7:0]       out_share_saturated;
  logic             sum_valid;
  logic [2:0]       sum_index;
  logic [2:0]       sum_pass;
  logic [35:0]      sum_weighted;
  logic [28:0]      sum_numerator;
  logic             sum_saturated;

  part_update u_update (
    .clk                     (clk_core),
    .reset                   (update_reset),
    .fit_start               (fit_start),
    .start_energy            (current_energy),
    .ready_clear             (ready_clear),
    .share_restart           (share_restart),
    .drain_valid             (sum_valid),
    .drain_index             (sum_index),
    .drain_pass              (sum_pass),
    .drain_weighted          (sum_weighted),
    .drain_numerator         (sum_numerator),
    .drain_saturated         (sum_saturated),
    .amplitude               (amplitude),
    .amplitude_ready         (amplitude_ready),
    .shares_done             (shares_done),
    .out_amplitude           (out_amplitude),
    .out_amplitude_saturated (out_amplitude_saturated),
    .out_share               (out_share),
    .out_share_saturated     (out_share_saturated)
  );

  // LANES
  logic [LANES-1:0]       lane_done;
  logic [LANES-1:0][35:0] lane_weighted;
  logic [LANES-1:0][28:0] lane_numerator;
  logic [LANES-1:0]       lane_saturated;
  logic [LANES-1:0]       scratch_fail;
  logic                   drain_valid;
  logic [2:0]             drain_tag;
  logic [2:0]             drain_pass;

  // The lanes' sums are read through registered indices, one cycle after the sequencer names the seed.
  always_ff @(posedge clk_core) begin
    if (event_reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_enable;
    end
  end

  always_ff @(posedge clk_core) begin
    drain_tag <= drain_index;
    drain_pass <= pass;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_reset;

    always_ff @(posedge clk_core) begin
      lane_reset <= event_reset;
    end

    part_lane #(
      .INDEX (lane)
    ) u_lane (
      .clk             (clk_core),
      .reset           (lane_reset),
      .collar_reset    (reset),
      .pass_start      (pass_start),
      .pass            (pass),
      .planner_done    (planner_done),
      .done            (lane_done[lane]),
      .push            (push[lane]),
      .push_row        (push_row[lane]),
      .push_column     (push_column[lane]),
      .push_energy     (push_energy[lane]),
      .energy_space    (energy_space[lane]),
      .seed_valid      (current_valid),
      .seed_row        (current_row),
      .seed_column     (current_column),
      .amplitude       (amplitude),
      .amplitude_ready (amplitude_ready),
      .template_value  (template_value),
      .drain_index     (drain_index),
      .drain_weighted  (lane_weighted[lane]),
      .drain_numerator (lane_numerator[lane]),
      .drain_saturated (lane_saturated[lane]),
      .bist_mode       (bist_mode_q),
      .bist_command    (bist_cmd_q[17:10]),
      .bist_inject     (bist_cmd_q[21:18]),
      .bist_clear      (bist_clear_q),
      .bist_fail       (scratch_fail[lane])
    );
  end

  assign lanes_done = &lane_done;

  // CROSS-LANE SUMS
  part_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk           (clk_core),
    .reset         (event_reset),
    .in_valid      (drain_valid),
    .in_index      (drain_tag),
    .in_pass       (drain_pass),
    .in_weighted   (lane_weighted),
    .in_numerator  (lane_numerator),
    .in_saturated  (lane_saturated),
    .out_valid     (sum_valid),
    .out_index     (sum_index),
    .out_pass      (sum_pass),
    .out_weighted  (sum_weighted),
    .out_numerator (sum_numerator),
    .out_saturated (sum_saturated)
  );

  // OUTPUT PORT REGISTERS
  logic [11:0] fail_flags;

  always_comb begin
    fail_flags = {8'd0, cell_fail};
    for (int lane = 0; lane < LANES; lane++) begin
      fail_flags[4 + lane % 8] = fail_flags[4 + lane % 8] | scratch_fail[lane];
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      clu_valid <= 1'b0;
      clu_last <= 1'b0;
      clu_data <= '0;
      evt_free <= 1'b0;
      busy <= 1'b0;
      bist_fail <= '0;
    end else begin
      clu_valid <= cluster_valid & ~event_reset;
      clu_last <= cluster_last & ~event_reset;
      evt_free <= event_free & ~event_reset;
      busy <= cell_valid_q | receiving | active | tpl_we_q | bist_mode_q | clu_valid | clu_last | evt_free;
      bist_fail <= fail_flags;
      if (cluster_valid) begin
        clu_data <= {out_share_saturated[cluster_index], out_amplitude_saturated[cluster_index], cluster_index,
                     output_row[cluster_index], output_column[cluster_index], out_share[cluster_index],
                     out_amplitude[cluster_index]};
      end
    end
  end

  assign scan_out = '0;

endmodule
