// Four-state reset of the top netlist with its four partitions, from an unknown start.
`timescale 1ns/1ps
module tb;

  localparam realtime REG_PERIOD = 10.0;

  // The core period is +period_ns (941 ps by default), split on the 1 ps grid into a low and a high half
  // (470 and 471 ps at 941 ps). $rtoi truncates, where a cast to int would round 941.5 up to 942.
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  real  period_ns = 0.941;
  int   core_low_ps;
  int   core_high_ps;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_low_ps;
    $display("clk_core period %0.3f ns", period_ns);
    forever begin
      #(core_low_ps / 1000.0) clk_core = 1'b1;
      #(core_high_ps / 1000.0) clk_core = 1'b0;
    end
  end
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // Both resets last 40 ns, at least 4 clk_reg and 16 clk_core cycles; the release falls between edges.
  realtime reset_ns = 40.0;
  realtime check_ns = 320.0;
  logic rst_n = 1'b0;
  logic active = 1'b0;
  logic done = 1'b0;

  logic [3:0]  cell_ready;
  logic [63:0] clus_data;
  logic        clus_valid;
  logic        clus_last;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [71:0] scan_out;

  gemshorn dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .clk_scan    (1'b0),
    .rst_core_n  (rst_n),
    .rst_reg_n   (rst_n),
    .cell0_data  (64'd0),
    .cell0_valid (1'b0),
    .cell0_last  (1'b0),
    .cell0_ready (cell_ready[0]),
    .cell1_data  (64'd0),
    .cell1_valid (1'b0),
    .cell1_last  (1'b0),
    .cell1_ready (cell_ready[1]),
    .cell2_data  (64'd0),
    .cell2_valid (1'b0),
    .cell2_last  (1'b0),
    .cell2_ready (cell_ready[2]),
    .cell3_data  (64'd0),
    .cell3_valid (1'b0),
    .cell3_last  (1'b0),
    .cell3_ready (cell_ready[3]),
    .clus_data   (clus_data),
    .clus_valid  (clus_valid),
    .clus_last   (clus_last),
    .clus_ready  (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (72'd0),
    .scan_out    (scan_out)
  );

  // CHECKS
  // Core outputs are sampled on clk_core and the register port on clk_reg; the partition ports are read at
  // each instance.
  int unknown [25];

  known_check #(.NAME("cell_ready[3:0]"), .WIDTH(4)) u_cell_ready (clk_core, active, done, cell_ready, unknown[0]);
  known_check #(.NAME("clus_valid")) u_clus_valid (clk_core, active, done, clus_valid, unknown[1]);
  known_check #(.NAME("clus_last")) u_clus_last (clk_core, active, done, clus_last, unknown[2]);
  known_check #(.NAME("reg_ack")) u_reg_ack (clk_reg, active, done, reg_ack, unknown[3]);
  known_check #(.NAME("reg_rdata"), .WIDTH(32)) u_reg_rdata (clk_reg, active, done, reg_rdata, unknown[4]);
  known_check #(.NAME("clus_data"), .WIDTH(64), .REPORT_ONLY(1)) u_clus_data (clk_core, active, done, clus_data, );
  known_check #(.NAME("scan_out"), .WIDTH(72), .REPORT_ONLY(1)) u_scan_out (clk_core, active, done, scan_out, );

  known_check #(.NAME("u_part0.evt_free")) u_evt_free0 (clk_core, active, done, dut.u_part0.evt_free, unknown[5]);
  known_check #(.NAME("u_part0.clu_valid")) u_clu_valid0 (clk_core, active, done, dut.u_part0.clu_valid, unknown[6]);
  known_check #(.NAME("u_part0.clu_last")) u_clu_last0 (clk_core, active, done, dut.u_part0.clu_last, unknown[7]);
  known_check #(.NAME("u_part0.busy")) u_busy0 (clk_core, active, done, dut.u_part0.busy, unknown[8]);
  known_check #(.NAME("u_part0.bist_fail"), .WIDTH(12)) u_bist_fail0 (clk_core, active, done, dut.u_part0.bist_fail,
                                                                      unknown[9]);
  known_check #(.NAME("u_part1.evt_free")) u_evt_free1 (clk_core, active, done, dut.u_part1.evt_free, unknown[10]);
  known_check #(.NAME("u_part1.clu_valid")) u_clu_valid1 (clk_core, active, done, dut.u_part1.clu_valid, unknown[11]);
  known_check #(.NAME("u_part1.clu_last")) u_clu_last1 (clk_core, active, done, dut.u_part1.clu_last, unknown[12]);
  known_check #(.NAME("u_part1.busy")) u_busy1 (clk_core, active, done, dut.u_part1.busy, unknown[13]);
  known_check #(.NAME("u_part1.bist_fail"), .WIDTH(12)) u_bist_fail1 (clk_core, active, done, dut.u_part1.bist_fail,
                                                                      unknown[14]);
  known_check #(.NAME("u_part2.evt_free")) u_evt_free2 (clk_core, active, done, dut.u_part2.evt_free, unknown[15]);
  known_check #(.NAME("u_part2.clu_valid")) u_clu_valid2 (clk_core, active, done, dut.u_part2.clu_valid, unknown[16]);
  known_check #(.NAME("u_part2.clu_last")) u_clu_last2 (clk_core, active, done, dut.u_part2.clu_last, unknown[17]);
  known_check #(.NAME("u_part2.busy")) u_busy2 (clk_core, active, done, dut.u_part2.busy, unknown[18]);
  known_check #(.NAME("u_part2.bist_fail"), .WIDTH(12)) u_bist_fail2 (clk_core, active, done, dut.u_part2.bist_fail,
                                                                      unknown[19]);
  known_check #(.NAME("u_part3.evt_free")) u_evt_free3 (clk_core, active, done, dut.u_part3.evt_free, unknown[20]);
  known_check #(.NAME("u_part3.clu_valid")) u_clu_valid3 (clk_core, active, done, dut.u_part3.clu_valid, unknown[21]);
  known_check #(.NAME("u_part3.clu_last")) u_clu_last3 (clk_core, active, done, dut.u_part3.clu_last, unknown[22]);
  known_check #(.NAME("u_part3.busy")) u_busy3 (clk_core, active, done, dut.u_part3.busy, unknown[23]);
  known_check #(.NAME("u_part3.bist_fail"), .WIDTH(12)) u_bist_fail3 (clk_core, active, done, dut.u_part3.bist_fail,
                                                                      unknown[24]);

  // RESET AND RELEASE
  int core_edges = 0;
  int reg_edges = 0;
  string held;
  always @(posedge clk_core) if (!rst_n) core_edges++;
  always @(posedge clk_reg) if (!rst_n) reg_edges++;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("check_ns=%f", check_ns));
    #(reset_ns);
    rst_n = 1'b1;
    active = 1'b1;
    #(check_ns);
    active = 1'b0;
    done = 1'b1;
    #1;
    held = $sformatf("both resets held %0.1f ns, %0d clk_reg and %0d clk_core edges", reset_ns, reg_edges,
                     core_edges);
    if (unknown.sum() == 0) begin
      $display("PASS reset: top outputs known for %0.1f ns after %s", check_ns, held);
    end else begin
      $display("FAIL reset: %0d unknown samples of the top outputs after %s", unknown.sum(), held);
    end
    $finish;
  end

endmodule
