// Shift test of the top netlist with its four partitions, clocked by clk_scan alone.
`timescale 1ns/1ps
module tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [71:0] scan_in;
  logic [71:0] scan_out;

  gemshorn dut (
    .clk_core    (1'b0),
    .clk_reg     (1'b0),
    .clk_scan    (clk),
    .rst_core_n  (1'b1),
    .rst_reg_n   (1'b1),
    .cell0_data  (64'd0),
    .cell0_valid (1'b0),
    .cell0_last  (1'b0),
    .cell0_ready (),
    .cell1_data  (64'd0),
    .cell1_valid (1'b0),
    .cell1_last  (1'b0),
    .cell1_ready (),
    .cell2_data  (64'd0),
    .cell2_valid (1'b0),
    .cell2_last  (1'b0),
    .cell2_ready (),
    .cell3_data  (64'd0),
    .cell3_valid (1'b0),
    .cell3_last  (1'b0),
    .cell3_ready (),
    .clus_data   (),
    .clus_valid  (),
    .clus_last   (),
    .clus_ready  (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  shift_checker u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
