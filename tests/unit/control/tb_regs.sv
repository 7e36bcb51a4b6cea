`timescale 1ns/1ps
// Unit bench of the register handshake: clock/reset block, register block and BIST controller together.
/* verilator lint_off DECLFILENAME */
module tb_regs;
  parameter real CORE_PERIOD = 0.941;
  parameter real REG_PERIOD = 10.0;
  parameter real REG_PHASE = 0.37;
  parameter int SEED = 1;

  // CLOCKS
  logic clk_core = 0;
  logic clk_reg = 0;
  logic clk_scan = 0;
  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin #(REG_PHASE); forever #(REG_PERIOD / 2) clk_reg = ~clk_reg; end

  // PINS
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic test_mode = 0;
  logic [3:0] part_work = 0;
  logic clk_spine, clk_reg_tree, core_reset, reg_reset, core_ready;
  logic [3:0] clk_part, part_rst_n;

  logic reg_req = 0, reg_we = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [15:0] seed_threshold;
  logic tpl_write;
  logic [5:0] tpl_addr;
  logic [15:0] tpl_data;
  logic bist_start, bist_inject_enable;
  logic [5:0] bist_inject_index;
  logic idle = 1;
  logic drained = 1;
  logic bist_pending, bist_active, bist_done, bist_restart;
  logic [51:0] bist_fail;
  logic [31:0] bist_cycles;
  logic [3:0] short_event, long_event;
  logic event_in, event_out, cluster_out;
  logic [10:0] core_events = 0;
  logic same_cycle_pulse = 0;
  assign short_event = core_events[3:0] | {3'b0, same_cycle_pulse};
  assign long_event = core_events[7:4];
  assign event_in = core_events[8];
  assign event_out = core_events[9];
  assign cluster_out = core_events[10];
  logic [3:0][11:0] part_bist_fail = 0;
  logic [3:0] rowbuf_bist_fail = 0;
  logic part_bist_mode, part_bist_clear, rowbuf_bist_mode, rowbuf_bist_clear;
  logic [3:0][21:0] part_bist_cmd;
  logic [8:0] rowbuf_bist_cmd;
  logic [3:0] rowbuf_inject;

  spine_clock_reset u_clock_reset (.*);

  spine_regs u_regs (
    .clk_reg(clk_reg_tree), .reg_reset, .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .clk_core(clk_spine), .core_reset, .core_ready, .seed_threshold, .tpl_write, .tpl_addr, .tpl_data,
    .bist_start, .bist_inject_enable, .bist_inject_index, .idle, .bist_pending, .bist_active, .bist_done,
    .bist_fail, .bist_cycles, .short_event, .long_event, .event_in, .event_out, .cluster_out);

  spine_bist u_bist (
    .clk_core(clk_spine), .core_reset, .bist_start, .bist_inject_enable, .bist_inject_index, .drained,
    .part_bist_fail, .rowbuf_bist_fail, .bist_pending, .bist_active, .bist_done, .bist_cycles, .bist_fail,
    .bist_restart, .part_bist_mode, .part_bist_clear, .part_bist_cmd, .rowbuf_bist_mode, .rowbuf_bist_clear,
    .rowbuf_bist_cmd, .rowbuf_inject);

  int errors = 0;
  task automatic fail_check(string message);
    if (errors < 30) $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // PORT PROTOCOL MONITOR
  logic previous_ack = 0;
  logic ready_seen_before = 0;
  logic reset_pin_high_before = 0;
  int acks_total = 0;
  always @(posedge clk_reg) begin
    if (reg_ack && previous_ack) fail_check("reg_ack longer than one cycle");
    if (!reg_ack && reg_rdata != 0) fail_check("reg_rdata not 0 outside reg_ack");
    if (reg_ack && !ready_seen_before) fail_check("reg_ack while synchronized core ready was low");
    if (reg_ack && !reg_req && reset_pin_high_before) fail_check("reg_ack without a request");
    if (reg_ack) acks_total++;
    previous_ack <= reg_ack;
    reset_pin_high_before <= rst_reg_n;
    ready_seen_before <= u_regs.core_ready_seen;
  end

  // Core ready window against the reset release
  int cycles_since_release = 0;
  always @(posedge clk_spine) begin
    if (core_reset) cycles_since_release <= 0;
    else cycles_since_release <= cycles_since_release + 1;
    if (core_ready && (core_reset || cycles_since_release < 16)) fail_check("core_ready inside the window");
    if (!core_ready && !core_reset && cycles_since_release >= 17) fail_check("core_ready late");
    if (!core_ready && clk_part != 4'hF) ;  // gates checked below
  end

  // Gate enables during reset and window
  always @(negedge clk_spine) begin
    if ((core_reset || !core_ready) && u_clock_reset.gate_enable != 4'hF) fail_check("gate enable off in reset window");
    if (core_ready && !core_reset && u_clock_reset.gate_enable != part_work) fail_check("gate enable not part_work");
  end

  // TEMPLATE WRITE LOG
  int template_count [logic [21:0]];
  int template_total = 0;
  logic core_in_reset_window;
  always @(posedge clk_spine) begin
    if (tpl_write) begin
      template_count[{tpl_addr, tpl_data}] = template_count.exists({tpl_addr, tpl_data}) ? template_count[{tpl_addr, tpl_data}] + 1 : 1;
      template_total++;
    end
  end

  realtime trace_from = 0, trace_to = 0;
  initial begin
    if ($value$plusargs("trace_from=%f", trace_from)) void'($value$plusargs("trace_to=%f", trace_to));
  end
  always @(posedge clk_reg) if ($realtime >= trace_from && $realtime <= trace_to)
    $display("%0t REG  rst_core_n %0d rst_reg_n %0d hold %0d req %0d toggle %0d pending %0d ack_seen %0d ack_en %0d ack_sync %0d ready_seen %0d core_rst_seen %0d",
      $time, rst_core_n, rst_reg_n, u_regs.reg_hold, reg_req, u_regs.request_toggle, u_regs.request_pending, u_regs.acknowledge_seen,
      u_regs.acknowledge_enable, u_regs.acknowledge_synced, u_regs.core_ready_seen, u_regs.core_reset_seen);
  always @(posedge clk_spine) if ($realtime >= trace_from && $realtime <= trace_to)
    $display("%0t CORE core_reset %0d hold %0d synced %0d seen %0d enable %0d ack %0d ready %0d", $time, core_reset,
      u_regs.core_hold, u_regs.request_synced, u_regs.request_seen, u_regs.request_enable, u_regs.acknowledge_toggle, core_ready);

  // CORE-SIDE EXECUTION MONITOR
  // Every access the core captures must be the host's last issued request; no access runs
  // while core ready is low.
  int issued_id = 0;
  logic issued_write;
  logic [11:0] issued_address;
  logic [15:0] issued_data;
  int captures [int];
  int captures_at_release [int];
  always @(posedge clk_spine) begin
    if (u_regs.capture_valid) begin
      captures[issued_id] = captures.exists(issued_id) ? captures[issued_id] + 1 : 1;
      if (u_regs.capture_write !== issued_write || u_regs.capture_address !== issued_address ||
          (issued_write && u_regs.capture_data !== issued_data))
        fail_check($sformatf("core captured %0d %03h %04h, host issued %0d %03h %04h", u_regs.capture_write,
                   u_regs.capture_address, u_regs.capture_data, issued_write, issued_address, issued_data));
    end
    if (u_regs.access_valid && !core_ready && !core_reset) fail_check("access carried out while core ready is low");
  end

  // HOST
  realtime last_ack_time = 0;
  realtime core_release_time = 0;
  int count_at_release [logic [21:0]];
  logic previous_core_reset = 1;
  always @(posedge clk_spine) begin
    previous_core_reset <= core_reset;
    if (previous_core_reset && !core_reset) begin
      core_release_time = $realtime;
      count_at_release = template_count;
      captures_at_release = captures;
    end
  end

  // Drives like a clk_reg register; gives up when its own port reset is asserted.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic acked, input bit keep_request = 0,
                        input bit chained = 0);
    acked = 0;
    read_data = 0;
    if (!chained) begin
      @(posedge clk_reg);
      #0.1;
    end
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    issued_id++;
    issued_write = write;
    issued_address = address;
    issued_data = data[15:0];
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(posedge clk_reg);
      if (!rst_reg_n) break;
      if (wait_cycles == 2000) begin
        fail_check($sformatf("request %0d %03h never acknowledged", write, address));
        break;
      end
      if (reg_ack) begin
        acked = 1;
        read_data = reg_rdata;
        last_ack_time = $realtime;
        break;
      end
    end
    #0.1;
    if (!keep_request) begin
      reg_req = 0;
      reg_we = 0;
      reg_addr = 12'hABC;
      reg_wdata = 32'hDEAD_BEEF;
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic acked;
    access(1, address, data, ignored, acked);
    if (!acked) fail_check("write not acknowledged");
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic acked;
    access(0, address, 0, data, acked);
    if (!acked) fail_check("read not acknowledged");
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail_check($sformatf("%s read %08h expected %08h", name, value, expected));
  endtask

  // Core-side pulse in the cycle where the register block executes an ERRORS write
  logic pulse_on_errors_write = 0;
  always @(negedge clk_spine) begin
    same_cycle_pulse <= pulse_on_errors_write && u_regs.write_errors;
  end

  task automatic core_pulse(int which, int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_spine);
      core_events[which] = 1;
      @(negedge clk_spine);
      core_events[which] = 0;
    end
  endtask

  task automatic wait_ready();
    int guard = 0;
    while (!(rst_core_n && rst_reg_n && core_ready && !reg_reset && u_regs.core_ready_seen && !u_regs.core_reset_seen
             && u_regs.acknowledge_enable && u_regs.request_enable) && guard < 100000) begin
      @(posedge clk_reg);
      guard++;
    end
    if (guard == 100000) begin
      fail_check("handshake never became ready");
      $display("  reg: hold %0d toggle %0d pending %0d ack_seen %0d ack_enable %0d ack_synced %0d ready_seen %0d core_reset_seen %0d",
               u_regs.reg_hold, u_regs.request_toggle, u_regs.request_pending, u_regs.acknowledge_seen,
               u_regs.acknowledge_enable, u_regs.acknowledge_synced, u_regs.core_ready_seen, u_regs.core_reset_seen);
      $display("  core: hold %0d synced %0d seen %0d enable %0d ack_toggle %0d core_ready %0d reg_reset_seen %0d",
               u_regs.core_hold, u_regs.request_synced, u_regs.request_seen, u_regs.request_enable,
               u_regs.acknowledge_toggle, core_ready, u_regs.reg_reset_seen);
    end
    repeat (2) @(posedge clk_reg);
  endtask

  // FUNCTIONAL TESTS
  task automatic functional_tests();
    logic [31:0] value;
    logic [31:0] rdata_a, rdata_b;
    logic acked;
    int templates_before;

    expect_register(12'h000, 32'h05D0_0100, "ID");
    expect_register(12'h001, 32'h0000_0040, "SEED_THRESHOLD reset");
    write_register(12'h001, 32'hFFFF_ABCD);
    expect_register(12'h001, 32'h0000_ABCD, "SEED_THRESHOLD");
    if (seed_threshold !== 16'hABCD) fail_check("seed_threshold port");
    expect_register(12'h002, 32'h0000_0021, "STATUS idle");
    idle = 0;
    expect_register(12'h002, 32'h0000_0001, "STATUS busy");
    idle = 1;

    // errors
    core_pulse(2, 1);
    core_pulse(5, 1);
    expect_register(12'h003, 32'h0000_0024, "ERRORS events");
    write_register(12'h003, 32'h0000_0004);
    expect_register(12'h003, 32'h0000_0020, "ERRORS after clear");
    write_register(12'h003, 32'hFFFF_FFFF);
    expect_register(12'h003, 32'h0000_0000, "ERRORS all clear");
    pulse_on_errors_write = 1;
    write_register(12'h003, 32'h0000_0001);
    pulse_on_errors_write = 0;
    expect_register(12'h003, 32'h0000_0001, "ERRORS same-cycle error stays");
    write_register(12'h003, 32'h0000_03FF);
    write_register(12'h003, 32'h0000_0000);   // read-only bits: nothing
    expect_register(12'h003, 32'h0000_0000, "ERRORS cleared");

    // templates
    templates_before = template_total;
    write_register(12'h040, 32'h0000_1111);
    write_register(12'h06F, 32'h5555_2222);
    if (template_total != templates_before + 2 || !template_count.exists({6'd0, 16'h1111}) || !template_count.exists({6'd47, 16'h2222}))
      fail_check("template writes");
    expect_register(12'h040, 32'h0, "TEMPLATE read");
    write_register(12'h070, 32'h0000_3333);   // past the table
    write_register(12'h03F, 32'h0000_3334);
    write_register(12'h840, 32'h0000_3335);
    if (template_total != templates_before + 2) fail_check("template write outside the table");
    idle = 0;
    write_register(12'h045, 32'h0000_4444);
    idle = 1;
    if (template_total != templates_before + 2) fail_check("template write while busy carried out");
    expect_register(12'h003, 32'h0000_0100, "ERRORS template refused");
    write_register(12'h003, 32'h0000_0100);

    // undefined addresses
    for (int i = 0; i < 7; i++) begin
      logic [11:0] undefined_addresses [7] = '{12'h00B, 12'h00F, 12'h010, 12'h03F, 12'h080, 12'h441, 12'hFFF};
      write_register(undefined_addresses[i], 32'hFFFF_FFFF);
      expect_register(undefined_addresses[i], 32'h0, "undefined address");
    end
    expect_register(12'h001, 32'h0000_ABCD, "SEED_THRESHOLD after undefined writes");
    expect_register(12'h003, 32'h0000_0000, "ERRORS after undefined writes");
    expect_register(12'h004, 32'h0000_0000, "BIST_CONTROL after undefined writes");

    // counters
    core_pulse(8, 3);
    core_pulse(9, 2);
    core_pulse(10, 5);
    expect_register(12'h008, 32'd3, "EVENTS_IN");
    expect_register(12'h009, 32'd2, "EVENTS_OUT");
    expect_register(12'h00A, 32'd5, "CLUSTERS_OUT");
    @(negedge clk_spine);
    u_regs.events_in_count = 32'hFFFF_FFFF;
    u_regs.clusters_out_count = 32'hFFFF_FFFE;
    core_pulse(8, 2);
    core_pulse(10, 3);
    expect_register(12'h008, 32'd1, "EVENTS_IN wrap");
    expect_register(12'h00A, 32'd1, "CLUSTERS_OUT wrap");

    // BIST: inject fields, start, refusals, run, results
    part_bist_fail[2][7] = 1;
    rowbuf_bist_fail[1] = 1;
    part_bist_fail[3][11] = 1;
    drained = 0;
    write_register(12'h004, 32'h0000_AA01);   // start, inject enable, index 0x2A
    if (!bist_inject_enable || bist_inject_index != 6'h2A) fail_check("inject fields");
    expect_register(12'h004, 32'h0000_AA00, "BIST_CONTROL read");
    expect_register(12'h002, 32'h0000_0023, "STATUS pending");
    write_register(12'h004, 32'h0000_0001);
    expect_register(12'h003, 32'h0000_0200, "ERRORS start refused while pending");
    if (u_bist.inject_select[3] != 4'd2) fail_check("inject select latched at start");
    write_register(12'h041, 32'h0000_5555);
    expect_register(12'h003, 32'h0000_0300, "ERRORS template refused while pending");
    write_register(12'h003, 32'h0000_0300);
    drained = 1;
    repeat (20) @(posedge clk_spine);
    expect_register(12'h002, 32'h0000_0025, "STATUS active");
    write_register(12'h004, 32'h0000_0001);
    write_register(12'h042, 32'h0000_6666);
    expect_register(12'h003, 32'h0000_0300, "ERRORS refused while active");
    if (u_bist.inject_select[3] != 4'd2) fail_check("inject select changed by a write during the run");
    write_register(12'h003, 32'h0000_0300);
    while (!bist_done) @(posedge clk_spine);
    expect_register(12'h002, 32'h0000_0029, "STATUS done with failures");
    expect_register(12'h005, 32'd1300, "BIST_CYCLES");
    expect_register(12'h006, 32'h0000_0002, "BIST_FAIL_LO");
    expect_register(12'h007, (32'h1 << (4 + 24 + 7 - 32)) | (32'h1 << (4 + 36 + 11 - 32)), "BIST_FAIL_HI");
    part_bist_fail = 0;
    rowbuf_bist_fail = 0;
    write_register(12'h004, 32'h0000_0001);
    while (!bist_done) @(posedge clk_spine);
    expect_register(12'h002, 32'h0000_0039, "STATUS done and pass");
    expect_register(12'h006, 32'h0, "BIST_FAIL_LO clear");
    expect_register(12'h003, 32'h0, "ERRORS after BIST");
    if (template_total != templates_before + 2) fail_check("refused template write carried out");

    // back-to-back accesses with the request held high
    access(0, 12'h000, 0, rdata_a, acked, 1);
    access(0, 12'h001, 0, rdata_b, acked, 0, 1);
    if (rdata_a !== 32'h05D0_0100 || rdata_b !== 32'h0000_ABCD) fail_check("back-to-back reads");
  endtask

  // RESET TRIALS
  // kind 0: core reset alone (host holds its request), 1: register reset alone (host drops it),
  // 2: both together (host drops it).
  int late_acks = 0;
  bit parity_flip = 0;
  task automatic reset_trial(int kind, real offset, bit read_probe, logic [15:0] probe);
    logic [31:0] read_data;
    logic acked = 0;
    int count_before, after_release, total, ack_before;
    int trial_id;
    real hold;
    logic [21:0] key;
    key = {6'd9, probe};
    hold = (REG_PERIOD * 4 > 16 * CORE_PERIOD ? REG_PERIOD * 4 : 16 * CORE_PERIOD) + 0.5;
    wait_ready();
    // alternate the request toggle's level at the reset between trials
    parity_flip = !parity_flip;
    if (parity_flip) expect_register(12'h000, 32'h05D0_0100, "ID before probe");
    count_before = template_count.exists(key) ? template_count[key] : 0;
    if (count_before != 0) fail_check("probe reused");
    ack_before = acks_total;
    fork
      begin
        access(read_probe ? 1'b0 : 1'b1, read_probe ? 12'h001 : 12'h049, {16'h0, probe}, read_data, acked);
      end
      begin
        @(posedge clk_reg);
        #(offset);
        if (kind != 1) rst_core_n = 0;
        if (kind != 0) rst_reg_n = 0;
        #(hold);
        rst_core_n = 1;
        rst_reg_n = 1;
      end
    join
    trial_id = issued_id;
    // probe writes counted after the core reset ends
    after_release = template_count.exists(key) ? template_count[key] : 0;
    wait_ready();
    repeat (10) @(posedge clk_reg);
    total = template_count.exists(key) ? template_count[key] : 0;
    if (kind == 0) begin
      int after;
      bit late;
      int id_captures;
      int id_after;
      id_captures = captures.exists(trial_id) ? captures[trial_id] : 0;
      id_after = id_captures - (captures_at_release.exists(trial_id) ? captures_at_release[trial_id] : 0);
      late = last_ack_time > core_release_time;
      after = total - (count_at_release.exists(key) ? count_at_release[key] : 0);
      if (late && id_after != 1) fail_check($sformatf("core reset trial %0.2f: %0d captures after the reset", offset, id_after));
      if (!late && (id_after != 0 || id_captures != 1))
        fail_check($sformatf("core reset trial %0.2f: acknowledged before the reset, captures %0d/%0d", offset, id_captures, id_after));
      if (late) late_acks++;
      if (!acked) fail_check($sformatf("core reset trial %0.2f: request held through reset not acknowledged", offset));
      if (!read_probe && late && after != 1)
        fail_check($sformatf("core reset trial %0.2f: held write carried out %0d times after the reset", offset, after));
      if (!read_probe && !late && (after != 0 || total != 1))
        fail_check($sformatf("core reset trial %0.2f: write acknowledged before the reset carried out %0d/%0d", offset, total, after));
      if (read_probe && read_data !== (late ? 32'h0000_0040 : 32'h0000_1234))
        fail_check($sformatf("core reset trial %0.2f: read returned %08h (late %0d)", offset, read_data, late));
    end else begin
      if (captures.exists(trial_id) && captures[trial_id] > 1) fail_check($sformatf("kind %0d trial %0.2f: %0d captures", kind, offset, captures[trial_id]));
      if (total > 1) fail_check($sformatf("kind %0d trial %0.2f: write carried out %0d times", kind, offset, total));
      if (total != after_release) fail_check($sformatf("kind %0d trial %0.2f: write carried out after the reset", kind, offset));
    end
    if (acks_total - ack_before > 1) fail_check("more than one acknowledge for one request");
    // the port works afterwards
    begin
      logic [31:0] value;
      write_register(12'h001, 32'h0000_0077);
      read_register(12'h001, value);
      if (value !== 32'h0000_0077) fail_check($sformatf("kind %0d trial %0.2f: follow-up read %08h", kind, offset, value));
    end
  endtask

  // Probe writes after core reset must show exactly one execution after the reset ends
  int after_reset_count = 0;

  initial begin
    int probe = 1;
    real transfer_length;
    real step;
    void'($urandom(SEED));
    #(REG_PERIOD * 5);
    rst_core_n = 1;
    rst_reg_n = 1;
    wait_ready();
    functional_tests();
    $display("functional tests done, %0d errors", errors);

    // sweep each reset kind across a whole transfer, in steps of a fraction of a core cycle
    transfer_length = 8 * REG_PERIOD;
    step = CORE_PERIOD * 0.73;
    for (int kind = 0; kind < 3; kind++) begin
      for (real offset = 0; offset < transfer_length; offset += step) begin
        write_register(12'h001, 32'h0000_1234);
        reset_trial(kind, offset, 0, 16'(probe));
        probe++;
        write_register(12'h001, 32'h0000_1234);
        reset_trial(kind, offset + step / 2, 1, 16'(probe));
        probe++;
      end
      $display("reset kind %0d swept, %0d errors, %0d core-reset trials acknowledged after the reset", kind, errors, late_acks);
    end

    // held-request count check for the core reset: exactly one execution after it
    if (errors == 0) $display("PASS tb_regs (core %0.3f ns, reg %0.3f ns, %0d probes)", CORE_PERIOD, REG_PERIOD, probe);
    else $display("FAIL tb_regs: %0d errors", errors);
    $finish;
  end
endmodule
