// Cluster sorter: collects each event's clusters from the four partitions and sends them by falling energy share.
module spine_cluster_sorter (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             restart,

  input  logic [3:0]       clu_valid,
  input  logic [3:0][55:0] clu_data,
  input  logic [3:0]       clu_last,
  output logic [3:0]       clu_stall,

  output logic [63:0]      clus_data,
  output logic             clus_valid,
  output logic             clus_last,
  input  logic             clus_ready,

  output logic             event_out,
  output logic             cluster_out,
  output logic             empty
);

  logic clear;
  logic restart_q;

  // The restart reaches the sorter one cycle late, to shorten the wire from the BIST controller. The sorter
  // is empty at the end of a run and no beat can reach it within that cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      restart_q <= 1'b0;
    end else begin
      restart_q <= restart;
    end
  end

  assign clear = core_reset | restart_q;

  // BANKS
  // Entry 32b + 8q + k of bank b holds partition q's cluster of seed index k, so the index
  // itself is not stored.
  logic [63:0]            entry_valid;
  logic [63:0][52:0]      entry_data;
  logic [1:0]             bank_full;
  logic                   collect_bank;
  logic                   drain_bank;
  logic [3:0][2:0]        write_pointer;
  logic [3:0]             receiving;
  logic [3:0]             collected;
  logic                   all_collected;
  logic                   commit;
  logic [4:0]             commit_entry;
  logic                   drain_done;
  logic [63:0]            entry_write;

  assign all_collected = &collected;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      receiving     <= '0;
      collected     <= '0;
      bank_full     <= '0;
      collect_bank  <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (clu_valid[q]) begin
          write_pointer[q] <= write_pointer[q] + 3'd1;
          receiving[q]     <= 1'b1;
        end
        if (clu_last[q]) begin
          write_pointer[q] <= '0;
          receiving[q]     <= 1'b0;
          collected[q]     <= 1'b1;
        end
      end
      if (all_collected && !bank_full[collect_bank]) begin
        collected               <= '0;
        bank_full[collect_bank] <= 1'b1;
        collect_bank            <= ~collect_bank;
      end
      if (drain_done) begin
        bank_full[drain_bank] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      entry_write[e] = clu_valid[(e / 8) % 4] & (collect_bank == 1'(e / 32)) & (write_pointer[(e / 8) % 4] == 3'(e % 8));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      if (clear) begin
        entry_valid[e] <= 1'b0;
      end else if (entry_write[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (commit && {drain_bank, commit_entry} == 6'(e)) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      if (entry_write[e]) begin
        entry_data[e] <= {clu_data[(e / 8) % 4][55:54], clu_data[(e / 8) % 4][50:0]};
      end
    end
  end

  // STALL
  // A partition may begin a burst in any cycle its stall is low, and a burst begun then is
  // seen here only after the port registers on both sides. The stall therefore drops for
  // one cycle at a time, and only when the collecting bank can take this partition's
  // event; it stays up for HOLD_OFF cycles after each drop, longer than the round trip, so
  // one drop lets at most one burst through.
  localparam int HOLD_OFF = 8;

  logic [3:0]      may_send;
  logic [3:0][3:0] hold_off;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      may_send[q] = ~collected[q] & ~receiving[q] & ~clu_valid[q] & ~clu_last[q]
                  & ~bank_full[collect_bank] & (hold_off[q] == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      clu_stall <= '1;
      hold_off  <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        clu_stall[q] <= ~may_send[q];
        if (may_send[q]) begin
          hold_off[q] <= 4'(HOLD_OFF);
        end else if (hold_off[q] != 4'd0) begin
          hold_off[q] <= hold_off[q] - 4'd1;
        end
      end
    end
  end

  // SELECTION
  // Each output beat scans the draining bank four entries a cycle for the largest key,
  // energy share first, then quadrant, row and column, lowest first.
  function automatic logic [32:0] sort_key(input logic [20:0] share, input logic [1:0] quadrant,
                                           input logic [4:0] row, input logic [4:0] column);
    return {share, ~quadrant, ~row, ~column};
  endfunction

  logic [3:0]  scan_count;            // groups 0 to 7, two cycles for the last compares, then commit
  logic        scanning;
  logic [31:0] drain_valid;

  assign drain_valid = drain_bank ? entry_valid[63:32] : entry_valid[31:0];

  // Group read, then the compare tree of the group a cycle later. In the commit cycle the
  // same read fetches the winner's group for the output beat.
  logic             scan_final;
  logic [4:0]       best_entry;
  logic [2:0]       read_select;
  logic [3:0]       group_valid;
  logic [3:0][32:0] group_key;
  logic [3:0][52:0] group_data;
  logic [3:0]       read_valid;
  logic [3:0][32:0] read_key;
  logic [2:0]       read_group;
  logic             read_live;
  logic [1:0]       pair_valid;
  logic [1:0][32:0] pair_key;
  logic [1:0][4:0]  pair_entry;
  logic             group_best_valid;
  logic [32:0]      group_best_key;
  logic [4:0]       group_best_entry;

  assign read_select = scan_final ? best_entry[4:2] : scan_count[2:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      group_valid[i] = drain_valid[4 * scan_count[2:0] + i];
      group_data[i]  = entry_data[{drain_bank, read_select, 2'(i)}];
      group_key[i]   = sort_key(group_data[i][40:20], scan_count[2:1], group_data[i][50:46], group_data[i][45:41]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_live <= 1'b0;
    end else begin
      read_live <= scanning & ~scan_count[3];
    end
  end

  always_ff @(posedge clk) begin
    read_valid <= group_valid;
    read_key   <= group_key;
    read_group <= scan_count[2:0];
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (read_valid[2 * p + 1] && (!read_valid[2 * p] || read_key[2 * p + 1] > read_key[2 * p])) begin
        pair_valid[p] = 1'b1;
        pair_key[p]   = read_key[2 * p + 1];
        pair_entry[p] = {read_group, 1'(p), 1'b1};
      end else begin
        pair_valid[p] = read_valid[2 * p];
        pair_key[p]   = read_key[2 * p];
        pair_entry[p] = {read_group, 1'(p), 1'b0};
      end
    end
    if (pair_valid[1] && (!pair_valid[0] || pair_key[1] > pair_key[0])) begin
      group_best_valid = 1'b1;
      group_best_key   = pair_key[1];
      group_best_entry = pair_entry[1];
    end else begin
      group_best_valid = pair_valid[0];
      group_best_key   = pair_key[0];
      group_best_entry = pair_entry[0];
    end
  end

  logic        staged_valid;
  logic        staged_live;
  logic [32:0] staged_key;
  logic [4:0]  staged_entry;
  logic        best_valid;
  logic [32:0] best_key;

  always_ff @(posedge clk) begin
    if (clear) begin
      staged_live  <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      staged_live  <= read_live;
      staged_valid <= read_live & group_best_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_key   <= group_best_key;
    staged_entry <= group_best_entry;
  end

  always_ff @(posedge clk) begin
    if (clear || (scanning && scan_count == 4'd0)) begin
      best_valid <= 1'b0;
    end else if (staged_live && staged_valid && (!best_valid || staged_key > best_key)) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_live && staged_valid && (!best_valid || staged_key > best_key)) begin
      best_key   <= staged_key;
      best_entry <= staged_entry;
    end
  end

  // Scan control
  logic        ready_beat_valid;
  logic [63:0] ready_beat_data;
  logic        ready_beat_last;
  logic        beat_slot_free;
  logic [52:0] best_data;
  logic        best_is_last;

  assign beat_slot_free = ~ready_beat_valid;
  assign scan_final     = scanning & (scan_count == 4'd10);
  assign commit         = scan_final & beat_slot_free & best_valid;
  assign commit_entry   = best_entry;
  assign best_data      = group_data[best_entry[1:0]];
  assign best_is_last   = ((drain_valid & ~(32'd1 << best_entry)) == 32'd0);
  assign drain_done     = scan_final & beat_slot_free & (~best_valid | best_is_last);

  always_ff @(posedge clk) begin
    if (clear) begin
      scanning   <= 1'b0;
      scan_count <= '0;
    end else if (!scanning) begin
      scanning   <= bank_full[drain_bank];
      scan_count <= '0;
    end else if (scan_count != 4'd10) begin
      scan_count <= scan_count + 4'd1;
    end else if (beat_slot_free) begin
      scan_count <= '0;
      scanning   <= ~drain_done;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      drain_bank <= 1'b0;
    end else if (drain_done) begin
      drain_bank <= ~drain_bank;
    end
  end

  // OUTPUT
  // A prepared beat waits behind the output register. The scan commits only into an empty
  // slot, so clus_ready steers the output enables and nothing deeper.
  always_ff @(posedge clk) begin
    if (clear) begin
      ready_beat_valid <= 1'b0;
    end else if (scan_final && beat_slot_free) begin
      ready_beat_valid <= 1'b1;
    end else if (!clus_valid || clus_ready) begin
      ready_beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_final && beat_slot_free) begin
      if (best_valid) begin
        ready_beat_data <= {6'd0, best_data[52], best_data[51], best_entry[2:0], best_entry[4:3],
                            best_data[50:46], best_data[45:41], best_data[19:0], best_data[40:20]};
        ready_beat_last <= best_is_last;
      end else begin
        ready_beat_data <= 64'h8000_0000_0000_0000;
        ready_beat_last <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      clus_valid <= 1'b0;
      clus_last  <= 1'b0;
      clus_data  <= '0;
    end else if (!clus_valid || clus_ready) begin
      clus_valid <= ready_beat_valid;
      clus_last  <= ready_beat_last & ready_beat_valid;
      clus_data  <= ready_beat_data;
    end
  end

  // The cluster count takes a second flop, so that the last one can be placed at the
  // counter's adder.
  logic cluster_sent;

  always_ff @(posedge clk) begin
    if (clear) begin
      event_out    <= 1'b0;
      cluster_sent <= 1'b0;
      cluster_out  <= 1'b0;
    end else begin
      event_out    <= clus_valid & clus_ready & clus_last;
      cluster_sent <= clus_valid & clus_ready & ~clus_data[63];
      cluster_out  <= cluster_sent;
    end
  end

  assign empty = ~|bank_full & ~|receiving & ~|collected & ~ready_beat_valid & ~clus_valid;

endmodule
