// GEMSHORN-OSD top level: the spine and the four partitions.
module gemshorn (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  input  logic [63:0] cell0_data,
  input  logic        cell0_valid,
  input  logic        cell0_last,
  output logic        cell0_ready,
  input  logic [63:0] cell1_data,
  input  logic        cell1_valid,
  input  logic        cell1_last,
  output logic        cell1_ready,
  input  logic [63:0] cell2_data,
  input  logic        cell2_valid,
  input  logic        cell2_last,
  output logic        cell2_ready,
  input  logic [63:0] cell3_data,
  input  logic        cell3_valid,
  input  logic        cell3_last,
  output logic        cell3_ready,

  output logic [63:0] clus_data,
  output logic        clus_valid,
  output logic        clus_last,
  input  logic        clus_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [71:0] scan_in,
  output logic [71:0] scan_out
);

  // CLOCKS AND RESETS
  logic       clk;
  logic [3:0] clk_part;
  logic       clk_reg_tree;
  logic       core_reset;
  logic       reg_reset;
  logic       core_ready;
  logic [3:0] part_rst_n;
  logic [3:0] part_work;

  spine_clock_reset u_clock_reset (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .clk_scan     (clk_scan),
    .test_mode    (test_mode),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .part_work    (part_work),
    .clk_spine    (clk),
    .clk_part     (clk_part),
    .clk_reg_tree (clk_reg_tree),
    .core_reset   (core_reset),
    .reg_reset    (reg_reset),
    .core_ready   (core_ready),
    .part_rst_n   (part_rst_n)
  );

  // REGISTERS
  logic [15:0] seed_threshold;
  logic        tpl_write;
  logic [5:0]  tpl_addr;
  logic [15:0] tpl_data;
  logic        bist_start;
  logic        bist_inject_enable;
  logic [5:0]  bist_inject_index;
  logic        idle;
  logic        bist_pending;
  logic        bist_active;
  logic        bist_done;
  logic [51:0] bist_fail;
  logic [31:0] bist_cycles;
  logic [3:0]  short_event;
  logic [3:0]  long_event;
  logic        event_in;
  logic        event_out;
  logic        cluster_out;

  spine_regs u_regs (
    .clk_reg            (clk_reg_tree),
    .reg_reset          (reg_reset),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .clk_core           (clk),
    .core_reset         (core_reset),
    .core_ready         (core_ready),
    .seed_threshold     (seed_threshold),
    .tpl_write          (tpl_write),
    .tpl_addr           (tpl_addr),
    .tpl_data           (tpl_data),
    .bist_start         (bist_start),
    .bist_inject_enable (bist_inject_enable),
    .bist_inject_index  (bist_inject_index),
    .idle               (idle),
    .bist_pending       (bist_pending),
    .bist_active        (bist_active),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_cycles        (bist_cycles),
    .short_event        (short_event),
    .long_event         (long_event),
    .event_in           (event_in),
    .event_out          (event_out),
    .cluster_out        (cluster_out)
  );

  // MEMORY TEST
  logic             drained;
  logic             bist_restart;
  logic [3:0][11:0] part_bist_fail;
  logic [3:0]       rowbuf_bist_fail;
  logic             part_bist_mode;
  logic             part_bist_clear;
  logic [3:0][21:0] part_bist_cmd;
  logic             rowbuf_bist_mode;
  logic             rowbuf_bist_clear;
  logic [8:0]       rowbuf_bist_cmd;
  logic [3:0]       rowbuf_inject;

  spine_bist u_bist (
    .clk_core           (clk),
    .core_reset         (core_reset),
    .bist_start         (bist_start),
    .bist_inject_enable (bist_inject_enable),
    .bist_inject_index  (bist_inject_index),
    .drained            (drained),
    .part_bist_fail     (part_bist_fail),
    .rowbuf_bist_fail   (rowbuf_bist_fail),
    .bist_pending       (bist_pending),
    .bist_active        (bist_active),
    .bist_done          (bist_done),
    .bist_cycles        (bist_cycles),
    .bist_fail          (bist_fail),
    .bist_restart       (bist_restart),
    .part_bist_mode     (part_bist_mode),
    .part_bist_clear    (part_bist_clear),
    .part_bist_cmd      (part_bist_cmd),
    .rowbuf_bist_mode   (rowbuf_bist_mode),
    .rowbuf_bist_clear  (rowbuf_bist_clear),
    .rowbuf_bist_cmd    (rowbuf_bist_cmd),
    .rowbuf_inject      (rowbuf_inject)
  );

  // STREAM PINS
  logic [3:0][63:0] cell_data;
  logic [3:0]       cell_valid;
  logic [3:0]       cell_last;
  logic [3:0]       cell_ready;

  assign cell_data  = {cell3_data, cell2_data, cell1_data, cell0_data};
  assign cell_valid = {cell3_valid, cell2_valid, cell1_valid, cell0_valid};
  assign cell_last  = {cell3_last, cell2_last, cell1_last, cell0_last};
  assign cell0_ready = cell_ready[0];
  assign cell1_ready = cell_ready[1];
  assign cell2_ready = cell_ready[2];
  assign cell3_ready = cell_ready[3];

  // QUADRANT DATAPATH
  logic [3:0][7:0]       row_limit;
  logic                  bist_armed;
  logic [2:0]            bist_target;
  logic [3:0]            evt_free;
  logic [3:0]            part_cell_valid;
  logic [3:0][63:0]      part_cell_data;
  logic [3:0]            part_cell_last;
  logic [3:0][5:0]       beat_row;
  logic [3:0][2:0]       beat_word;
  logic [3:0]            event_done;
  logic [3:0][2:0]       started;
  logic [3:0]            boundary;
  logic [3:0]            credits_full;
  logic [3:0]            stream_work;
  logic [3:0][7:0][15:0] column_first;
  logic [3:0][7:0][15:0] column_last;
  logic [3:0][7:0]       partial_first;
  logic [3:0][7:0]       partial_last;
  logic [3:0][7:0]       interior_rows_done;
  logic [3:0][7:0]       border_rows_done;
  logic [3:0]            border_seed_valid;
  logic [3:0]            border_seed_east;
  logic [3:0][15:0]      border_seed_energy;
  logic [3:0][4:0]       border_seed_row;
  logic [3:0]            border_seed_parity;
  logic [3:0]            first_taken;
  logic [3:0]            last_taken;
  logic [3:0]            send_valid;
  logic [3:0][28:0]      send_data;
  logic [3:0]            send_last;
  logic [3:0]            seed_busy;
  logic [3:0][7:0]       rows_finished;

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    logic             emit_valid;
    logic [5:0]       emit_row;
    logic [2:0]       emit_word;
    logic             next_load;
    logic [63:0]      word_cur;
    logic [63:0]      word_above;
    logic [5:0]       word_row;
    logic [2:0]       word_index;
    logic             word_flush;
    logic [1:0]       interior_valid;
    logic [1:0][15:0] interior_energy;
    logic [1:0][4:0]  interior_column;
    logic [4:0]       interior_row;
    logic             interior_parity;
    logic             pending_work;

    spine_input u_input (
      .clk          (clk),
      .core_reset   (core_reset),
      .restart      (bist_restart),
      .core_ready   (core_ready),
      .cell_data    (cell_data[q]),
      .cell_valid   (cell_valid[q]),
      .cell_last    (cell_last[q]),
      .cell_ready   (cell_ready[q]),
      .evt_free     (evt_free[q]),
      .row_limit    (row_limit[q]),
      .bist_pending (bist_pending),
      .bist_armed   (bist_armed),
      .bist_target  (bist_target),
      .bist_active  (bist_active),
      .part_valid   (part_cell_valid[q]),
      .part_data    (part_cell_data[q]),
      .part_last    (part_cell_last[q]),
      .beat_row     (beat_row[q]),
      .beat_word    (beat_word[q]),
      .emit_valid   (emit_valid),
      .emit_row     (emit_row),
      .emit_word    (emit_word),
      .short_event  (short_event[q]),
      .long_event   (long_event[q]),
      .event_done   (event_done[q]),
      .started      (started[q]),
      .boundary     (boundary[q]),
      .credits_full (credits_full[q]),
      .pending_work (pending_work)
    );

    assign stream_work[q] = pending_work | part_cell_valid[q];

    spine_row_buffer u_row_buffer (
      .clk          (clk),
      .core_reset   (core_reset),
      .restart      (bist_restart),
      .beat_valid   (part_cell_valid[q]),
      .beat_data    (part_cell_data[q]),
      .beat_row     (beat_row[q]),
      .beat_word    (beat_word[q]),
      .next_valid   (emit_valid),
      .next_row     (emit_row),
      .next_word    (emit_word),
      .bist_mode    (rowbuf_bist_mode),
      .bist_clear   (rowbuf_bist_clear),
      .bist_cmd     (rowbuf_bist_cmd),
      .bist_inject  (rowbuf_inject[q]),
      .bist_fail    (rowbuf_bist_fail[q]),
      .next_load    (next_load),
      .word_cur     (word_cur),
      .word_above   (word_above),
      .word_row     (word_row),
      .word_index   (word_index),
      .word_flush   (word_flush),
      .column_first (column_first[q]),
      .column_last  (column_last[q])
    );

    spine_seed_finder u_seed_finder (
      .clk             (clk),
      .core_reset      (core_reset),
      .restart         (bist_restart),
      .seed_threshold  (seed_threshold),
      .next_load       (next_load),
      .word_cur        (word_cur),
      .word_above      (word_above),
      .word_row        (word_row),
      .word_index      (word_index),
      .word_flush      (word_flush),
      .seed_valid      (interior_valid),
      .seed_energy     (interior_energy),
      .seed_column     (interior_column),
      .seed_row        (interior_row),
      .seed_parity     (interior_parity),
      .partial_first   (partial_first[q]),
      .partial_last    (partial_last[q]),
      .rows_done       (interior_rows_done[q])
    );

    // Column 0 of quadrant q is the east side of border q-1, column 31 the west side of border q.
    spine_seed_select u_seed_select (
      .clk             (clk),
      .core_reset      (core_reset),
      .restart         (bist_restart),
      .interior_valid  (interior_valid),
      .interior_energy (interior_energy),
      .interior_column (interior_column),
      .interior_row    (interior_row),
      .interior_parity (interior_parity),
      .first_valid     (border_seed_valid[(q + 3) % 4] & border_seed_east[(q + 3) % 4]),
      .first_energy    (border_seed_energy[(q + 3) % 4]),
      .first_row       (border_seed_row[(q + 3) % 4]),
      .first_parity    (border_seed_parity[(q + 3) % 4]),
      .first_taken     (first_taken[q]),
      .last_valid      (border_seed_valid[q] & ~border_seed_east[q]),
      .last_energy     (border_seed_energy[q]),
      .last_row        (border_seed_row[q]),
      .last_parity     (border_seed_parity[q]),
      .last_taken      (last_taken[q]),
      .rows_finished   (rows_finished[q]),
      .send_valid      (send_valid[q]),
      .send_data       (send_data[q]),
      .send_last       (send_last[q]),
      .busy            (seed_busy[q])
    );
  end

  // BORDERS
  // Border j lies between column 31 of quadrant j and column 0 of quadrant j+1.
  for (genvar j = 0; j < 4; j++) begin : g_border
    spine_seed_border #(
      .WRAP (j == 3)
    ) u_border (
      .clk            (clk),
      .core_reset     (core_reset),
      .restart        (bist_restart),
      .west_rows_done (interior_rows_done[j]),
      .east_rows_done (interior_rows_done[(j + 1) % 4]),
      .west_column    (column_last[j]),
      .east_column    (column_first[(j + 1) % 4]),
      .west_partial   (partial_last[j]),
      .east_partial   (partial_first[(j + 1) % 4]),
      .seed_valid     (border_seed_valid[j]),
      .seed_east      (border_seed_east[j]),
      .seed_energy    (border_seed_energy[j]),
      .seed_row       (border_seed_row[j]),
      .seed_parity    (border_seed_parity[j]),
      .seed_taken     (border_seed_east[j] ? first_taken[(j + 1) % 4] : last_taken[j]),
      .rows_done      (border_rows_done[j])
    );
  end

  // EVENT CONTROL
  logic [3:0] busy;
  logic       sorter_empty;

  spine_event_control u_event_control (
    .clk              (clk),
    .core_reset       (core_reset),
    .restart          (bist_restart),
    .border_rows_done (border_rows_done),
    .row_limit        (row_limit),
    .rows_finished    (rows_finished),
    .started          (started),
    .boundary         (boundary),
    .credits_full     (credits_full),
    .event_done       (event_done),
    .part_busy        (busy),
    .seed_busy        (seed_busy),
    .sorter_empty     (sorter_empty),
    .bist_pending     (bist_pending),
    .bist_armed       (bist_armed),
    .bist_target      (bist_target),
    .drained          (drained),
    .idle             (idle),
    .event_in         (event_in)
  );

  // CLUSTER SORTER
  logic [3:0]       clu_valid;
  logic [3:0][55:0] clu_data;
  logic [3:0]       clu_last;
  logic [3:0]       clu_stall_next;

  spine_cluster_sorter u_sorter (
    .clk         (clk),
    .core_reset  (core_reset),
    .restart     (bist_restart),
    .clu_valid   (clu_valid),
    .clu_data    (clu_data),
    .clu_last    (clu_last),
    .clu_stall   (clu_stall_next),
    .clus_data   (clus_data),
    .clus_valid  (clus_valid),
    .clus_last   (clus_last),
    .clus_ready  (clus_ready),
    .event_out   (event_out),
    .cluster_out (cluster_out),
    .empty       (sorter_empty)
  );

  // PARTITION PORTS
  logic [3:0]       port_seed_valid;
  logic [3:0][28:0] port_seed_data;
  logic [3:0]       port_seed_last;
  logic [3:0]       port_clu_stall;
  logic [3:0]       port_tpl_we;
  logic [3:0][5:0]  port_tpl_addr;
  logic [3:0][15:0] port_tpl_data;
  logic [3:0]       port_bist_mode;
  logic [3:0]       port_bist_clear;
  logic [3:0][21:0] port_bist_cmd;
  logic [3:0]       part_evt_free;
  logic [3:0]       part_clu_valid;
  logic [3:0][55:0] part_clu_data;
  logic [3:0]       part_clu_last;
  logic [3:0][11:0] part_fail;
  logic [3:0]       part_busy;

  for (genvar q = 0; q < 4; q++) begin : g_port
    spine_part_port u_port (
      .clk             (clk),
      .core_reset      (core_reset),
      .seed_valid_next (send_valid[q]),
      .seed_data_next  (send_data[q]),
      .seed_last_next  (send_last[q]),
      .clu_stall_next  (clu_stall_next[q]),
      .tpl_write       (tpl_write),
      .tpl_addr_next   (tpl_addr),
      .tpl_data_next   (tpl_data),
      .bist_mode_next  (part_bist_mode),
      .bist_clear_next (part_bist_clear),
      .bist_cmd_next   (part_bist_cmd[q]),
      .stream_work     (stream_work[q]),
      .seed_valid      (port_seed_valid[q]),
      .seed_data       (port_seed_data[q]),
      .seed_last       (port_seed_last[q]),
      .clu_stall       (port_clu_stall[q]),
      .tpl_we          (port_tpl_we[q]),
      .tpl_addr        (port_tpl_addr[q]),
      .tpl_data        (port_tpl_data[q]),
      .bist_mode       (port_bist_mode[q]),
      .bist_clear      (port_bist_clear[q]),
      .bist_cmd        (port_bist_cmd[q]),
      .part_evt_free   (part_evt_free[q]),
      .part_clu_valid  (part_clu_valid[q]),
      .part_clu_data   (part_clu_data[q]),
      .part_clu_last   (part_clu_last[q]),
      .part_bist_fail  (part_fail[q]),
      .part_busy       (part_busy[q]),
      .evt_free        (evt_free[q]),
      .clu_valid       (clu_valid[q]),
      .clu_data        (clu_data[q]),
      .clu_last        (clu_last[q]),
      .bist_fail       (part_bist_fail[q]),
      .busy            (busy[q]),
      .part_work       (part_work[q])
    );
  end

  // PARTITIONS
  osd_part u_part0 (
    .clk_core   (clk_part[0]),
    .rst_n      (part_rst_n[0]),
    .cell_valid (part_cell_valid[0]),
    .cell_data  (part_cell_data[0]),
    .cell_last  (part_cell_last[0]),
    .evt_free   (part_evt_free[0]),
    .seed_valid (port_seed_valid[0]),
    .seed_data  (port_seed_data[0]),
    .seed_last  (port_seed_last[0]),
    .clu_valid  (part_clu_valid[0]),
    .clu_data   (part_clu_data[0]),
    .clu_last   (part_clu_last[0]),
    .clu_stall  (port_clu_stall[0]),
    .tpl_we     (port_tpl_we[0]),
    .tpl_addr   (port_tpl_addr[0]),
    .tpl_data   (port_tpl_data[0]),
    .bist_mode  (port_bist_mode[0]),
    .bist_cmd   (port_bist_cmd[0]),
    .bist_clear (port_bist_clear[0]),
    .bist_fail  (part_fail[0]),
    .busy       (part_busy[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8 +: 16]),
    .scan_out   (scan_out[8 +: 16])
  );

  osd_part u_part1 (
    .clk_core   (clk_part[1]),
    .rst_n      (part_rst_n[1]),
    .cell_valid (part_cell_valid[1]),
    .cell_data  (part_cell_data[1]),
    .cell_last  (part_cell_last[1]),
    .evt_free   (part_evt_free[1]),
    .seed_valid (port_seed_valid[1]),
    .seed_data  (port_seed_data[1]),
    .seed_last  (port_seed_last[1]),
    .clu_valid  (part_clu_valid[1]),
    .clu_data   (part_clu_data[1]),
    .clu_last   (part_clu_last[1]),
    .clu_stall  (port_clu_stall[1]),
    .tpl_we     (port_tpl_we[1]),
    .tpl_addr   (port_tpl_addr[1]),
    .tpl_data   (port_tpl_data[1]),
    .bist_mode  (port_bist_mode[1]),
    .bist_cmd   (port_bist_cmd[1]),
    .bist_clear (port_bist_clear[1]),
    .bist_fail  (part_fail[1]),
    .busy       (part_busy[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[24 +: 16]),
    .scan_out   (scan_out[24 +: 16])
  );

  osd_part u_part2 (
    .clk_core   (clk_part[2]),
    .rst_n      (part_rst_n[2]),
    .cell_valid (part_cell_valid[2]),
    .cell_data  (part_cell_data[2]),
    .cell_last  (part_cell_last[2]),
    .evt_free   (part_evt_free[2]),
    .seed_valid (port_seed_valid[2]),
    .seed_data  (port_seed_data[2]),
    .seed_last  (port_seed_last[2]),
    .clu_valid  (part_clu_valid[2]),
    .clu_data   (part_clu_data[2]),
    .clu_last   (part_clu_last[2]),
    .clu_stall  (port_clu_stall[2]),
    .tpl_we     (port_tpl_we[2]),
    .tpl_addr   (port_tpl_addr[2]),
    .tpl_data   (port_tpl_data[2]),
    .bist_mode  (port_bist_mode[2]),
    .bist_cmd   (port_bist_cmd[2]),
    .bist_clear (port_bist_clear[2]),
    .bist_fail  (part_fail[2]),
    .busy       (part_busy[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[40 +: 16]),
    .scan_out   (scan_out[40 +: 16])
  );

  osd_part u_part3 (
    .clk_core   (clk_part[3]),
    .rst_n      (part_rst_n[3]),
    .cell_valid (part_cell_valid[3]),
    .cell_data  (part_cell_data[3]),
    .cell_last  (part_cell_last[3]),
    .evt_free   (part_evt_free[3]),
    .seed_valid (port_seed_valid[3]),
    .seed_data  (port_seed_data[3]),
    .seed_last  (port_seed_last[3]),
    .clu_valid  (part_clu_valid[3]),
    .clu_data   (part_clu_data[3]),
    .clu_last   (part_clu_last[3]),
    .clu_stall  (port_clu_stall[3]),
    .tpl_we     (port_tpl_we[3]),
    .tpl_addr   (port_tpl_addr[3]),
    .tpl_data   (port_tpl_data[3]),
    .bist_mode  (port_bist_mode[3]),
    .bist_cmd   (port_bist_cmd[3]),
    .bist_clear (port_bist_clear[3]),
    .bist_fail  (part_fail[3]),
    .busy       (part_busy[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[56 +: 16]),
    .scan_out   (scan_out[56 +: 16])
  );

  // SPINE CHAINS
  // The spine's eight chains are stitched after placement.
  assign scan_out[7:0] = 8'd0;

endmodule
