// Unit bench of spine_bist: March C- order per class, fault detection, inject routing, cycle count.
`timescale 1ns/1ps
/* verilator lint_off DECLFILENAME */
module tb_bist;
  parameter int OUT_STAGES = 2;

  logic clk = 0;
  always #0.5 clk = ~clk;

  logic core_reset = 1;
  logic bist_start = 0;
  logic bist_inject_enable = 0;
  logic [5:0] bist_inject_index = 0;
  logic drained = 0;
  logic [3:0][11:0] part_bist_fail;
  logic [3:0] rowbuf_bist_fail;
  logic bist_pending, bist_active, bist_done, bist_restart;
  logic [31:0] bist_cycles;
  logic [51:0] bist_fail;
  logic part_bist_mode, part_bist_clear, rowbuf_bist_mode, rowbuf_bist_clear;
  logic [3:0][21:0] part_bist_cmd;
  logic [8:0] rowbuf_bist_cmd;
  logic [3:0] rowbuf_inject;

  spine_bist dut (.clk_core(clk), .*);

  // FAULT SETUP
  logic fault_enable [52];
  int   fault_victim [52];
  int   fault_bit [52];
  logic late_fault [52];

  // COLLARS
  for (genvar q = 0; q < 4; q++) begin : g_rowbuf
    tb_collar #(.DEPTH(64), .ADDRESS_WIDTH(6), .OUT_STAGES(OUT_STAGES)) u_collar (
      .clk(clk), .clear(rowbuf_bist_clear), .write(rowbuf_bist_cmd[0]), .read(rowbuf_bist_cmd[1]),
      .address(rowbuf_bist_cmd[7:2]), .data(rowbuf_bist_cmd[8]), .inject(rowbuf_inject[q]),
      .fault_enable(fault_enable[q]), .fault_victim(fault_victim[q]), .fault_bit(fault_bit[q]), .late_fault(late_fault[q]),
      .fail(rowbuf_bist_fail[q]));
  end
  for (genvar q = 0; q < 4; q++) begin : g_part
    for (genvar b = 0; b < 4; b++) begin : g_cell
      tb_collar #(.DEPTH(128), .ADDRESS_WIDTH(7), .OUT_STAGES(OUT_STAGES)) u_collar (
        .clk(clk), .clear(part_bist_clear), .write(part_bist_cmd[q][0]), .read(part_bist_cmd[q][1]),
        .address(part_bist_cmd[q][8:2]), .data(part_bist_cmd[q][9]), .inject(part_bist_cmd[q][21:18] == 4'(b)),
        .fault_enable(fault_enable[4+12*q+b]), .fault_victim(fault_victim[4+12*q+b]), .fault_bit(fault_bit[4+12*q+b]), .late_fault(late_fault[4+12*q+b]),
        .fail(part_bist_fail[q][b]));
    end
    for (genvar b = 4; b < 12; b++) begin : g_scratch
      tb_collar #(.DEPTH(32), .ADDRESS_WIDTH(5), .WIDTH(6), .OUT_STAGES(OUT_STAGES)) u_collar (
        .clk(clk), .clear(part_bist_clear), .write(part_bist_cmd[q][10]), .read(part_bist_cmd[q][11]),
        .address(part_bist_cmd[q][16:12]), .data(part_bist_cmd[q][17]), .inject(part_bist_cmd[q][21:18] == 4'(b)),
        .fault_enable(fault_enable[4+12*q+b]), .fault_victim(fault_victim[4+12*q+b]), .fault_bit(fault_bit[4+12*q+b]), .late_fault(late_fault[4+12*q+b]),
        .fail(part_bist_fail[q][b]));
    end
  end

  // ORDER CHECKER
  // Expected operation of one class at a cycle offset from the first command cycle.
  // Returns 0 idle, 1 write, 2 read; address and data through refs.
  function automatic int expected_op(int depth, int offset, output int address, output int data);
    int element_start [6] = '{0, 128, 384, 640, 896, 1152};
    int element_length [6] = '{128, 256, 256, 256, 256, 128};
    address = 0;
    data = 0;
    for (int e = 0; e < 6; e++) begin
      if (offset >= element_start[e] && offset < element_start[e] + element_length[e]) begin
        int local_offset = offset - element_start[e];
        bit single = (e == 0 || e == 5);
        int index = single ? local_offset : local_offset / 2;
        bit second = single ? 1'b0 : local_offset[0];
        if (index >= depth) return 0;
        address = (e == 3 || e == 4) ? depth - 1 - index : index;
        if (e == 0) begin data = 0; return 1; end
        if (e == 5) begin data = 0; return 2; end
        if (!second) begin data = (e == 2 || e == 4) ? 1 : 0; return 2; end
        data = (e == 1 || e == 3) ? 1 : 0;
        return 1;
      end
    end
    return 0;
  endfunction

  int errors = 0;
  int first_command = -1;
  int cycle = 0;
  int checked_ops = 0;
  bit run_seen = 0;

  task automatic check_class(string name, int depth, logic write, logic read, int address, logic data);
    int offset, expected, exp_address, exp_data, got;
    got = write ? 1 : (read ? 2 : 0);
    if (write && read) begin
      $display("ERROR %s: read and write in one cycle at %0d", name, cycle);
      errors++;
    end
    offset = cycle - first_command;
    expected = (first_command < 0) ? 0 : expected_op(depth, offset, exp_address, exp_data);
    if (got != expected || (got != 0 && (address != exp_address || data != exp_data))) begin
      if (errors < 20)
        $display("ERROR %s offset %0d: got op %0d addr %0d data %0d, expected op %0d addr %0d data %0d",
                 name, offset, got, address, data, expected, exp_address, exp_data);
      errors++;
    end
    if (got != 0) checked_ops++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!core_reset) begin
      if (first_command < 0 && (part_bist_cmd[0][0] | part_bist_cmd[0][1])) first_command = cycle;
      if (first_command >= 0 && cycle - first_command >= 1280 && !(part_bist_cmd[0][0] | part_bist_cmd[0][1] |
          part_bist_cmd[0][10] | part_bist_cmd[0][11] | rowbuf_bist_cmd[0] | rowbuf_bist_cmd[1])) begin
        // past the run: stay idle
      end
      check_class("cell", 128, part_bist_cmd[0][0], part_bist_cmd[0][1], int'(part_bist_cmd[0][8:2]), part_bist_cmd[0][9]);
      check_class("scratch", 32, part_bist_cmd[0][10], part_bist_cmd[0][11], int'(part_bist_cmd[0][16:12]), part_bist_cmd[0][17]);
      check_class("rowbuf", 64, rowbuf_bist_cmd[0], rowbuf_bist_cmd[1], int'(rowbuf_bist_cmd[7:2]), rowbuf_bist_cmd[8]);
      for (int q = 1; q < 4; q++) begin
        if (part_bist_cmd[q][17:0] != part_bist_cmd[0][17:0]) begin
          $display("ERROR partition %0d command differs at %0d", q, cycle);
          errors++;
        end
      end
      if (part_bist_mode != bist_active || rowbuf_bist_mode != bist_active) begin
        $display("ERROR mode differs from active at %0d", cycle);
        errors++;
      end
      if (first_command >= 0 && (part_bist_cmd[0][1:0] != 0 || rowbuf_bist_cmd[1:0] != 0) && !part_bist_mode) begin
        $display("ERROR command outside mode at %0d", cycle);
        errors++;
      end
    end
  end

  // PULSE COUNTS
  int clear_count = 0, restart_count = 0, clear_cycle = 0;
  always @(posedge clk) begin
    if (part_bist_clear) begin clear_count++; clear_cycle = cycle; end
    if (part_bist_clear != rowbuf_bist_clear) begin $display("ERROR clear pulses differ"); errors++; end
    if (bist_restart) restart_count++;
  end

  // RUN
  task automatic run(int inject_index, bit inject, output logic [51:0] fail, output int cycles);
    int timeout = 0;
    int ops_before = checked_ops;
    first_command = -1;
    clear_count = 0;
    restart_count = 0;
    @(negedge clk);
    bist_inject_enable = inject;
    bist_inject_index = 6'(inject_index);
    bist_start = 1;
    @(negedge clk);
    bist_start = 0;
    bist_inject_enable = ~inject;   // changes after the start must not matter
    bist_inject_index = 6'(inject_index + 7);
    if (!bist_pending || bist_done) begin $display("ERROR pending not set or done not cleared"); errors++; end
    repeat (5) @(negedge clk);
    if (!bist_pending || bist_active) begin $display("ERROR ran before drained"); errors++; end
    // a second start while pending is ignored
    bist_start = 1;
    @(negedge clk);
    bist_start = 0;
    drained = 1;
    while (!bist_done && timeout < 5000) begin
      @(negedge clk);
      timeout++;
      if (timeout == 600) begin
        bist_start = 1;   // start while active is ignored
        @(negedge clk);
        bist_start = 0;
      end
    end
    drained = 0;
    if (!bist_done) begin $display("ERROR run did not finish"); errors++; end
    repeat (3) @(negedge clk);
    if (clear_count != 1 || restart_count != 1) begin
      $display("ERROR clear pulses %0d restart pulses %0d", clear_count, restart_count);
      errors++;
    end
    if (first_command - clear_cycle != 1) begin $display("ERROR clear not one cycle before the first command"); errors++; end
    if (bist_pending || bist_active || !bist_done) begin $display("ERROR state after run"); errors++; end
    fail = bist_fail;
    cycles = int'(bist_cycles);
    if (checked_ops - ops_before != 2240) begin $display("ERROR run made %0d operations", checked_ops - ops_before); errors++; end
  endtask

  initial begin
    logic [51:0] fail;
    int cycles;
    logic [51:0] expected;
    for (int m = 0; m < 52; m++) begin late_fault[m] = 0; fault_enable[m] = 0; fault_victim[m] = 1; fault_bit[m] = 0; end
    repeat (4) @(negedge clk);
    core_reset = 0;
    repeat (4) @(negedge clk);
    if (part_bist_cmd[0][21:18] != 4'hF) begin $display("ERROR inject select not none after reset"); errors++; end

    // clean run
    run(0, 0, fail, cycles);
    $display("clean run: fail %013h cycles %0d, ops checked %0d", fail, cycles, checked_ops);
    if (fail != 0) errors++;
    // per class: depth x (1 + 4 x 2 + 1) operations
    if (checked_ops != 10 * (128 + 64 + 32)) begin $display("ERROR operation count %0d", checked_ops); errors++; end
    $display("FIGURE bist_cycles %0d", cycles);

    // inject every macro index
    for (int index = 0; index < 64; index++) begin
      run(index, 1, fail, cycles);
      expected = (index < 52) ? (52'd1 << index) : 52'd0;
      if (fail !== expected) begin
        $display("ERROR inject %0d: fail %013h expected %013h", index, fail, expected);
        errors++;
      end
    end
    $display("inject sweep done");

    // coupling faults: writing address a-1 inverts one bit of address a
    begin
      int macros [6] = '{1, 4 + 12 * 2 + 1, 4 + 12 * 3 + 9, 4 + 12 * 0 + 4, 4 + 12 * 1 + 0, 3};
      int victims [6] = '{33, 70, 17, 31, 127, 1};
      for (int f = 0; f < 6; f++) begin
        fault_enable[macros[f]] = 1;
        fault_victim[macros[f]] = victims[f];
        fault_bit[macros[f]] = f % 5;
        run(0, 0, fail, cycles);
        expected = 52'd1 << macros[f];
        if (fail !== expected) begin
          $display("ERROR coupling fault macro %0d victim %0d: fail %013h expected %013h", macros[f], victims[f], fail, expected);
          errors++;
        end else begin
          $display("coupling fault macro %0d victim %0d caught", macros[f], victims[f]);
        end
        fault_enable[macros[f]] = 0;
      end
    end

    // a fault that only the run's last read sees (cell bank, address 127): the drain must wait for it
    late_fault[4 + 12 * 3 + 2] = 1;
    fault_victim[4 + 12 * 3 + 2] = 127;
    fault_bit[4 + 12 * 3 + 2] = 5;
    run(0, 0, fail, cycles);
    late_fault[4 + 12 * 3 + 2] = 0;
    if (fail !== (52'd1 << (4 + 12 * 3 + 2))) begin $display("ERROR last-read fault missed: %013h", fail); errors++; end
    else $display("last-read fault caught");

    // clean run after faults: flags cleared by the start
    run(0, 0, fail, cycles);
    if (fail != 0) begin $display("ERROR flags not cleared"); errors++; end

    // core reset during a run
    first_command = -1;
    @(negedge clk);
    bist_start = 1;
    @(negedge clk);
    bist_start = 0;
    drained = 1;
    repeat (700) @(negedge clk);
    core_reset = 1;
    first_command = -1;
    repeat (3) @(negedge clk);
    core_reset = 0;
    drained = 0;
    repeat (2) @(negedge clk);
    if (bist_pending || bist_active || bist_done || part_bist_mode || bist_fail != 0 || part_bist_cmd[0][17:0] != 0) begin
      $display("ERROR state after core reset");
      errors++;
    end
    run(0, 0, fail, cycles);
    if (fail != 0) errors++;

    $display("order checks: %0d operations", checked_ops);
    if (errors == 0) $display("PASS tb_bist");
    else $display("FAIL tb_bist: %0d errors", errors);
    $finish;
  end
endmodule
