// Shift test of the partition netlist alone, with clk_core as the scan clock.
`timescale 1ns/1ps
module tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [15:0] scan_in;
  logic [15:0] scan_out;

  osd_part dut (
    .clk_core   (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cell_valid (1'b0),
    .cell_data  (64'd0),
    .cell_last  (1'b0),
    .evt_free   (),
    .seed_valid (1'b0),
    .seed_data  (29'd0),
    .seed_last  (1'b0),
    .clu_valid  (),
    .clu_data   (),
    .clu_last   (),
    .clu_stall  (1'b0),
    .tpl_we     (1'b0),
    .tpl_addr   (6'd0),
    .tpl_data   (16'd0),
    .bist_mode  (1'b0),
    .bist_cmd   (22'd0),
    .bist_clear (1'b0),
    .bist_fail  (),
    .busy       ()
  );

  shift_checker u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
