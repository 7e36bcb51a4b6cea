// Plays the patterns on a fault-free copy and on faulty copies of a netlist, and lists per copy the patterns that mismatch.
`timescale 1ns/1ps
module tb;

  `include "stil_signals.svh"
  `include "stil_serial.svh"
  `include "stil_run.svh"
  `include "inject_count.svh"

  localparam int SLOTS = SERIAL_SLOTS > DIRECT_PATTERNS + 1 ? SERIAL_SLOTS : DIRECT_PATTERNS + 1;

  logic [IN_BITS-1:0]  drive = '0;
  logic [IN_BITS-1:0]  pulse = '0;
  logic [IN_BITS-1:0]  pins_in = '0;
  logic [OUT_BITS-1:0] expect_value;
  logic [OUT_BITS-1:0] expect_mask;
  wire  [OUT_BITS-1:0] outs [COPIES];
  logic                direct_load = 1'b0;  // read by the scan flop models of direct mode

  `include "inject_copies.svh"
`ifdef INJECT_DIRECT
  `include "inject_cells.svh"
`endif

  bit seen [COPIES][SLOTS];
  bit unknown_seen [COPIES][SLOTS];  // a compared bit unknown in the copy, none of the opposite value
  bit setup_seen [COPIES];
  longint compared = 0;
  int loads_missed = 0;
  string folder;

  // DEFINITE MISMATCHES
  // A bit counts only where the copy holds the opposite known value. An unknown (a flop that a stuck clock gate
  // left at its power-up X) is no proof either way, since a tester would read 0 or 1 there.
  function automatic bit differs(input logic [OUT_BITS-1:0] seen_value, input logic [OUT_BITS-1:0] expected,
                                 input logic [OUT_BITS-1:0] mask);
    for (int index = 0; index < OUT_BITS; index++)
      if (mask[index] && seen_value[index] === ~expected[index]) return 1;
    return 0;
  endfunction

`ifdef INJECT_DIRECT
  function automatic bit cell_differs(input logic [CELLS-1:0] seen_value, input logic [CELLS-1:0] expected,
                                      input logic [CELLS-1:0] mask);
    for (int index = 0; index < CELLS; index++)
      if (mask[index] && seen_value[index] === ~expected[index]) return 1;
    return 0;
  endfunction
`endif

  // ONE TESTER CYCLE
  // Outputs are strobed before the scan clock pulse, as in the pattern testbench. Slot -1 is the setup.
  task automatic cycle(input int slot, input bit load = 0);
    pins_in = drive & ~pulse;
    #(STROBE);
    if (load) direct_load = 1'b1;
    compared += $countones(expect_mask);
    for (int copy = 0; copy < COPIES; copy++) begin
      if ((outs[copy] & expect_mask) !== (expect_value & expect_mask)) begin
        if (slot < 0) setup_seen[copy] = 1;
        else if (differs(outs[copy], expect_value, expect_mask)) seen[copy][slot] = 1;
        else unknown_seen[copy][slot] = 1;
      end
    end
    #(RISE - STROBE);
    pins_in = drive | pulse;
    #(FALL - RISE);
    pins_in = drive & ~pulse;
    direct_load = 1'b0;
    #(PERIOD - FALL);
  endtask

  function automatic int open_data(string name);
    int handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/%s", folder, name);
    return handle;
  endfunction

  // SERIAL MODE
  task automatic run_serial();
    int cycles = open_data("serial.cycles");
    int owner, kind, index, check, count;
    for (int number = 0; number < SERIAL_CYCLES; number++) begin
      count = $fscanf(cycles, "%h %h %h %h %d %d %d %d", drive, pulse, expect_value, expect_mask, owner, kind,
                      index, check);
      if (count != 8) $fatal(1, "serial.cycles: line %0d unreadable (%0d fields)", number + 1, count);
      cycle(owner);
    end
    $fclose(cycles);
    $display("INJECT DONE %0d cycles, %0d bits compared a copy", SERIAL_CYCLES, compared);
  endtask

  // DIRECT MODE
  // Pattern p of the file is slot p + 1, as in serial mode where slot 0 is the chain test. A copy mismatches
  // in a pattern when a capture strobe or a known cell after the capture differs.
`ifdef INJECT_DIRECT
  task automatic run_direct();
    localparam int FIXED = DIRECT_SETUP + DIRECT_PRE + 1;
    int fixed = open_data("direct.fixed");
    int data, batch, first, last;
    int owner, kind, index, check, pattern, captures, count;
    logic [IN_BITS-1:0] fixed_drive [FIXED];
    logic [IN_BITS-1:0] fixed_pulse [FIXED];
    logic [OUT_BITS-1:0] fixed_value [FIXED];
    logic [OUT_BITS-1:0] fixed_mask [FIXED];
    logic [CELLS-1:0] load, value, known;
    for (int number = 0; number < FIXED; number++) begin
      count = $fscanf(fixed, "%h %h %h %h %d %d %d %d", fixed_drive[number], fixed_pulse[number],
                      fixed_value[number], fixed_mask[number], owner, kind, index, check);
      if (count != 8) $fatal(1, "direct.fixed: line %0d unreadable", number + 1);
    end
    $fclose(fixed);
    for (int step = 0; step < DIRECT_SETUP; step++) begin
      {drive, pulse, expect_value, expect_mask} = {fixed_drive[step], fixed_pulse[step], fixed_value[step],
                                                  fixed_mask[step]};
      cycle(-1);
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
        cycle(number + 1, step == FIXED - 1);
      end

      // Only the fault-free copy must take every load. A fault may keep a cell from loading, and that
      // shows up in the capture or not at all.
      if (copy_state[0] !== load) loads_missed++;
      for (int step = 0; step < captures; step++) begin
        count = $fscanf(data, "%h %h %h %h", drive, pulse, expect_value, expect_mask);
        if (count != 4) $fatal(1, "direct_%0d.patterns: capture cycle %0d of pattern %0d unreadable", batch, step,
                               number);
        cycle(number + 1);
      end
      compared += $countones(known);
      for (int copy = 0; copy < COPIES; copy++)
        if ((copy_state[copy] & known) !== (value & known)) begin
          if (cell_differs(copy_state[copy], value, known)) seen[copy][number + 1] = 1;
          else unknown_seen[copy][number + 1] = 1;
        end
    end
    $fclose(data);
    if (loads_missed) $fatal(1, "the direct load did not take in the fault-free copy in %0d patterns", loads_missed);
    $display("INJECT DONE batch %0d, patterns %0d to %0d, %0d bits compared a copy", batch, first, last - 1,
             compared);
  endtask
`endif

  initial begin
    string mode, line, unknown_line;
    if (!$value$plusargs("data=%s", folder)) $fatal(1, "no +data=FOLDER");
    if (!$value$plusargs("mode=%s", mode)) mode = "serial";
    if (mode == "serial") run_serial();
`ifdef INJECT_DIRECT
    else if (mode == "direct") run_direct();
`endif
    else $fatal(1, "mode %s unknown or not compiled in", mode);

    // REPORT
    for (int copy = 0; copy < COPIES; copy++) begin
      line = "";
      for (int slot = 0; slot < SLOTS; slot++)
        if (seen[copy][slot]) line = {line, $sformatf(" %0d", slot)};
      unknown_line = "";
      for (int slot = 0; slot < SLOTS; slot++)
        if (unknown_seen[copy][slot]) unknown_line = {unknown_line, $sformatf(" %0d", slot)};
      $display("COPY %0d SETUP %0d SLOTS%s UNKNOWN%s", copy, setup_seen[copy], line, unknown_line);
    end
    $finish;
  end

endmodule
