`timescale 1ns/1ps

module gemshorn_tb;

  // BENCH SIZES
  localparam int RING_DEPTH     = 16384;
  localparam int CASE_BEATS     = 4096;
  localparam int CASE_CLUSTERS  = 1024;
  localparam int MAX_EVENTS     = 64;
  localparam int ERROR_LIMIT    = 10;
  localparam int EVENT_LIMIT    = 477;
  localparam int EVENT_BOUND    = 440;  // 437 recorded for the workload run, plus three
  localparam int BIST_LIMIT     = 2000;
  localparam int BIST_MARCH     = 1280;
  localparam int REOPEN_BEAT    = 1305;  // streams reopen after the last cluster beat before a run
  localparam int REOPEN_FALL    = 1306;  // or after the last cell ready fell, whichever is later
  localparam real SLOW_CORE_NS  = 6.0;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_SEED_THRESHOLD = 12'h001;
  localparam logic [11:0] ADDR_STATUS         = 12'h002;
  localparam logic [11:0] ADDR_ERRORS         = 12'h003;
  localparam logic [11:0] ADDR_BIST_CONTROL   = 12'h004;
  localparam logic [11:0] ADDR_BIST_CYCLES    = 12'h005;
  localparam logic [11:0] ADDR_BIST_FAIL_LO   = 12'h006;
  localparam logic [11:0] ADDR_BIST_FAIL_HI   = 12'h007;
  localparam logic [11:0] ADDR_EVENTS_IN      = 12'h008;
  localparam logic [11:0] ADDR_EVENTS_OUT     = 12'h009;
  localparam logic [11:0] ADDR_CLUSTERS_OUT   = 12'h00A;
  localparam logic [11:0] ADDR_TEMPLATE       = 12'h040;

  localparam logic [31:0] ID_VALUE       = 32'h05D0_0100;
  localparam logic [31:0] STATUS_READY   = 32'h01;
  localparam logic [31:0] STATUS_PENDING = 32'h02;
  localparam logic [31:0] STATUS_ACTIVE  = 32'h04;
  localparam logic [31:0] STATUS_DONE    = 32'h08;
  localparam logic [31:0] STATUS_PASS    = 32'h10;
  localparam logic [31:0] STATUS_IDLE    = 32'h20;
  localparam logic [31:0] STATUS_MASK    = 32'h3F;
  localparam logic [31:0] CONTROL_MASK   = 32'h0000_BF01;
  localparam logic [31:0] ERROR_TEMPLATE = 32'h100;
  localparam logic [31:0] ERROR_BIST     = 32'h200;
  localparam logic [31:0] INJECT_33      = 32'h0000_A100;

  localparam logic [64:0] EMPTY_BEAT = {1'b1, 1'b1, 63'd0};

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_reg;
  logic clk_scan;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  real period_ns;
  int  core_high_ps;
  int  core_low_ps;

  // PORTS
  logic [63:0] cell_data  [4] = '{default: '0};
  logic        cell_valid [4] = '{default: 1'b0};
  logic        cell_last  [4] = '{default: 1'b0};
  logic        cell_ready [4];
  logic [63:0] clus_data;
  logic        clus_valid;
  logic        clus_last;
  logic        clus_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [71:0] scan_in = '0;
  logic [71:0] scan_out;

  gemshorn dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .cell0_data  (cell_data[0]),
    .cell0_valid (cell_valid[0]),
    .cell0_last  (cell_last[0]),
    .cell0_ready (cell_ready[0]),
    .cell1_data  (cell_data[1]),
    .cell1_valid (cell_valid[1]),
    .cell1_last  (cell_last[1]),
    .cell1_ready (cell_ready[1]),
    .cell2_data  (cell_data[2]),
    .cell2_valid (cell_valid[2]),
    .cell2_last  (cell_last[2]),
    .cell2_ready (cell_ready[2]),
    .cell3_data  (cell_data[3]),
    .cell3_valid (cell_valid[3]),
    .cell3_last  (cell_last[3]),
    .cell3_ready (cell_ready[3]),
    .clus_data   (clus_data),
    .clus_valid  (clus_valid),
    .clus_last   (clus_last),
    .clus_ready  (clus_ready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string       test_name;
  string       case_name;
  int          error_count = 0;
  bit          checks_on = 1'b0;
  longint      core_cycle = 0;
  longint      reg_cycle = 0;
  longint      last_progress = 0;
  longint      cycle_limit;
  longint      stall_limit;
  int          event_bound = EVENT_BOUND;
  logic [31:0] random_state = 32'h1234_5678;

  // CASE STORE (two slots)
  logic [64:0] cells_mem  [2 * 4 * CASE_BEATS];
  logic [64:0] expect_mem [2 * CASE_CLUSTERS];
  logic [15:0] config_mem [2 * 64];
  logic [31:0] info_mem   [2 * 8];
  int          case_events        [2];
  int          case_expect_beats  [2];
  int          case_stream_beats  [2][4];
  int          case_event_first   [2][4][MAX_EVENTS + 1];
  int          case_expect_first  [2][MAX_EVENTS + 1];

  // STREAM SOURCES
  logic [64:0] stream_ring [4][RING_DEPTH];
  int          stream_wr          [4] = '{default: 0};
  int          stream_rd          [4] = '{default: 0};
  bit          stream_enable = 1'b0;
  int          stream_stop_at     [4] = '{default: -1};
  int          gap_percent = 0;
  int          gap_max = 1;
  int          gap_left           [4] = '{default: 0};
  int          beats_taken        [4] = '{default: 0};
  int          events_begun       [4] = '{default: 0};
  int          events_ended       [4] = '{default: 0};
  bit          in_event           [4] = '{default: 1'b0};
  int          wire_beat          [4] = '{default: 0};
  longint      event_start_cycle  [4][MAX_EVENTS];
  longint      pad_until          [4] = '{default: 0};
  bit          pad_check = 1'b0;

  // CLUSTER SINK
  logic [64:0] expect_ring  [RING_DEPTH];
  int          expect_event [RING_DEPTH];
  int          expect_beat  [RING_DEPTH];
  int          expect_wr = 0;
  int          expect_rd = 0;
  bit          monitor_on = 1'b0;
  int          out_beats = 0;
  int          out_events = 0;
  int          out_nonempty = 0;
  bit          held_valid = 1'b0;
  logic [64:0] held_beat = '0;
  int          ready_mode = 0;          // 0 high, 1 random, 2 low
  int          ready_low_percent = 0;
  bit          trace = 1'b0;

  // RESET WATCH
  longint      core_reset_edges = 0;
  longint      core_release_edges = 0;
  bit          core_released_once = 1'b0;
  longint      reg_reset_edges = 0;
  longint      reg_release_edges = 0;
  longint      core_reset_reg_edges = 0;
  realtime     core_release_time = 0;
  longint      first_ready_edge [4] = '{default: 0};

  // REGISTER HOST
  bit          host_we    [256];
  logic [11:0] host_addr  [256];
  logic [31:0] host_wdata [256];
  bit          host_chain [256];
  logic [31:0] host_rdata [256];
  bit          host_acked [256];
  int          host_issued = 0;
  int          host_started = 0;
  int          host_done = 0;
  bit          host_busy = 1'b0;
  longint      host_raise_cycle = 0;
  longint      host_latency = 0;
  int          host_raise_count = 0;
  bit          host_release = 1'b0;   // fields turn to noise after the take edge
  bit          access_we = 1'b0;      // reg_we of the access in flight
  bit          ack_seen_before = 1'b0;

  // EXPECTED COUNTERS
  int          expect_events_in = 0;
  int          expect_clusters_out = 0;
  logic [31:0] expect_errors = '0;

  // REPORTING
  task automatic fail(input string message);
    error_count++;
    $error("%s", message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // CLOCK GENERATION
  // A new period takes effect from the next clock edge.
  task automatic set_core_period(input real ns);
    core_low_ps = int'(ns * 1000.0 + 0.5);
    core_high_ps = core_low_ps / 2;
    core_low_ps = core_low_ps - core_high_ps;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    set_core_period(period_ns);
    clk_core = 1'b0;
    forever begin
      #(core_low_ps / 1000.0) clk_core = 1'b1;
      #(core_high_ps / 1000.0) clk_core = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #2.5;
    forever #5 clk_reg = ~clk_reg;
  end

  initial begin
    clk_scan = 1'b0;
    #7.5;
    forever #5 clk_scan = ~clk_scan;
  end

  // CORE CYCLE COUNT AND WATCHDOG
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (checks_on && core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", core_cycle));
      finish_bench();
    end
    if (checks_on && core_cycle - last_progress > stall_limit) begin
      fail($sformatf("watchdog: nothing moved for %0d core cycles (beats left %0d %0d %0d %0d, cluster beats left %0d)",
                     stall_limit, stream_wr[0] - stream_rd[0], stream_wr[1] - stream_rd[1], stream_wr[2] - stream_rd[2],
                     stream_wr[3] - stream_rd[3], expect_wr - expect_rd));
      finish_bench();
    end
  end

  // CELL STREAM SOURCES
  task automatic take_beat(input int s);
    logic [64:0] beat;
    beat = stream_ring[s][stream_rd[s] % RING_DEPTH];
    stream_rd[s]++;
    last_progress = core_cycle;
    if (pad_check && core_cycle < pad_until[s])
      fail($sformatf("stream %0d: beat taken %0d cycles after a short event, padding needs %0d more",
                     s, core_cycle - (pad_until[s] - 1), pad_until[s] - core_cycle));
    if (!in_event[s]) begin
      if (events_begun[s] < MAX_EVENTS)
        event_start_cycle[s][events_begun[s]] = core_cycle;
      events_begun[s]++;
      in_event[s] = 1'b1;
      wire_beat[s] = 0;
    end
    if (beat[64]) begin
      if (wire_beat[s] < 255)
        pad_until[s] = core_cycle + (255 - wire_beat[s]);
      events_ended[s]++;
      in_event[s] = 1'b0;
    end
    wire_beat[s]++;
    beats_taken[s]++;
  endtask

  // Data and last carry noise while valid is low, so a beat taken without valid shows.
  for (genvar s = 0; s < 4; s++) begin : g_stream
    always @(posedge clk_core) begin
      if (checks_on && cell_valid[s] && $isunknown(cell_ready[s]))
        fail($sformatf("cell%0d_ready is unknown", s));
      if (cell_valid[s] && cell_ready[s] === 1'b1 && stream_rd[s] != stream_wr[s])
        take_beat(s);
      if (cell_valid[s] && cell_ready[s] !== 1'b1 && stream_enable) begin
        cell_valid[s] <= 1'b1;
      end else if (gap_left[s] == 0 && stream_rd[s] != stream_wr[s] && beats_taken[s] != stream_stop_at[s]
                   && stream_enable) begin
        cell_valid[s] <= 1'b1;
        {cell_last[s], cell_data[s]} <= stream_ring[s][stream_rd[s] % RING_DEPTH];
        if (gap_percent > 0 && random_below(100) < gap_percent)
          gap_left[s] = 1 + random_below(gap_max);
      end else begin
        if (gap_left[s] > 0)
          gap_left[s]--;
        cell_valid[s] <= 1'b0;
        cell_last[s] <= random_next() > 32'h8000_0000;
        cell_data[s] <= {random_next(), random_next()};
      end
    end
  end

  // CLUSTER SINK
  always @(posedge clk_core) begin
    case (ready_mode)
      0: clus_ready <= 1'b1;
      1: clus_ready <= random_below(100) >= ready_low_percent;
      default: clus_ready <= 1'b0;
    endcase
  end

  always @(posedge clk_core) begin
    logic [64:0] beat;
    logic [64:0] expected;
    if (monitor_on) begin
      beat = {clus_last, clus_data};
      if (held_valid && (clus_valid !== 1'b1 || beat !== held_beat))
        fail($sformatf("cluster stream changed while clus_ready was low: held %017h, now valid %b beat %017h",
                       held_beat, clus_valid, beat));
      if ($isunknown(clus_valid)) begin
        fail("clus_valid is unknown");
      end else if (clus_valid && clus_ready) begin
        last_progress = core_cycle;
        if (expect_rd == expect_wr) begin
          fail($sformatf("cluster beat %017h with no beat expected (after %0d events out)", beat, out_events));
        end else begin
          expected = expect_ring[expect_rd % RING_DEPTH];
          if (trace)
            $display("cycle %0d event %0d beat %0d: %017h", core_cycle, expect_event[expect_rd % RING_DEPTH],
                     expect_beat[expect_rd % RING_DEPTH], beat);
          if (beat !== expected) begin
            if (expect_event[expect_rd % RING_DEPTH] < 0)
              fail($sformatf("filler event beat %0d: expected %017h, got %017h",
                             expect_beat[expect_rd % RING_DEPTH], expected, beat));
            else
              fail($sformatf("event %0d beat %0d: expected %017h, got %017h",
                             expect_event[expect_rd % RING_DEPTH], expect_beat[expect_rd % RING_DEPTH], expected, beat));
          end
          expect_rd++;
        end
        out_beats++;
        if (!clus_data[63])
          out_nonempty++;
        if (clus_last)
          out_events++;
      end
      held_valid = clus_valid === 1'b1 && clus_ready !== 1'b1;
      held_beat = beat;
    end else begin
      held_valid = 1'b0;
    end
  end

  // RESET WATCH
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      if (core_release_edges == 0)
        core_reset_edges = 0;
      core_release_edges++;
    end
    if (checks_on) begin
      for (int s = 0; s < 4; s++) begin
        if (!rst_core_n && core_reset_edges > 8 && cell_ready[s] !== 1'b0)
          fail($sformatf("cell%0d_ready is %b during the core reset", s, cell_ready[s]));
        if (rst_core_n && first_ready_edge[s] == 0 && cell_ready[s] === 1'b1)
          first_ready_edge[s] = core_release_edges;
        if (!rst_core_n)
          first_ready_edge[s] = 0;
        if (rst_core_n && core_released_once && core_release_edges <= 16 && cell_ready[s] !== 1'b0)
          fail($sformatf("cell%0d_ready is %b %0d clk_core cycles after the core reset release", s, cell_ready[s],
                         core_release_edges - 1));
      end
      if (!rst_core_n && core_reset_edges > 8 && clus_valid !== 1'b0)
        fail($sformatf("clus_valid is %b during the core reset", clus_valid));
    end
  end

  always @(posedge rst_core_n) begin
    core_released_once = 1'b1;
    core_release_time = $realtime;
  end

  // BIST REOPENING
  // Armed when the bench writes a start. Every cell ready is low for a whole run, and no other closure in the runs
  // that write a start comes near the March's length, so the first rise after BIST_MARCH closed cycles is the
  // reopening.
  bit          reopen_watch = 1'b0;
  longint      last_cluster_cycle = -1;
  longint      last_fall_cycle = -1;
  longint      closed_since = 0;
  longint      reopen_after_beat = 0;
  longint      reopen_after_fall = 0;
  logic [3:0]  ready_before = '0;

  always @(posedge clk_core) begin
    logic [3:0] ready_now;
    longint     expected;
    for (int s = 0; s < 4; s++)
      ready_now[s] = cell_ready[s] === 1'b1;
    if (clus_valid === 1'b1 && clus_ready)
      last_cluster_cycle = core_cycle;
    if ((ready_before & ~ready_now) != 4'd0)
      last_fall_cycle = core_cycle;
    if (ready_before != 4'd0 && ready_now == 4'd0)
      closed_since = core_cycle;
    if (reopen_watch && ready_before == 4'd0 && ready_now != 4'd0 && core_cycle - closed_since >= BIST_MARCH) begin
      reopen_watch = 1'b0;
      reopen_after_beat = last_cluster_cycle < 0 ? -1 : core_cycle - last_cluster_cycle;
      reopen_after_fall = core_cycle - last_fall_cycle;
      expected = last_fall_cycle + REOPEN_FALL;
      if (last_cluster_cycle >= 0 && last_cluster_cycle + REOPEN_BEAT > expected)
        expected = last_cluster_cycle + REOPEN_BEAT;
      if (ready_now != 4'hF)
        fail($sformatf("after BIST only cell ready %b rose", ready_now));
      if (core_cycle != expected)
        fail($sformatf("streams reopened %s and %0d core cycles after the last cell ready fell; expected %0d after the beat or %0d after the fall, whichever is later",
                       last_cluster_cycle < 0 ? "with no cluster beat before" : $sformatf("%0d core cycles after the last cluster beat", reopen_after_beat),
                       reopen_after_fall, REOPEN_BEAT, REOPEN_FALL));
    end
    ready_before = ready_now;
  end

  task automatic check_reopened(input string when);
    if (reopen_watch)
      fail({"no reopening of the streams seen ", when});
    reopen_watch = 1'b0;
  endtask

  // REGISTER HOST
  // The access fields carry noise while no request is raised.
  task automatic reg_noise();
    reg_we <= random_next() > 32'h8000_0000;
    reg_addr <= 12'(random_next());
    reg_wdata <= random_next();
  endtask

  // The host is reset with the register port, so a request in flight is dropped when rst_reg_n falls.
  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_req <= 1'b0;
      reg_noise();
      if (host_busy) begin
        host_acked[host_started % 256] = 1'b0;
        host_rdata[host_started % 256] = 32'd0;
        host_started++;
        host_done++;
        host_busy = 1'b0;
      end
    end else begin
      if (host_busy && reg_ack === 1'b1) begin
        host_rdata[host_started % 256] = reg_rdata;
        host_acked[host_started % 256] = 1'b1;
        host_latency = reg_cycle - host_raise_cycle;
        host_started++;
        host_done++;
        host_busy = 1'b0;
        if (host_started != host_issued && host_chain[host_started % 256]) begin
          reg_we <= host_we[host_started % 256];
          reg_addr <= host_addr[host_started % 256];
          reg_wdata <= host_wdata[host_started % 256];
          access_we <= host_we[host_started % 256];
          host_busy = 1'b1;
          host_raise_cycle = reg_cycle;
          host_raise_count++;
        end else begin
          reg_req <= 1'b0;
          reg_noise();
        end
      end else if (host_busy && host_release && reg_cycle == host_raise_cycle + 1) begin
        // This is the edge that takes the request, and the block has registered the fields by its end.
        reg_noise();
      end else if (!host_busy && host_started != host_issued) begin
        reg_req <= 1'b1;
        reg_we <= host_we[host_started % 256];
        reg_addr <= host_addr[host_started % 256];
        reg_wdata <= host_wdata[host_started % 256];
        access_we <= host_we[host_started % 256];
        host_busy = 1'b1;
        host_raise_cycle = reg_cycle;
        host_raise_count++;
      end else if (!host_busy) begin
        reg_noise();
      end
    end
  end

  always @(posedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
    if (!rst_reg_n) begin
      reg_reset_edges++;
      reg_release_edges = 0;
    end else begin
      if (reg_release_edges == 0)
        reg_reset_edges = 0;
      reg_release_edges++;
    end
    if (!rst_core_n)
      core_reset_reg_edges++;
    else
      core_reset_reg_edges = 0;
    if (reg_ack === 1'b1)
      last_progress = core_cycle;
    if (checks_on && reg_release_edges > 2) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && reg_req !== 1'b1)
        fail($sformatf("reg_ack with no request pending (address %03h)", reg_addr));
      if (reg_ack === 1'b1 && ack_seen_before)
        fail("reg_ack high for two cycles in a row");
      if ((reg_ack !== 1'b1 || access_we) && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata is %08h outside the acknowledge of a read", reg_rdata));
      if (reg_ack === 1'b1 && core_reset_reg_edges > 4)
        fail("reg_ack during the core reset");
      if (reg_ack === 1'b1 && rst_core_n && core_released_once && core_reset_reg_edges == 0
          && $realtime - core_release_time < 16.0 * period_ns)
        fail("reg_ack within 16 clk_core cycles of the core reset release");
    end
    if (checks_on && !rst_reg_n && reg_reset_edges > 4 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b during the register-port reset", reg_ack));
    if (checks_on && host_busy && reg_cycle - host_raise_cycle > 4000)
      fail($sformatf("no reg_ack for the access to %03h after 4000 clk_reg cycles", reg_addr));
    ack_seen_before = reg_ack === 1'b1;
  end

  task automatic reg_push(input bit we, input logic [11:0] addr, input logic [31:0] wdata, input bit chain);
    while (host_issued - host_done >= 255)
      @(negedge clk_reg);
    host_we[host_issued % 256] = we;
    host_addr[host_issued % 256] = addr;
    host_wdata[host_issued % 256] = wdata;
    host_chain[host_issued % 256] = chain;
    host_issued++;
  endtask

  task automatic reg_wait_all();
    while (host_done != host_issued)
      @(negedge clk_reg);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int index;
    index = host_issued;
    reg_push(1'b0, addr, 32'd0, 1'b0);
    while (host_done <= index)
      @(negedge clk_reg);
    if (!host_acked[index % 256])
      fail($sformatf("read of %03h dropped by a register-port reset", addr));
    data = host_rdata[index % 256];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int index;
    index = host_issued;
    reg_push(1'b1, addr, data, 1'b0);
    while (host_done <= index)
      @(negedge clk_reg);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%03h): expected %08h, got %08h (mask %08h)", name, addr, expected & mask, data & mask, mask));
  endtask

  // CASE LOADING
  function automatic string case_file(input string name, input string file);
    return $sformatf("tests/cases/%s/%s", name, file);
  endfunction

  task automatic check_file(input string path, output bit found);
    int handle;
    handle = $fopen(path, "r");
    found = handle != 0;
    if (found)
      $fclose(handle);
    else
      fail($sformatf("cannot open %s", path));
  endtask

  task automatic load_case(input int slot, input string name);
    bit found;
    int lasts;
    check_file(case_file(name, "info.hex"), found);
    if (!found)
      finish_bench();
    for (int i = 0; i < 8; i++)
      info_mem[slot * 8 + i] = 32'd0;
    for (int i = 0; i < 64; i++)
      config_mem[slot * 64 + i] = 16'd0;
    for (int i = 0; i < 4 * CASE_BEATS; i++)
      cells_mem[slot * 4 * CASE_BEATS + i] = 65'd0;
    for (int i = 0; i < CASE_CLUSTERS; i++)
      expect_mem[slot * CASE_CLUSTERS + i] = 65'd0;
    $readmemh(case_file(name, "info.hex"), info_mem, slot * 8, slot * 8 + 7);
    $readmemh(case_file(name, "config.hex"), config_mem, slot * 64, slot * 64 + 48);
    case_events[slot] = int'(info_mem[slot * 8]);
    case_expect_beats[slot] = int'(info_mem[slot * 8 + 1]);
    if (case_events[slot] < 1 || case_events[slot] > MAX_EVENTS || case_expect_beats[slot] > CASE_CLUSTERS) begin
      fail($sformatf("case %s: %0d events and %0d cluster beats do not fit the bench", name, case_events[slot],
                     case_expect_beats[slot]));
      finish_bench();
    end
    for (int s = 0; s < 4; s++) begin
      case_stream_beats[slot][s] = int'(info_mem[slot * 8 + 2 + s]);
      if (case_stream_beats[slot][s] > CASE_BEATS) begin
        fail($sformatf("case %s: %0d beats on stream %0d do not fit the bench", name, case_stream_beats[slot][s], s));
        finish_bench();
      end
      check_file(case_file(name, $sformatf("cells_q%0d.hex", s)), found);
      if (!found)
        finish_bench();
      $readmemh(case_file(name, $sformatf("cells_q%0d.hex", s)), cells_mem, (slot * 4 + s) * CASE_BEATS,
                (slot * 4 + s) * CASE_BEATS + case_stream_beats[slot][s] - 1);
      lasts = 0;
      case_event_first[slot][s][0] = 0;
      for (int i = 0; i < case_stream_beats[slot][s]; i++) begin
        if (cells_mem[(slot * 4 + s) * CASE_BEATS + i][64]) begin
          lasts++;
          if (lasts <= MAX_EVENTS)
            case_event_first[slot][s][lasts] = i + 1;
        end
      end
      if (lasts != case_events[slot] || case_event_first[slot][s][lasts] != case_stream_beats[slot][s])
        fail($sformatf("case %s stream %0d: %0d last flags in %0d beats for %0d events", name, s, lasts,
                       case_stream_beats[slot][s], case_events[slot]));
    end
    check_file(case_file(name, "expect.hex"), found);
    if (!found)
      finish_bench();
    $readmemh(case_file(name, "expect.hex"), expect_mem, slot * CASE_CLUSTERS,
              slot * CASE_CLUSTERS + case_expect_beats[slot] - 1);
    lasts = 0;
    case_expect_first[slot][0] = 0;
    for (int i = 0; i < case_expect_beats[slot]; i++) begin
      if (expect_mem[slot * CASE_CLUSTERS + i][64]) begin
        lasts++;
        if (lasts <= MAX_EVENTS)
          case_expect_first[slot][lasts] = i + 1;
      end
    end
    if (lasts != case_events[slot] || case_expect_first[slot][lasts] != case_expect_beats[slot])
      fail($sformatf("case %s: %0d cluster last flags in %0d beats for %0d events", name, lasts,
                     case_expect_beats[slot], case_events[slot]));
    $display("case %s: %0d events, %0d cluster beats, stream beats %0d %0d %0d %0d, errors %02h, threshold %04h",
             name, case_events[slot], case_expect_beats[slot], case_stream_beats[slot][0], case_stream_beats[slot][1],
             case_stream_beats[slot][2], case_stream_beats[slot][3], info_mem[slot * 8 + 6], config_mem[slot * 64]);
  endtask

  function automatic int case_nonempty(input int slot, input int first, input int count);
    int total;
    total = 0;
    for (int i = case_expect_first[slot][first]; i < case_expect_first[slot][first + count]; i++)
      if (!expect_mem[slot * CASE_CLUSTERS + i][63])
        total++;
    return total;
  endfunction

  // TRAFFIC CONTROL
  task automatic offer_events(input int slot, input int first, input int count);
    int index;
    for (int s = 0; s < 4; s++) begin
      for (int i = case_event_first[slot][s][first]; i < case_event_first[slot][s][first + count]; i++) begin
        stream_ring[s][stream_wr[s] % RING_DEPTH] = cells_mem[(slot * 4 + s) * CASE_BEATS + i];
        stream_wr[s]++;
      end
    end
    for (int e = first; e < first + count; e++) begin
      for (int i = case_expect_first[slot][e]; i < case_expect_first[slot][e + 1]; i++) begin
        index = expect_wr % RING_DEPTH;
        expect_ring[index] = expect_mem[slot * CASE_CLUSTERS + i];
        expect_event[index] = e;
        expect_beat[index] = i - case_expect_first[slot][e];
        expect_wr++;
      end
    end
    expect_events_in += count;
    expect_clusters_out += case_nonempty(slot, first, count);
  endtask

  // An event of zero energies has no seed under any threshold, so its result needs no configuration, and it stays
  // empty when a stream length error pads or cuts it.
  task automatic offer_empty_event(input int lengths [4] = '{256, 256, 256, 256});
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < lengths[s]; i++) begin
        stream_ring[s][stream_wr[s] % RING_DEPTH] = {i == lengths[s] - 1, 64'd0};
        stream_wr[s]++;
      end
    end
    expect_ring[expect_wr % RING_DEPTH] = EMPTY_BEAT;
    expect_event[expect_wr % RING_DEPTH] = -1;
    expect_beat[expect_wr % RING_DEPTH] = 0;
    expect_wr++;
    expect_events_in++;
  endtask

  task automatic clear_traffic();
    for (int s = 0; s < 4; s++) begin
      stream_rd[s] = stream_wr[s];
      stream_stop_at[s] = -1;
      gap_left[s] = 0;
      beats_taken[s] = 0;
      events_begun[s] = 0;
      events_ended[s] = 0;
      in_event[s] = 1'b0;
      wire_beat[s] = 0;
      pad_until[s] = 0;
    end
    expect_rd = expect_wr;
    out_beats = 0;
    out_events = 0;
    out_nonempty = 0;
    expect_events_in = 0;
    expect_clusters_out = 0;
    expect_errors = 32'd0;
  endtask

  function automatic bit streams_empty();
    for (int s = 0; s < 4; s++)
      if (stream_rd[s] != stream_wr[s])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int max_events_begun();
    int most;
    most = 0;
    for (int s = 0; s < 4; s++)
      if (events_begun[s] > most)
        most = events_begun[s];
    return most;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_drained();
    logic [31:0] status;
    while (!(streams_empty() && expect_rd == expect_wr))
      @(negedge clk_core);
    wait_core(20);
    for (int poll = 0; poll < 50; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[5])
        break;
      if (poll == 49)
        fail($sformatf("STATUS %08h: idle never set after the last cluster", status));
    end
  endtask

  // RESETS
  task automatic initial_reset(input real length_ns);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  // Traffic is stopped and the rings are cleared after the reset has reached the input ports.
  task automatic core_reset_pulse(input real length_ns, input bit reg_too);
    stream_enable = 1'b0;
    monitor_on = 1'b0;
    rst_core_n = 1'b0;
    if (reg_too)
      rst_reg_n = 1'b0;
    #(length_ns / 2.0);
    clear_traffic();
    monitor_on = 1'b1;
    stream_enable = 1'b1;
    #(length_ns / 2.0);
    rst_core_n = 1'b1;
    if (reg_too)
      rst_reg_n = 1'b1;
  endtask

  // CONFIGURATION
  task automatic configure(input int slot);
    reg_push(1'b1, ADDR_SEED_THRESHOLD, {16'd0, config_mem[slot * 64]}, 1'b0);
    for (int e = 0; e < 48; e++)
      reg_push(1'b1, ADDR_TEMPLATE + 12'(e), {16'd0, config_mem[slot * 64 + 1 + e]}, 1'b1);
    reg_wait_all();
  endtask

  task automatic check_counters(input string when);
    reg_expect(ADDR_EVENTS_IN, expect_events_in, 32'hFFFF_FFFF, {"EVENTS_IN ", when});
    reg_expect(ADDR_EVENTS_OUT, expect_events_in, 32'hFFFF_FFFF, {"EVENTS_OUT ", when});
    reg_expect(ADDR_CLUSTERS_OUT, expect_clusters_out, 32'hFFFF_FFFF, {"CLUSTERS_OUT ", when});
    reg_expect(ADDR_ERRORS, expect_errors, 32'hFFFF_FFFF, {"ERRORS ", when});
    if (out_nonempty != expect_clusters_out)
      fail($sformatf("%0d non-empty cluster beats seen at the port, %0d expected", out_nonempty, expect_clusters_out));
  endtask

  task automatic report_events();
    $display("%0d events in, %0d cluster beats out (%0d not empty) at core cycle %0d", expect_events_in, out_beats,
             out_nonempty, core_cycle);
  endtask

  function automatic longint event_interval(output int worst_stream, output int worst_event);
    longint worst;
    worst = 0;
    worst_stream = 0;
    worst_event = 0;
    for (int s = 0; s < 4; s++)
      for (int e = 1; e < events_begun[s] && e < MAX_EVENTS; e++)
        if (event_start_cycle[s][e] - event_start_cycle[s][e - 1] > worst) begin
          worst = event_start_cycle[s][e] - event_start_cycle[s][e - 1];
          worst_stream = s;
          worst_event = e;
        end
    return worst;
  endfunction

  function automatic longint stream_interval(input int s);
    longint worst;
    worst = 0;
    for (int e = 1; e < events_begun[s] && e < MAX_EVENTS; e++)
      if (event_start_cycle[s][e] - event_start_cycle[s][e - 1] > worst)
        worst = event_start_cycle[s][e] - event_start_cycle[s][e - 1];
    return worst;
  endfunction

  // BIST HELPERS
  task automatic poll_status(input logic [31:0] wanted, output logic [31:0] status, output bit active_seen);
    active_seen = 1'b0;
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[2])
        active_seen = 1'b1;
      if ((status & wanted) == wanted)
        return;
    end
    fail($sformatf("STATUS %08h never showed %08h", status, wanted));
  endtask

  task automatic run_bist(input bit inject, input int index, input logic [31:0] fail_lo, input logic [31:0] fail_hi,
                          input bit print_figure, input bit side_accesses);
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] cycles;
    bit          active_seen;
    control = {16'd0, inject, 1'b0, 6'(index), 8'd0};
    reopen_watch = 1'b1;
    reg_write(ADDR_BIST_CONTROL, control | 32'd1);
    reg_expect(ADDR_BIST_CONTROL, control, CONTROL_MASK, "BIST_CONTROL after start");
    reg_read(ADDR_STATUS, status);
    if (status[3] || !(status[1] || status[2]))
      fail($sformatf("STATUS %08h right after a BIST start: expected pending or active and done clear", status));
    // Inject fields written during a run wait for the next start, so this run must still pass.
    if (side_accesses) begin
      reg_write(ADDR_BIST_CONTROL, INJECT_33);
      reg_expect(ADDR_BIST_CONTROL, INJECT_33, CONTROL_MASK, "BIST_CONTROL written during BIST");
      reg_write(ADDR_BIST_CONTROL, INJECT_33 | 32'd1);
      for (int e = 0; e < 48; e += 6)
        reg_write(ADDR_TEMPLATE + 12'(e), 32'h0000_FFFF);
      reg_write(ADDR_SEED_THRESHOLD, 32'h0000_1234);
      reg_expect(ADDR_SEED_THRESHOLD, 32'h0000_1234, 32'h0000_FFFF, "SEED_THRESHOLD written during BIST");
      reg_write(ADDR_SEED_THRESHOLD, {16'd0, config_mem[0]});
      reg_read(ADDR_STATUS, status);
      if (!status[2])
        fail($sformatf("STATUS %08h: BIST no longer active after the side accesses", status));
    end
    poll_status(STATUS_DONE, status, active_seen);
    if (!active_seen)
      fail($sformatf("STATUS never showed BIST active, inject %0d index %0d", inject, index));
    check_reopened($sformatf("after BIST with inject %0d index %0d", inject, index));
    if (print_figure)
      $display("streams reopened %0d core cycles after the last cell ready fell", reopen_after_fall);
    if ((status & STATUS_MASK) !== (STATUS_READY | STATUS_DONE | STATUS_IDLE | ((fail_lo == 0 && fail_hi == 0) ? STATUS_PASS : 0)))
      fail($sformatf("STATUS %08h after BIST with inject %0d index %0d", status, inject, index));
    reg_read(ADDR_BIST_CYCLES, cycles);
    if (print_figure)
      $display("FIGURE bist_cycles %0d", cycles);
    else
      $display("BIST inject %0d index %0d: %0d cycles", inject, index, cycles);
    if (cycles >= BIST_LIMIT || cycles < BIST_MARCH)
      fail($sformatf("BIST_CYCLES %0d outside %0d to %0d", cycles, BIST_MARCH, BIST_LIMIT - 1));
    reg_expect(ADDR_BIST_FAIL_LO, fail_lo, 32'hFFFF_FFFF, $sformatf("BIST_FAIL_LO, inject %0d index %0d", inject, index));
    reg_expect(ADDR_BIST_FAIL_HI, fail_hi, 32'h000F_FFFF, $sformatf("BIST_FAIL_HI, inject %0d index %0d", inject, index));
  endtask

  // RUNS
  task automatic bench_start(input real reset_ns);
    fork
      initial_reset(reset_ns);
    join_none
    wait_core(6);
    checks_on = 1'b1;
    while (!rst_core_n || !rst_reg_n)
      @(negedge clk_core);
    stream_enable = 1'b1;
    monitor_on = 1'b1;
  endtask

  task automatic finish_case(input string when);
    wait_drained();
    report_events();
    check_counters(when);
    reg_expect(ADDR_STATUS, STATUS_READY | STATUS_IDLE, STATUS_MASK & ~(STATUS_DONE | STATUS_PASS), {"STATUS ", when});
  endtask

  // The pile-up run sends the spread case ahead of its own events, with the same configuration. The spread
  // events come first because the interval from the second to the third event holds a whole fit.
  task automatic run_throughput(input bit figure);
    longint worst;
    int     worst_stream;
    int     worst_event;
    load_case(0, case_name);
    if (!figure) begin
      load_case(1, "spread");
      for (int i = 0; i < 49; i++)
        if (config_mem[64 + i] !== config_mem[i])
          fail($sformatf("cases %s and spread differ in configuration word %0d", case_name, i));
    end
    bench_start(100.0);
    configure(0);
    if (!figure)
      offer_events(1, 0, case_events[1]);
    offer_events(0, 0, case_events[0]);
    expect_errors = info_mem[6];
    finish_case("at the end");
    worst = event_interval(worst_stream, worst_event);
    if (figure)
      $display("FIGURE event_cycles %0d", worst);
    else
      $display("event_cycles %0d", worst);
    $display("longest interval on stream %0d before event %0d; on stream 0 alone %0d", worst_stream, worst_event,
             stream_interval(0));
    if (worst > EVENT_LIMIT)
      fail($sformatf("%0d core cycles between the first beats of events %0d and %0d on stream %0d, limit %0d", worst,
                     worst_event - 1, worst_event, worst_stream, EVENT_LIMIT));
    else if (worst > event_bound)
      fail($sformatf("%0d core cycles between the first beats of events %0d and %0d on stream %0d, more than %0d",
                     worst, worst_event - 1, worst_event, worst_stream, event_bound));
  endtask

  task automatic run_borders();
    load_case(0, case_name);
    bench_start(100.0);
    configure(0);
    offer_events(0, 0, case_events[0]);
    expect_errors = info_mem[6];

    // A stream that waits after the last word of row 14 (or the first word of row 21) keeps noise on its
    // bus while quadrant 1 still needs its border column of that row for the seeds at (14, 0) and (21, 31).
    stream_stop_at[0] = 15 * 8;
    stream_stop_at[1] = 12 * 8;
    stream_stop_at[2] = 21 * 8 + 1;
    while (beats_taken[0] != stream_stop_at[0] || beats_taken[1] != stream_stop_at[1])
      @(negedge clk_core);
    wait_core(300);
    stream_stop_at[1] = -1;
    while (beats_taken[1] < 16 * 8)
      @(negedge clk_core);
    stream_stop_at[0] = -1;
    while (beats_taken[2] != stream_stop_at[2])
      @(negedge clk_core);
    wait_core(300);
    stream_stop_at[2] = -1;

    hold_stream_two(256 + 12 * 8 + 3, 2500);

    // A short wait in row 31 of event 8 lets quadrant 1 run into event 9, so that its seed at (31, 31) of
    // event 8 is decided by the border unit while its own finder gives the first seeds of event 9.
    stream_stop_at[2] = 8 * 256 + 31 * 8 + 3;
    while (beats_taken[2] != stream_stop_at[2])
      @(negedge clk_core);
    wait_core(12);
    stream_stop_at[2] = -1;
    finish_case("at the end");
  endtask

  task automatic hold_stream_two(input int stop_beat, input int cycles);
    int row;
    int ceiling;
    int settled [4];
    row = stop_beat / 8;
    stream_stop_at[2] = stop_beat;
    while (beats_taken[2] != stop_beat)
      @(negedge clk_core);
    // A neighbour may start row r only once quadrant 2 has finished row r - 6, and quadrant 2 cannot finish
    // row - 1 before its own row is complete.
    ceiling = (row + 5) * 8;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      if (beats_taken[1] > ceiling || beats_taken[3] > ceiling)
        fail($sformatf("skew: streams 1 and 3 took %0d and %0d beats while stream 2 waits in row %0d (limit %0d)",
                       beats_taken[1], beats_taken[3], row, ceiling));
      if (beats_taken[0] > (row + 11) * 8)
        fail($sformatf("skew: stream 0 took %0d beats while stream 2 waits in row %0d", beats_taken[0], row));
      if (beats_taken[2] != stop_beat)
        fail("stream 2 moved during its pause");
    end
    for (int s = 0; s < 4; s++)
      settled[s] = beats_taken[s];
    $display("stream 2 paused in absolute row %0d: beats taken %0d %0d %0d %0d", row, settled[0], settled[1], settled[2],
             settled[3]);
    if (settled[1] != ceiling || settled[3] != ceiling)
      fail($sformatf("skew: streams 1 and 3 stopped at beats %0d and %0d while row %0d of quadrant 2 is finished (%0d expected)",
                     settled[1], settled[3], row - 2, ceiling));
    stream_stop_at[2] = -1;
  endtask

  task automatic run_backpressure();
    int held_from;
    int most;
    load_case(0, case_name);
    bench_start(100.0);
    configure(0);
    gap_percent = 30;
    gap_max = 12;
    offer_events(0, 0, case_events[0]);
    expect_errors = info_mem[6];
    while (out_beats <= case_expect_first[0][1])
      @(negedge clk_core);
    @(negedge clk_core);
    ready_mode = 2;
    wait_core(2);
    held_from = out_events;
    most = 0;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(negedge clk_core);
      if (max_events_begun() > most)
        most = max_events_begun();
      if (most > held_from + 4)
        fail($sformatf("input began event %0d while event %0d waits at the cluster port", most - 1, held_from));
    end
    $display("clus_ready low for 4000 cycles from event %0d: input reached event %0d", held_from, most - 1);
    if (most < held_from + 3)
      fail($sformatf("input stopped at event %0d, three events behind the held event %0d expected", most - 1,
                     held_from));
    ready_low_percent = 40;
    ready_mode = 1;
    finish_case("at the end");
  endtask

  task automatic run_errors();
    logic [31:0] errors;
    int          lowest;
    load_case(0, case_name);
    bench_start(100.0);
    configure(0);
    pad_check = 1'b1;
    offer_events(0, 0, case_events[0]);
    expect_errors = info_mem[6];
    finish_case("after the case");
    errors = info_mem[6];
    if (errors == 0)
      fail("the errors case expects no error bit");
    lowest = 0;
    while (lowest < 31 && !errors[lowest])
      lowest++;
    reg_write(ADDR_ERRORS, 32'd0);
    reg_expect(ADDR_ERRORS, errors, 32'hFFFF_FFFF, "ERRORS after writing zero");
    reg_write(ADDR_ERRORS, 32'd1 << lowest);
    reg_expect(ADDR_ERRORS, errors & ~(32'd1 << lowest), 32'hFFFF_FFFF, "ERRORS after clearing its lowest bit");
    reg_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after clearing all bits");

    // short and long events on every stream
    offer_empty_event('{1, 100, 255, 200});
    offer_empty_event('{257, 260, 300, 511});
    offer_empty_event();
    expect_errors = 32'h0000_00FF;
    expect_events_in = case_events[0] + 3;
    finish_case("after length errors on every stream");
    reg_write(ADDR_ERRORS, 32'h0000_000F);
    reg_expect(ADDR_ERRORS, 32'h0000_00F0, 32'hFFFF_FFFF, "ERRORS after clearing the short-event bits");
    reg_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after clearing the long-event bits");
  endtask

  task automatic run_bist_test();
    int inject_macros [13];
    inject_macros = '{4 + 12 * 2 + 5, 0, 1, 2, 3, 4, 4 + 5, 4 + 12 + 2, 4 + 12 + 11, 4 + 24 + 3, 4 + 36, 4 + 36 + 7, 51};
    load_case(0, "workload");
    bench_start(100.0);
    configure(0);
    reg_expect(ADDR_STATUS, STATUS_READY | STATUS_IDLE, STATUS_MASK, "STATUS before BIST");
    run_bist(1'b0, 0, 32'd0, 32'd0, 1'b1, 1'b1);
    reg_expect(ADDR_ERRORS, ERROR_TEMPLATE | ERROR_BIST, 32'hFFFF_FFFF, "ERRORS after a second start and template writes during BIST");
    reg_write(ADDR_ERRORS, ERROR_TEMPLATE | ERROR_BIST);
    reg_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after write-one-to-clear");
    // every row buffer, a cell bank and a scratch bank of each partition, and both ends of each flag word
    foreach (inject_macros[i])
      run_bist(1'b1, inject_macros[i], inject_macros[i] < 32 ? 32'd1 << inject_macros[i] : 32'd0,
               inject_macros[i] >= 32 ? 32'd1 << (inject_macros[i] - 32) : 32'd0, 1'b0, 1'b0);
    run_bist(1'b0, 4 + 12 * 3, 32'd0, 32'd0, 1'b0, 1'b0);
    offer_events(0, 0, 2);
    finish_case("after BIST");
  endtask

  task automatic run_bist_traffic();
    int          begun_at_request;
    int          begun_at_ack;
    int          drain_point;
    logic [31:0] status;
    bit          active_seen;
    bit          pending_seen;
    load_case(0, case_name);
    bench_start(100.0);
    configure(0);
    gap_percent = 20;
    gap_max = 6;
    offer_events(0, 0, case_events[0]);
    expect_errors = info_mem[6];
    while (!(events_begun[0] == 5 && wire_beat[0] >= 100))
      @(negedge clk_core);
    @(negedge clk_reg);
    begun_at_request = max_events_begun();
    reopen_watch = 1'b1;
    reg_write(ADDR_BIST_CONTROL, 32'd1);
    begun_at_ack = max_events_begun();
    active_seen = 1'b0;
    pending_seen = 1'b0;
    for (int poll = 0; poll < 400 && !active_seen; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[3])
        break;
      if (status[1] && !status[2])
        pending_seen = 1'b1;
      if (status[2]) begin
        active_seen = 1'b1;
        drain_point = events_begun[0];
        $display("BIST requested with %0d to %0d events begun; active after event %0d, %0d events out", begun_at_request,
                 begun_at_ack, drain_point - 1, out_events);
        if (drain_point < begun_at_request || drain_point > begun_at_ack)
          fail($sformatf("streams stopped after %0d events, request came with %0d to %0d begun", drain_point,
                         begun_at_request, begun_at_ack));
        for (int s = 0; s < 4; s++)
          if (events_begun[s] != drain_point || events_ended[s] != drain_point)
            fail($sformatf("stream %0d: %0d events begun and %0d ended while BIST is active, %0d expected", s,
                           events_begun[s], events_ended[s], drain_point));
        if (out_events != drain_point)
          fail($sformatf("BIST active with %0d events out of %0d before it", out_events, drain_point));
      end
    end
    if (!active_seen)
      fail($sformatf("STATUS never showed BIST active (last %08h)", status));
    if (!pending_seen)
      fail("STATUS never showed BIST pending while the streams drained");
    poll_status(STATUS_DONE, status, active_seen);
    if ((status & (STATUS_PASS | STATUS_ACTIVE | STATUS_PENDING)) != STATUS_PASS)
      fail($sformatf("STATUS %08h after BIST during traffic", status));
    check_reopened("after BIST during traffic");
    $display("streams reopened %0d core cycles after the last cluster beat and %0d after the last cell ready fell",
             reopen_after_beat, reopen_after_fall);
    reg_expect(ADDR_BIST_FAIL_LO, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL_LO after BIST during traffic");
    reg_expect(ADDR_BIST_FAIL_HI, 32'd0, 32'h000F_FFFF, "BIST_FAIL_HI after BIST during traffic");
    finish_case("after BIST during traffic");
  endtask

  task automatic run_reset_core();
    logic [31:0] status;
    bit          active_seen;
    int          resume;
    int          index;
    int          ready_count;
    load_case(0, case_name);
    bench_start(100.0);
    configure(0);
    offer_events(0, 0, case_events[0]);
    while (!(events_begun[0] == 3 && wire_beat[0] >= 100))
      @(negedge clk_core);
    resume = out_events;
    // The BIST start is raised just before the reset and must be carried out exactly once after it.
    index = host_issued;
    ready_count = host_raise_count;
    reopen_watch = 1'b1;
    reg_push(1'b1, ADDR_BIST_CONTROL, 32'd1, 1'b0);
    while (host_raise_count <= ready_count)
      @(negedge clk_reg);
    @(posedge clk_reg);
    #3.1;
    core_reset_pulse(40.0, 1'b0);
    offer_empty_event();
    while (host_done <= index)
      @(negedge clk_reg);
    if (!host_acked[index % 256])
      fail("request held through the core reset was dropped");
    poll_status(STATUS_DONE, status, active_seen);
    if ((status & (STATUS_PASS | STATUS_ACTIVE | STATUS_PENDING)) != STATUS_PASS)
      fail($sformatf("STATUS %08h after the BIST requested across the core reset", status));
    check_reopened("after the BIST requested across the core reset");
    while (expect_rd != expect_wr)
      @(negedge clk_core);
    $display("cell ready rose %0d %0d %0d %0d clk_core cycles after the core reset release", first_ready_edge[0] - 1,
             first_ready_edge[1] - 1, first_ready_edge[2] - 1, first_ready_edge[3] - 1);
    reg_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after the held BIST start (a repeat sets bit 9)");
    reg_expect(ADDR_SEED_THRESHOLD, 32'h40, 32'h0000_FFFF, "SEED_THRESHOLD after the core reset");
    configure(0);
    $display("core reset during event 2; resuming from event %0d", resume);
    offer_events(0, resume, case_events[0] - resume);
    expect_errors = info_mem[6];
    finish_case("after the core reset");
    reg_read(ADDR_STATUS, status);
    if (!status[3] || !status[4])
      fail($sformatf("STATUS %08h: BIST done and pass lost", status));
  endtask

  task automatic run_reset_reg();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    int          span;
    int          index;
    string       outcome;
    load_case(0, case_name);
    bench_start(100.0);
    configure(0);
    outcome = "";
    gap_percent = 10;
    gap_max = 4;
    offer_events(0, 0, case_events[0]);
    expect_errors = info_mem[6];
    while (!(events_begun[0] == 1 && wire_beat[0] >= 64))
      @(negedge clk_core);
    reg_read(ADDR_BIST_CONTROL, data);
    span = int'(host_latency);
    $display("register access takes %0d clk_reg cycles from request to acknowledge", span);
    for (int offset = 0; offset <= span + 1; offset++) begin
      first = {16'd0, 1'b1, 1'b0, 6'(2 * offset + 1), 8'd0};
      second = {16'd0, 1'b0, 1'b0, 6'(2 * offset + 2), 8'd0};
      index = host_raise_count;
      reg_push(1'b1, ADDR_BIST_CONTROL, first, 1'b0);
      while (host_raise_count <= index)
        @(negedge clk_reg);
      repeat (offset) @(posedge clk_reg);
      #1;
      rst_reg_n = 1'b0;
      #40;
      rst_reg_n = 1'b1;
      reg_wait_all();
      outcome = {outcome, host_acked[(host_done - 1) % 256] ? "a" : "d"};
      @(posedge clk_reg);
      #1;
      reg_write(ADDR_BIST_CONTROL, second);
      reg_read(ADDR_BIST_CONTROL, data);
      if ((data & CONTROL_MASK) !== second)
        fail($sformatf("reset in cycle %0d of a write: BIST_CONTROL reads %08h, the later write gave %08h", offset,
                       data, second));
    end
    $display("write cut by the register-port reset in cycles 0 to %0d: %s (a acknowledged, d dropped)", span + 1, outcome);
    reg_expect(ADDR_SEED_THRESHOLD, {16'd0, config_mem[0]}, 32'h0000_FFFF, "SEED_THRESHOLD after the register-port resets");
    reg_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after the register-port resets");
    reg_write(ADDR_BIST_CONTROL, 32'd0);
    finish_case("after the register-port resets");
    reg_expect(ADDR_STATUS, STATUS_READY | STATUS_IDLE, STATUS_MASK, "STATUS after the register-port resets");
  endtask

  task automatic run_reset_both();
    load_case(0, case_name);
    bench_start(40.0);
    configure(0);
    gap_percent = 5;
    gap_max = 3;
    offer_events(0, 0, case_events[0]);
    while (!(events_begun[0] == 2 && wire_beat[0] >= 50))
      @(negedge clk_core);
    reg_push(1'b0, ADDR_EVENTS_IN, 32'd0, 1'b0);
    @(posedge clk_reg);
    #2.3;
    core_reset_pulse(40.0, 1'b1);
    reg_wait_all();
    reg_expect(ADDR_EVENTS_IN, 32'd0, 32'hFFFF_FFFF, "EVENTS_IN after both resets");
    reg_expect(ADDR_SEED_THRESHOLD, 32'h40, 32'h0000_FFFF, "SEED_THRESHOLD after both resets");
    configure(0);
    offer_events(0, 0, case_events[0]);
    expect_errors = info_mem[6];
    finish_case("after both resets");
  endtask

  // Accesses whose fields turn to noise at the edge that takes them, the last two back to back.
  task automatic released_accesses(input string when);
    host_release = 1'b1;
    reg_write(ADDR_SEED_THRESHOLD, 32'h0000_3C5A);
    reg_expect(ADDR_SEED_THRESHOLD, 32'h0000_3C5A, 32'h0000_FFFF, {"SEED_THRESHOLD ", when});
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID ", when});
    reg_push(1'b1, ADDR_BIST_CONTROL, 32'h0000_9500, 1'b0);
    reg_push(1'b0, ADDR_BIST_CONTROL, 32'd0, 1'b1);
    reg_push(1'b0, ADDR_STATUS, 32'd0, 1'b1);
    reg_wait_all();
    if ((host_rdata[(host_done - 2) % 256] & CONTROL_MASK) !== 32'h0000_9500)
      fail($sformatf("BIST_CONTROL read back %08h after writing 00009500 %s", host_rdata[(host_done - 2) % 256], when));
    if ((host_rdata[(host_done - 1) % 256] & STATUS_MASK) !== (STATUS_READY | STATUS_IDLE))
      fail($sformatf("STATUS read back to back gave %08h %s", host_rdata[(host_done - 1) % 256], when));
    reg_write(ADDR_BIST_CONTROL, 32'd0);
    host_release = 1'b0;
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] undefined [12];
    int          refused;
    load_case(0, "workload");
    load_case(1, case_name);
    bench_start(100.0);

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(ADDR_SEED_THRESHOLD, 32'h40, 32'h0000_FFFF, "SEED_THRESHOLD reset value");
    reg_expect(ADDR_STATUS, STATUS_READY | STATUS_IDLE, STATUS_MASK, "STATUS reset value");
    reg_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS reset value");
    reg_expect(ADDR_BIST_CONTROL, 32'd0, 32'hFFFF_FFFF, "BIST_CONTROL reset value");
    reg_expect(ADDR_BIST_CYCLES, 32'd0, 32'hFFFF_FFFF, "BIST_CYCLES reset value");
    reg_expect(ADDR_BIST_FAIL_LO, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL_LO reset value");
    reg_expect(ADDR_BIST_FAIL_HI, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL_HI reset value");
    reg_expect(ADDR_EVENTS_IN, 32'd0, 32'hFFFF_FFFF, "EVENTS_IN reset value");
    reg_expect(ADDR_EVENTS_OUT, 32'd0, 32'hFFFF_FFFF, "EVENTS_OUT reset value");
    reg_expect(ADDR_CLUSTERS_OUT, 32'd0, 32'hFFFF_FFFF, "CLUSTERS_OUT reset value");
    reg_expect(ADDR_TEMPLATE, 32'd0, 32'hFFFF_FFFF, "TEMPLATE 0 read");
    reg_expect(ADDR_TEMPLATE + 12'd47, 32'd0, 32'hFFFF_FFFF, "TEMPLATE 47 read");

    // undefined addresses and read-only registers
    undefined = '{12'h00B, 12'h00F, 12'h010, 12'h03F, 12'h070, 12'h0C1, 12'h101, 12'h201, 12'h401, 12'h801,
                  12'hC04, 12'hFFF};
    for (int i = 0; i < 12; i++) begin
      reg_write(undefined[i], 32'hFFFF_FFFE);
      reg_expect(undefined[i], 32'd0, 32'hFFFF_FFFF, $sformatf("undefined address %03h", undefined[i]));
    end
    reg_write(ADDR_ID, 32'd0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_BIST_CYCLES, 32'hFFFF_FFFF);
    reg_write(ADDR_BIST_FAIL_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_BIST_FAIL_HI, 32'hFFFF_FFFF);
    reg_write(ADDR_EVENTS_IN, 32'hFFFF_FFFF);
    reg_write(ADDR_EVENTS_OUT, 32'hFFFF_FFFF);
    reg_write(ADDR_CLUSTERS_OUT, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_expect(ADDR_SEED_THRESHOLD, 32'h40, 32'h0000_FFFF, "SEED_THRESHOLD after writes to undefined addresses");
    reg_expect(ADDR_STATUS, STATUS_READY | STATUS_IDLE, STATUS_MASK, "STATUS after a write");
    reg_expect(ADDR_BIST_CYCLES, 32'd0, 32'hFFFF_FFFF, "BIST_CYCLES after a write");
    reg_expect(ADDR_BIST_FAIL_LO, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL_LO after a write");
    reg_expect(ADDR_BIST_FAIL_HI, 32'd0, 32'hFFFF_FFFF, "BIST_FAIL_HI after a write");
    reg_expect(ADDR_EVENTS_IN, 32'd0, 32'hFFFF_FFFF, "EVENTS_IN after a write");
    reg_expect(ADDR_EVENTS_OUT, 32'd0, 32'hFFFF_FFFF, "EVENTS_OUT after a write");
    reg_expect(ADDR_CLUSTERS_OUT, 32'd0, 32'hFFFF_FFFF, "CLUSTERS_OUT after a write");
    reg_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after writes");
    reg_expect(ADDR_BIST_CONTROL, 32'd0, 32'hFFFF_FFFF, "BIST_CONTROL after writes to undefined addresses");

    // read-write registers, back to back
    reg_push(1'b1, ADDR_SEED_THRESHOLD, 32'h0000_A5C3, 1'b0);
    reg_push(1'b0, ADDR_SEED_THRESHOLD, 32'd0, 1'b1);
    reg_push(1'b1, ADDR_BIST_CONTROL, 32'h0000_BF00, 1'b1);
    reg_push(1'b0, ADDR_BIST_CONTROL, 32'd0, 1'b1);
    reg_push(1'b1, ADDR_SEED_THRESHOLD, 32'h0000_5A3C, 1'b1);
    reg_push(1'b0, ADDR_SEED_THRESHOLD, 32'd0, 1'b1);
    reg_push(1'b1, ADDR_BIST_CONTROL, 32'h0000_8100, 1'b1);
    reg_push(1'b0, ADDR_BIST_CONTROL, 32'd0, 1'b1);
    reg_push(1'b0, ADDR_ID, 32'd0, 1'b1);
    reg_wait_all();
    if (host_rdata[(host_done - 8) % 256][15:0] !== 16'hA5C3 || host_rdata[(host_done - 4) % 256][15:0] !== 16'h5A3C)
      fail($sformatf("SEED_THRESHOLD read back %08h and %08h after writing A5C3 and 5A3C",
                     host_rdata[(host_done - 8) % 256], host_rdata[(host_done - 4) % 256]));
    if ((host_rdata[(host_done - 6) % 256] & CONTROL_MASK) !== 32'h0000_BF00
        || (host_rdata[(host_done - 2) % 256] & CONTROL_MASK) !== 32'h0000_8100)
      fail($sformatf("BIST_CONTROL read back %08h and %08h after writing 0000BF00 and 00008100",
                     host_rdata[(host_done - 6) % 256], host_rdata[(host_done - 2) % 256]));
    if (host_rdata[(host_done - 1) % 256] !== ID_VALUE)
      fail($sformatf("ID read back to back gave %08h", host_rdata[(host_done - 1) % 256]));
    reg_write(ADDR_BIST_CONTROL, 32'd0);

    // fields changed after the take edge
    // At 6 ns the core takes the fields between the first and the second clk_reg edge after the take edge, so
    // the access shows which values the block holds at that time.
    released_accesses("with the fields changed after the take edge");
    set_core_period(SLOW_CORE_NS);
    released_accesses($sformatf("with the fields changed after the take edge, clk_core at %0.1f ns", SLOW_CORE_NS));
    set_core_period(period_ns);

    // first template set, then the second one refused while events run
    configure(0);
    offer_events(0, 0, 5);
    while (!(beats_taken[0] >= 16 && beats_taken[1] >= 16 && beats_taken[2] >= 16 && beats_taken[3] >= 16))
      @(negedge clk_core);
    reg_read(ADDR_STATUS, data);
    if (data[5])
      fail($sformatf("STATUS %08h shows idle with an event in flight", data));
    refused = 0;
    for (int e = 0; e < 48 && !streams_empty(); e++) begin
      reg_write(ADDR_TEMPLATE + 12'(e), {16'd0, config_mem[64 + 1 + e]});
      refused++;
    end
    reg_read(ADDR_EVENTS_IN, data);
    if (data > 5)
      fail($sformatf("EVENTS_IN %0d during traffic of five events", data));
    $display("%0d template writes refused during traffic", refused);
    if (refused == 0)
      fail("no template write was issued while events were in flight");
    expect_errors = ERROR_TEMPLATE;
    finish_case("after template writes during traffic");
    reg_write(ADDR_ERRORS, ERROR_TEMPLATE);
    expect_errors = 32'd0;
    configure(1);
    reg_expect(ADDR_ERRORS, 32'd0, 32'hFFFF_FFFF, "ERRORS after template writes while idle");
    reg_expect(ADDR_SEED_THRESHOLD, {16'd0, config_mem[64]}, 32'h0000_FFFF, "SEED_THRESHOLD of the second set");
    offer_events(1, 0, case_events[1]);
    expect_errors = info_mem[8 + 6];
    finish_case("after the second template set");
  endtask

  // MAIN

  task automatic run_test();
    trace = $test$plusargs("trace");
    cycle_limit = 400000;
    stall_limit = 20000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 32'h1234_5678 ^ 32'(test_name.len() * 7919);
    if (random_state == 0)
      random_state = 32'd1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    $display("test %s, case %s, clk_core period %0.3f ns", test_name, case_name, period_ns);

    if (test_name == "workload")
      run_throughput(1'b1);
    else if (test_name == "pileup")
      run_throughput(1'b0);
    else if (test_name == "borders")
      run_borders();
    else if (test_name == "backpressure")
      run_backpressure();
    else if (test_name == "errors")
      run_errors();
    else if (test_name == "bist")
      run_bist_test();
    else if (test_name == "bist_traffic")
      run_bist_traffic();
    else if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_reg")
      run_reset_reg();
    else if (test_name == "reset_both")
      run_reset_both();
    else if (test_name == "registers")
      run_registers();
    else
      fail($sformatf("unknown test %s", test_name));
    $display("run %s done at core cycle %0d after %0d register accesses", test_name, core_cycle, host_done);
    finish_bench();
  endtask

  // A bound that is not a plain number, or lies outside 1 to 477, ends the run as a failure before any traffic.
  task automatic read_event_bound();
    string text;
    if (!$value$plusargs("event_bound=%s", text)) begin
      if ($test$plusargs("event_bound"))
        $fatal(1, "+event_bound has no value");
      return;
    end
    if (text.len() == 0)
      $fatal(1, "+event_bound has no value");
    if (text.len() > 3)
      $fatal(1, "+event_bound=%s lies outside 1 to %0d", text, EVENT_LIMIT);
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9")
        $fatal(1, "+event_bound=%s is not a number of cycles", text);
    event_bound = text.atoi();
    if (event_bound < 1 || event_bound > EVENT_LIMIT)
      $fatal(1, "+event_bound=%s lies outside 1 to %0d", text, EVENT_LIMIT);
    $display("event interval bound %0d core cycles", event_bound);
  endtask

  initial begin
    read_event_bound();
    run_test();
  end

endmodule
