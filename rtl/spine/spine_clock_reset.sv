// Clock muxes, partition clock gates, reset synchronizers and the core-ready window of the spine.
module spine_clock_reset #(
  parameter int READY_DELAY = 16
) (
  input  logic       clk_core,
  input  logic       clk_reg,
  input  logic       clk_scan,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_reg_n,
  input  logic [3:0] part_work,
  output logic       clk_spine,
  output logic [3:0] clk_part,
  output logic       clk_reg_tree,
  output logic       core_reset,
  output logic       reg_reset,
  output logic       core_ready,
  output logic [3:0] part_rst_n
);

  // CLOCK MUXES
  gem_clock_mux u_core_clock_mux (
    .clk_in0 (clk_core),
    .clk_in1 (clk_scan),
    .select  (test_mode),
    .clk_out (clk_spine)
  );

  gem_clock_mux u_reg_clock_mux (
    .clk_in0 (clk_reg),
    .clk_in1 (clk_scan),
    .select  (test_mode),
    .clk_out (clk_reg_tree)
  );

  // RESET SYNCHRONIZERS
  logic core_reset_synced;
  logic reg_reset_synced;

  gem_reset_sync u_core_reset_sync (
    .clk           (clk_spine),
    .test_mode     (test_mode),
    .async_reset_n (rst_core_n),
    .reset         (core_reset_synced)
  );

  gem_reset_sync u_reg_reset_sync (
    .clk           (clk_reg_tree),
    .test_mode     (test_mode),
    .async_reset_n (rst_reg_n),
    .reset         (reg_reset_synced)
  );

  always_ff @(posedge clk_spine) begin
    core_reset <= core_reset_synced;
  end

  always_ff @(posedge clk_reg_tree) begin
    reg_reset <= reg_reset_synced;
  end

  // CORE READY WINDOW
  // The window flop rises on the READY_DELAY-th edge after the first edge that sees core_reset
  // low. It is masked with core_reset so that core ready also falls in the first reset cycle.
  localparam int COUNT_WIDTH = $clog2(READY_DELAY + 1);

  logic [COUNT_WIDTH-1:0] ready_count;
  logic                   window_done;

  always_ff @(posedge clk_spine) begin
    if (core_reset) begin
      ready_count <= '0;
      window_done <= 1'b0;
    end else begin
      if (!window_done) begin
        ready_count <= ready_count + 1'b1;
      end
      if (ready_count == COUNT_WIDTH'(READY_DELAY - 1)) begin
        window_done <= 1'b1;
      end
    end
  end

  assign core_ready = window_done & ~core_reset;

  // PARTITION RESETS
  always_ff @(posedge clk_spine) begin
    for (int q = 0; q < 4; q++) begin
      part_rst_n[q] <= ~core_reset;
    end
  end

  // PARTITION CLOCK GATES
  // The enables stay on through the reset and the ready window, so every partition
  // flop samples its synchronous reset.
  logic [3:0] gate_enable;

  for (genvar q = 0; q < 4; q++) begin : g_gate
    assign gate_enable[q] = part_work[q] | core_reset | ~core_ready;

    gem_clock_gate u_gate (
      .clk         (clk_spine),
      .enable      (gate_enable[q]),
      .test_enable (test_mode),
      .gated_clk   (clk_part[q])
    );
  end

endmodule
