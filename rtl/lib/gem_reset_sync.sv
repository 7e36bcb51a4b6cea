// Reset synchronizer: asynchronous assert, release after two clocks, pin bypass in test mode.
module gem_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_reset_n,  // raw pin, active low
  output logic reset           // active high
);

  logic stage1_n;
  logic stage2_d;
  logic stage2_n;

  // SYNCHRONIZER FLOPS
  // Both flops clear asynchronously (Q = 0, QN = 1). The first stage loads 1 after release,
  // so its QN falls; the inverter restores Q for the second stage, whose QN is the
  // active-high reset.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  INVx1_ASAP7_75t_R u_stage_inverter (
    .A (stage1_n),
    .Y (stage2_d)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage2_d),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (stage2_n)
  );

  // TEST BYPASS
  // Built from kit cells like the clock mux: with test_mode held at 0 the pin's arc into the and-or gate
  // is cut by case analysis, so the functional modes time the pin only into the synchronizer.
  logic test_mode_n;
  logic pin_reset;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  INVx1_ASAP7_75t_R u_pin_inverter (
    .A (async_reset_n),
    .Y (pin_reset)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (pin_reset),
    .A2 (test_mode),
    .B1 (stage2_n),
    .B2 (test_mode_n),
    .Y  (reset)
  );

endmodule
