// Offers a case's events at a fixed period, or back to back, and measures when each is taken.
`timescale 1ns/1ps

module rate_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_CLUSTER_BEATS = 4096;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;

  logic [63:0] cell_data [4];
  logic [3:0]  cell_valid = 4'b0;
  logic [3:0]  cell_last = 4'b0;
  logic [3:0]  cell_ready;

  logic [63:0] clus_data;
  logic        clus_valid;
  logic        clus_last;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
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
    .clus_ready  (1'b1),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (72'd0),
    .scan_out    (scan_out)
  );

  // CASE
  string       case_dir;
  int          period;                   // core cycles between offers, 0 for back to back
  int          lag_limit;
  int          interval_limit;           // 0 for none
  logic [15:0] config_words [49];
  logic [31:0] info [8];
  logic [64:0] beats [4][MAX_BEATS];
  logic [64:0] expected [MAX_CLUSTER_BEATS];
  int          events;
  int          cluster_beats;

  // CLOCKS
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    #2.5;
    forever #5 clk_reg = ~clk_reg;
  end

  // CYCLE COUNT
  int cycle = 0;
  int offer_base = -1;
  int failures = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    $display("ERROR %s", text);
    failures++;
  endtask

  // CELL STREAMS
  // Event k's first beat is offered from cycle offer_base + k x period; the other beats follow at full rate.
  int position [4];
  int taken [4][MAX_EVENTS];

  function automatic bit offered(input int stream, input int at_cycle);
    int beat_number = position[stream];
    if (offer_base < 0 || beat_number >= 256 * events)
      return 1'b0;
    if (period == 0 || beat_number % 256 != 0)
      return 1'b1;
    return at_cycle >= offer_base + (beat_number / 256) * period;
  endfunction

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    always @(posedge clk_core) begin
      if (cell_valid[stream] && cell_ready[stream]) begin
        if (position[stream] % 256 == 0)
          taken[stream][position[stream] / 256] = cycle;
        position[stream] = position[stream] + 1;
      end
      cell_valid[stream] <= offered(stream, cycle + 1);
      cell_data[stream] <= beats[stream][position[stream] % MAX_BEATS][63:0];
      cell_last[stream] <= beats[stream][position[stream] % MAX_BEATS][64];
    end
  end

  // CLUSTER SINK
  int received = 0;
  int events_out = 0;

  always @(posedge clk_core) begin
    if (clus_valid) begin
      if (received >= cluster_beats)
        fail($sformatf("cluster beat %0d not expected", received));
      else if ({clus_last, clus_data} !== expected[received])
        fail($sformatf("cluster beat %0d: expected %017h, got %017h", received, expected[received],
                       {clus_last, clus_data}));
      if (clus_last)
        events_out++;
      received++;
    end
  end

  // REGISTER HOST
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
  endtask

  // RUN
  initial begin
    logic [31:0] value;
    int start_cycle;
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case");
    if (!$value$plusargs("period=%d", period))
      period = 0;
    if (!$value$plusargs("lag_limit=%d", lag_limit))
      lag_limit = 1;
    if (!$value$plusargs("interval_limit=%d", interval_limit))
      interval_limit = 0;
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/info.hex"}, info);
    $readmemh({case_dir, "/cells_q0.hex"}, beats[0]);
    $readmemh({case_dir, "/cells_q1.hex"}, beats[1]);
    $readmemh({case_dir, "/cells_q2.hex"}, beats[2]);
    $readmemh({case_dir, "/cells_q3.hex"}, beats[3]);
    $readmemh({case_dir, "/expect.hex"}, expected);
    events = int'(info[0]);
    cluster_beats = int'(info[1]);
    if (events < 4 || events > MAX_EVENTS || cluster_beats > MAX_CLUSTER_BEATS)
      $fatal(1, "case %s: %0d events and %0d cluster beats are out of range", case_dir, events, cluster_beats);
    for (int stream = 0; stream < 4; stream++)
      if (info[2 + stream] != 256 * events)
        $fatal(1, "case %s: stream %0d offers %0d beats, not 256 an event", case_dir, stream, info[2 + stream]);

    // Reset, then the configuration
    repeat (8) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    access(1'b1, 12'h001, {16'd0, config_words[0]}, value);
    for (int entry = 0; entry < 48; entry++)
      access(1'b1, 12'h040 + 12'(entry), {16'd0, config_words[1 + entry]}, value);
    @(posedge clk_core);
    while (cell_ready !== 4'b1111)
      @(posedge clk_core);
    start_cycle = cycle + 4;
    offer_base = start_cycle;

    // Traffic
    while (received < cluster_beats && cycle < start_cycle + events * 1000 + 5000)
      @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    if (received != cluster_beats)
      fail($sformatf("%0d of %0d cluster beats received", received, cluster_beats));
    if (events_out != events)
      fail($sformatf("%0d of %0d events left", events_out, events));
    access(1'b0, 12'h003, 32'd0, value);
    if (value[9:0] !== 10'd0)
      fail($sformatf("ERRORS reads %08h", value));
    report();
    $display("RATE %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // PLANNER LOADS
  // Analysis only: the pairs dealt to each lane of partition 0 when its planner finishes an event.
  bit   show_loads;
  logic planner_done = 1'b0;

  initial
    show_loads = $test$plusargs("loads");

  always @(posedge clk_core) begin
    planner_done <= dut.u_part0.u_planner.done;
    if (show_loads && dut.u_part0.u_planner.done && !planner_done) begin
      int busiest = 0;
      for (int lane = 0; lane < 8; lane++)
        if (int'(dut.u_part0.u_planner.load[lane]) > busiest)
          busiest = int'(dut.u_part0.u_planner.load[lane]);
      $display("LOADS %0d busiest %0d lanes %p", cycle, busiest, dut.u_part0.u_planner.load);
    end
  end

  // FIGURES
  // Intervals are taken on each stream between its own first beats. An event's lag is the cycle in which the
  // last of the four streams took its first beat less the cycle from which that beat was offered.
  task automatic report();
    int latency_interval = 0;
    int sustained_interval = 0;
    int worst_lag = 0;
    for (int number = 0; number < events; number++) begin
      int last_taken = 0;
      int interval = 0;
      int offer = offer_base + number * period;
      for (int stream = 0; stream < 4; stream++) begin
        if (taken[stream][number] > last_taken)
          last_taken = taken[stream][number];
        if (number > 0 && taken[stream][number] - taken[stream][number - 1] > interval)
          interval = taken[stream][number] - taken[stream][number - 1];
      end
      if (number == 2)
        latency_interval = interval;
      if (number >= 3 && interval > sustained_interval)
        sustained_interval = interval;
      if (period > 0 && last_taken - offer > worst_lag)
        worst_lag = last_taken - offer;
      $display("EVENT %0d taken %0d %0d %0d %0d interval %0d%s", number, taken[0][number], taken[1][number],
               taken[2][number], taken[3][number], interval,
               period > 0 ? $sformatf(" offered %0d lag %0d", offer, last_taken - offer) : "");
    end
    $display("FIGURE latency_interval %0d", latency_interval);
    $display("FIGURE sustained_interval %0d", sustained_interval);
    if (period > 0) begin
      $display("FIGURE lag %0d", worst_lag);
      if (worst_lag > lag_limit)
        fail($sformatf("an event was taken %0d cycles after its offer, limit %0d", worst_lag, lag_limit));
    end else if (interval_limit > 0 && sustained_interval > interval_limit) begin
      fail($sformatf("sustained interval %0d cycles, limit %0d", sustained_interval, interval_limit));
    end
  endtask

endmodule
