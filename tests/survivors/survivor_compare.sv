`timescale 1ns/1ps
// The shadow copy beside the bench's design, on its inputs, with every output compared on every clock.
module survivor_compare (
  input logic        clk_core,
  input logic        clk_reg,
  input logic        clk_scan,
  input logic        rst_core_n,
  input logic        rst_reg_n,
  input logic [63:0] cell0_data,
  input logic [63:0] cell1_data,
  input logic [63:0] cell2_data,
  input logic [63:0] cell3_data,
  input logic        cell0_valid,
  input logic        cell1_valid,
  input logic        cell2_valid,
  input logic        cell3_valid,
  input logic        cell0_last,
  input logic        cell1_last,
  input logic        cell2_last,
  input logic        cell3_last,
  input logic        cell0_ready,
  input logic        cell1_ready,
  input logic        cell2_ready,
  input logic        cell3_ready,
  input logic [63:0] clus_data,
  input logic        clus_valid,
  input logic        clus_last,
  input logic        clus_ready,
  input logic        reg_req,
  input logic        reg_we,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        test_mode,
  input logic        scan_en,
  input logic [71:0] scan_in,
  input logic [71:0] scan_out
);

  localparam int SHOWN = 5;   // mismatch lines printed per run

  logic        shadow_cell0_ready;
  logic        shadow_cell1_ready;
  logic        shadow_cell2_ready;
  logic        shadow_cell3_ready;
  logic [63:0] shadow_clus_data;
  logic        shadow_clus_valid;
  logic        shadow_clus_last;
  logic        shadow_reg_ack;
  logic [31:0] shadow_reg_rdata;
  logic [71:0] shadow_scan_out;

  gemshorn_m shadow (
    .clk_core, .clk_reg, .clk_scan, .rst_core_n, .rst_reg_n,
    .cell0_data, .cell0_valid, .cell0_last, .cell0_ready (shadow_cell0_ready),
    .cell1_data, .cell1_valid, .cell1_last, .cell1_ready (shadow_cell1_ready),
    .cell2_data, .cell2_valid, .cell2_last, .cell2_ready (shadow_cell2_ready),
    .cell3_data, .cell3_valid, .cell3_last, .cell3_ready (shadow_cell3_ready),
    .clus_data (shadow_clus_data), .clus_valid (shadow_clus_valid), .clus_last (shadow_clus_last), .clus_ready,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack (shadow_reg_ack), .reg_rdata (shadow_reg_rdata),
    .test_mode, .scan_en, .scan_in, .scan_out (shadow_scan_out)
  );

  // TOP OUTPUTS
  logic [242:0] top_design;
  logic [242:0] top_shadow;

  assign top_design = {cell0_ready, cell1_ready, cell2_ready, cell3_ready, clus_data, clus_valid, clus_last,
                       reg_ack, reg_rdata, scan_out};
  assign top_shadow = {shadow_cell0_ready, shadow_cell1_ready, shadow_cell2_ready, shadow_cell3_ready,
                       shadow_clus_data, shadow_clus_valid, shadow_clus_last, shadow_reg_ack, shadow_reg_rdata,
                       shadow_scan_out};

  // PARTITION OUTPUTS
  // evt_free, clu_valid, clu_data, clu_last, bist_fail, busy and scan_out of each partition.
  logic [3:0][87:0] part_design;
  logic [3:0][87:0] part_shadow;

  `define SURVIVOR_PART(DESIGN) {DESIGN.evt_free, DESIGN.clu_valid, DESIGN.clu_data, DESIGN.clu_last, \
                                 DESIGN.bist_fail, DESIGN.busy, DESIGN.scan_out}
  assign part_design[0] = `SURVIVOR_PART(gemshorn_tb.dut.u_part0);
  assign part_design[1] = `SURVIVOR_PART(gemshorn_tb.dut.u_part1);
  assign part_design[2] = `SURVIVOR_PART(gemshorn_tb.dut.u_part2);
  assign part_design[3] = `SURVIVOR_PART(gemshorn_tb.dut.u_part3);
  assign part_shadow[0] = `SURVIVOR_PART(shadow.u_part0);
  assign part_shadow[1] = `SURVIVOR_PART(shadow.u_part1);
  assign part_shadow[2] = `SURVIVOR_PART(shadow.u_part2);
  assign part_shadow[3] = `SURVIVOR_PART(shadow.u_part3);
  `undef SURVIVOR_PART

  // COMPARISON
  longint core_cycles = 0;
  longint reg_cycles = 0;
  longint top_mismatches = 0;
  longint part_mismatches = 0;

  function automatic void show(input string what, input logic [242:0] original, input logic [242:0] copy);
    if (top_mismatches + part_mismatches <= SHOWN)
      $display("SURVIVOR mismatch %s in core cycle %0d: original %h shadow %h", what, core_cycles, original, copy);
  endfunction

  always @(negedge clk_core) begin
    core_cycles++;
    if (top_design !== top_shadow) begin
      top_mismatches++;
      show("top", top_design, top_shadow);
    end
    for (int part = 0; part < 4; part++) begin
      if (part_design[part] !== part_shadow[part]) begin
        part_mismatches++;
        show($sformatf("u_part%0d", part), 243'(part_design[part]), 243'(part_shadow[part]));
      end
    end
  end

  always @(negedge clk_reg) begin
    reg_cycles++;
    if (top_design !== top_shadow) begin
      top_mismatches++;
      show("top at clk_reg", top_design, top_shadow);
    end
  end

  // MUTATED STATE
  // How often the state that each mutant changes differs from the design's, and whether it differs where
  // it is read. A survivor whose state never differs was not exercised by the run.
  longint flush_word_differs = 0;
  longint flush_word_read_differs = 0;
  longint linger_differs = 0;
  longint gate_extra = 0;
  longint gate_missing = 0;
  longint numerator_differs = 0;
  longint store_reads = 0;
  longint store_read_differs = 0;
  longint step_differs = 0;
  longint step_differs_running = 0;

  always @(negedge clk_core) begin
    if (shadow.g_quadrant[1].u_row_buffer.flush_word !== gemshorn_tb.dut.g_quadrant[1].u_row_buffer.flush_word) begin
      flush_word_differs++;
      if (shadow.g_quadrant[1].u_row_buffer.flush_active || gemshorn_tb.dut.g_quadrant[1].u_row_buffer.flush_active)
        flush_word_read_differs++;
    end

    if (shadow.g_port[0].u_port.linger !== gemshorn_tb.dut.g_port[0].u_port.linger)
      linger_differs++;
    if (shadow.u_clock_reset.gate_enable[0] && !gemshorn_tb.dut.u_clock_reset.gate_enable[0])
      gate_extra++;
    if (!shadow.u_clock_reset.gate_enable[0] && gemshorn_tb.dut.u_clock_reset.gate_enable[0])
      gate_missing++;

    if (shadow.u_part0.u_update.numerator !== gemshorn_tb.dut.u_part0.u_update.numerator)
      numerator_differs++;
    if (gemshorn_tb.dut.u_part0.u_update.quotient_valid && !gemshorn_tb.dut.u_part0.u_update.drain_multiply) begin
      store_reads++;
      if (shadow.u_part0.u_update.numerator[shadow.u_part0.u_update.quotient_index]
          !== gemshorn_tb.dut.u_part0.u_update.numerator[gemshorn_tb.dut.u_part0.u_update.quotient_index])
        store_read_differs++;
    end

    if (shadow.u_part0.g_lane[7].u_lane.u_reciprocal.step !== gemshorn_tb.dut.u_part0.g_lane[7].u_lane.u_reciprocal.step) begin
      step_differs++;
      if (!gemshorn_tb.dut.u_part0.g_lane[7].lane_reset)
        step_differs_running++;
    end
  end

  final begin
    $display("SURVIVOR state flush_word %0d %0d linger %0d gate %0d %0d numerator %0d store %0d %0d step %0d %0d",
             flush_word_differs, flush_word_read_differs, linger_differs, gate_extra, gate_missing,
             numerator_differs, store_reads, store_read_differs, step_differs, step_differs_running);
    $display("SURVIVOR compared %0d core cycles %0d register cycles, mismatches top %0d partitions %0d",
             core_cycles, reg_cycles, top_mismatches, part_mismatches);
  end

endmodule

bind gemshorn survivor_compare u_survivor (.*);
