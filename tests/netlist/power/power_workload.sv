`timescale 1ns/1ps

// Runs the top-level testbench unchanged and dumps the design's activity from the start of a chosen event.
module power_workload;

  gemshorn_tb tb ();

  int    first_event;
  int    last_event;
  string dump_file;

  // The window runs from the first accepted beat of first_event on stream 0 to that of last_event, so it
  // holds whole event intervals with the pipeline full on both sides.
  initial begin
    if (!$value$plusargs("window_first=%d", first_event))
      first_event = 2;
    if (!$value$plusargs("window_last=%d", last_event))
      last_event = 9;
    if (!$value$plusargs("vcd=%s", dump_file))
      dump_file = "workload.vcd";
    wait (tb.events_begun[0] > first_event);
    $dumpfile(dump_file);
    $dumpvars(0, tb.dut);
    $display("WINDOW begin %0d ps at core cycle %0d", longint'($realtime * 1000.0), tb.core_cycle);
    wait (tb.events_begun[0] > last_event);
    $display("WINDOW end %0d ps at core cycle %0d", longint'($realtime * 1000.0), tb.core_cycle);
  end

endmodule
