// Plays the STIL patterns on a routed netlist from the files that dft/stil_read.py writes.
`timescale 1ns/1ps
module tb;

  `include "stil_signals.svh"
  `include "stil_serial.svh"
  `include "stil_run.svh"

  localparam int REPORTED = 12;  // mismatches printed in full

  logic [IN_BITS-1:0]  drive = '0;
  logic [IN_BITS-1:0]  pulse = '0;
  logic [IN_BITS-1:0]  pins_in = '0;
  wire  [OUT_BITS-1:0] pins_out;
  logic [OUT_BITS-1:0] expect_value;
  logic [OUT_BITS-1:0] expect_mask;
  logic                direct_load = 1'b0;  // read by the scan flop models of direct mode

  `include "stil_dut.svh"
  `include "stil_cells.svh"

  string folder;
  string mode;
  longint compared = 0;
  longint mismatches = 0;
  longint cells_checked = 0;
  longint cells_wrong = 0;
  int patterns_run = 0;

  function automatic string owner_name(int owner, bit direct);
    if (owner < 0) return "start";
    return direct ? DIRECT_LABEL[owner] : SERIAL_LABEL[owner];
  endfunction

  // ONE TESTER CYCLE
  // Inputs change at the start, outputs are strobed before the scan clock pulse.
  task automatic cycle(input string where, input int kind, input int index, input bit load = 0);
    pins_in = drive & ~pulse;
    #(STROBE);
