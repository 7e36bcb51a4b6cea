// Four-state reset of the partition netlist alone, from an unknown start.
`timescale 1ns/1ps
module tb;

  // The period is +period_ns (941 ps by default), split on the 1 ps grid into a low and a high half (470 and
  // 471 ps at 941 ps). $rtoi truncates, where a cast to int would round 941.5 up to 942.
  logic clk = 1'b0;
  real  period_ns = 0.941;
  int   low_ps;
  int   high_ps;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) - low_ps;
    $display("clk_core period %0.3f ns", period_ns);
    forever begin
      #(low_ps / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  int reset_cycles = 8;
  int check_cycles = 340;
  logic rst_n = 1'b0;
  logic active = 1'b0;
  logic done = 1'b0;

  logic        evt_free;
  logic        clu_valid;
  logic        clu_last;
  logic        busy;
  logic [11:0] bist_fail;
  logic [55:0] clu_data;
  logic [15:0] scan_out;

  osd_part dut (
    .clk_core   (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .cell_valid (1'b0),
    .cell_data  (64'd0),
    .cell_last  (1'b0),
    .evt_free   (evt_free),
    .seed_valid (1'b0),
    .seed_data  (29'd0),
    .seed_last  (1'b0),
    .clu_valid  (clu_valid),
    .clu_data   (clu_data),
    .clu_last   (clu_last),
    .clu_stall  (1'b0),
    .tpl_we     (1'b0),
    .tpl_addr   (6'd0),
    .tpl_data   (16'd0),
    .bist_mode  (1'b0),
    .bist_cmd   (22'd0),
    .bist_clear (1'b0),
    .bist_fail  (bist_fail),
    .busy       (busy)
  );

  // CHECKS
  int unknown [6];

  known_check #(.NAME("evt_free")) u_evt_free (clk, active, done, evt_free, unknown[0]);
  known_check #(.NAME("clu_valid")) u_clu_valid (clk, active, done, clu_valid, unknown[1]);
  known_check #(.NAME("clu_last")) u_clu_last (clk, active, done, clu_last, unknown[2]);
  known_check #(.NAME("busy")) u_busy (clk, active, done, busy, unknown[3]);
  known_check #(.NAME("bist_fail"), .WIDTH(12)) u_bist_fail (clk, active, done, bist_fail, unknown[4]);
  known_check #(.NAME("clu_data"), .WIDTH(56), .REPORT_ONLY(1)) u_clu_data (clk, active, done, clu_data, unknown[5]);
  known_check #(.NAME("scan_out"), .WIDTH(16), .REPORT_ONLY(1)) u_scan_out (clk, active, done, scan_out, );

  // RESET AND RELEASE
  // rst_n is synchronous, so it changes just after a falling edge, away from the sampling edge.
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    active = 1'b1;
    repeat (check_cycles) @(negedge clk);
    active = 1'b0;
    done = 1'b1;
    #1;
    if (unknown.sum() == 0) begin
      $display("PASS reset: partition outputs known for %0d cycles after rst_n held %0d cycles", check_cycles,
               reset_cycles);
    end else begin
      $display("FAIL reset: %0d unknown samples of the partition outputs after rst_n held %0d cycles",
               unknown.sum(), reset_cycles);
    end
    $finish;
  end

endmodule