`ifdef DIRECT_MODELS
    if (load) direct_load = 1'b1;
`endif
    compared += $countones(expect_mask);
    if ((pins_out & expect_mask) !== (expect_value & expect_mask)) begin
      for (int bit_index = 0; bit_index < OUT_BITS; bit_index++) begin
        if (expect_mask[bit_index] && pins_out[bit_index] !== expect_value[bit_index]) begin
          mismatches++;
          if (mismatches <= REPORTED) begin
            if (kind == 2)
              $display("MISMATCH %s unload: %s bit %0d is %b, expected %b", where, OUT_NAME[bit_index], index,
                       pins_out[bit_index], expect_value[bit_index]);
            else if (kind == 3)
              $display("MISMATCH %s capture cycle %0d: %s is %b, expected %b", where, index + 1,
                       OUT_NAME[bit_index], pins_out[bit_index], expect_value[bit_index]);
            else
              $display("MISMATCH %s strobe: %s is %b, expected %b", where, OUT_NAME[bit_index],
                       pins_out[bit_index], expect_value[bit_index]);
          end
        end
      end
    end
    #(RISE - STROBE);
    pins_in = drive | pulse;
    #(FALL - RISE);
    pins_in = drive & ~pulse;
    direct_load = 1'b0;
    #(PERIOD - FALL);
  endtask

  task automatic check_cells(input string where, input logic [CELLS-1:0] value, input logic [CELLS-1:0] known);
    cells_checked += $countones(known);
    if ((cell_state & known) !== (value & known)) begin
      for (int position = 0; position < CELLS; position++) begin
        if (known[position] && cell_state[position] !== value[position]) begin
          cells_wrong++;
          if (cells_wrong <= REPORTED)
            $display("CELL %s: cell %0d holds %b, expected %b", where, position, cell_state[position], value[position]);
        end
      end
    end
  endtask

  function automatic int open_data(string name);
    int handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/%s", folder, name);
    return handle;
  endfunction

  // SERIAL MODE
  // Every cycle of the sample runs through the ports. After the last shift of a load the cells are compared
  // with what the ScanStructures say they hold.
  task automatic run_serial();
    int cycles = open_data("serial.cycles");
    int loads = open_data("serial.cells");
    int owner, kind, index, check, slot, count;
    logic [CELLS-1:0] value;
    for (int number = 0; number < SERIAL_CYCLES; number++) begin
      count = $fscanf(cycles, "%h %h %h %h %d %d %d %d", drive, pulse, expect_value, expect_mask, owner, kind,
                      index, check);
      if (count != 8) $fatal(1, "serial.cycles: line %0d unreadable (%0d fields)", number + 1, count);
      cycle(owner_name(owner, 0), kind, index);
      if (check >= 0) begin
        count = $fscanf(loads, "%d %h", slot, value);
        if (count != 2) $fatal(1, "serial.cells: load check %0d unreadable", check);
        check_cells({SERIAL_LABEL[slot], " load"}, value, '1);
        if (slot > 0) patterns_run++;
      end
    end
    $fclose(cycles);
    $fclose(loads);
    $display("SUMMARY serial: chain test and %0d patterns, %0d bits compared, %0d mismatches, %0d cells checked after load, %0d wrong",
             patterns_run, compared, mismatches, cells_checked, cells_wrong);
  endtask

  // DIRECT MODE
  // Every pattern: the cells are loaded directly in one scan clock pulse, the capture cycles run through the
  // ports, and the cells are compared with the unload. The check right after the load only proves the load.
  task automatic run_direct();
    localparam int FIXED = DIRECT_SETUP + DIRECT_PRE + 1;
    int batch, first, last;
    int fixed = open_data("direct.fixed");
    int data;
    int owner, kind, index, check, pattern, captures, count;
    logic [IN_BITS-1:0] fixed_drive [FIXED];
    logic [IN_BITS-1:0] fixed_pulse [FIXED];
    logic [OUT_BITS-1:0] fixed_value [FIXED];
    logic [OUT_BITS-1:0] fixed_mask [FIXED];
    logic [CELLS-1:0] load, value, known;
    longint direct_wrong = 0;
    for (int number = 0; number < FIXED; number++) begin
      count = $fscanf(fixed, "%h %h %h %h %d %d %d %d", fixed_drive[number], fixed_pulse[number],
                      fixed_value[number], fixed_mask[number], owner, kind, index, check);
      if (count != 8) $fatal(1, "direct.fixed: line %0d unreadable", number + 1);
    end
    for (int step = 0; step < DIRECT_SETUP; step++) begin
      {drive, pulse, expect_value, expect_mask} = {fixed_drive[step], fixed_pulse[step], fixed_value[step],
                                                  fixed_mask[step]};
      cycle("setup", 0, 0);
    end
    if (!$value$plusargs("batch=%d", batch) || batch < 0 || batch >= DIRECT_BATCHES)
      $fatal(1, "no +batch=N of 0 to %0d", DIRECT_BATCHES - 1);
    data = open_data($sformatf("direct_%0d.patterns", batch));
    first = batch * DIRECT_BATCH;
    last = first + DIRECT_BATCH < DIRECT_PATTERNS ? first + DIRECT_BATCH : DIRECT_PATTERNS;
    for (int number = first; number < last; number++) begin
      count = $fscanf(data, "%d %d %h %h %h", pattern, captures, load, value, known);
      if (count != 5 || pattern != number || captures < 1)
        $fatal(1, "direct_%0d.patterns: pattern %0d unreadable", batch, number);
      for (int step = DIRECT_SETUP; step < FIXED; step++) begin
        {drive, pulse, expect_value, expect_mask} = {fixed_drive[step], fixed_pulse[step], fixed_value[step],
                                                    fixed_mask[step]};
        if (step == FIXED - 1)
          for (int position = 0; position < CELLS; position++) cell_load[position] = load[position];
        cycle(DIRECT_LABEL[number], 1, 0, step == FIXED - 1);
      end
      if (cell_state !== load) begin
        direct_wrong++;
        if (direct_wrong <= REPORTED) $display("CELL %s: the direct load did not take", DIRECT_LABEL[number]);
      end
      for (int step = 0; step < captures; step++) begin
        count = $fscanf(data, "%h %h %h %h", drive, pulse, expect_value, expect_mask);
        if (count != 4) $fatal(1, "direct_%0d.patterns: capture cycle %0d of pattern %0d unreadable", batch, step, number);
        cycle(DIRECT_LABEL[number], 3, step);
      end
      check_cells({DIRECT_LABEL[number], " unload"}, value, known);
      patterns_run++;
    end
    $fclose(fixed);
    $fclose(data);
    cells_wrong += direct_wrong;
    $display("SUMMARY direct: batch %0d, %0d patterns, %0d bits compared, %0d mismatches, %0d cells checked after capture, %0d wrong, %0d direct loads that did not take",
             batch, patterns_run, compared + cells_checked, mismatches + cells_wrong - direct_wrong, cells_checked,
             cells_wrong - direct_wrong, direct_wrong);
  endtask

  // VERDICT
  initial begin
    if (!$value$plusargs("data=%s", folder)) $fatal(1, "no +data=FOLDER");
    if (!$value$plusargs("mode=%s", mode)) $fatal(1, "no +mode=serial or +mode=direct");
    if (mode == "serial") run_serial();
    else if (mode == "direct") run_direct();
    else $fatal(1, "mode %s unknown", mode);
    if (mismatches == 0 && cells_wrong == 0 && patterns_run > 0) $display("PASS patterns %s", mode);
    else $display("FAIL patterns %s", mode);
    $finish;
  end

endmodule
