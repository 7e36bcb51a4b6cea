// Faults blocked by test_mode: an AND opened only with test_mode low, and a clock gate's test enable.
module blocked (clk_core, test_mode, scan_en, scan_in, scan_out, x, enable);
  input clk_core;
  input test_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input x;
  input enable;
  wire test_n;
  wire functional;
  wire gated_clock;
  wire q0;
  wire q1;
  INVx1_ASAP7_75t_R u_invert (.A(test_mode), .Y(test_n));
  AND2x2_ASAP7_75t_R u_and (.A(x), .B(test_n), .Y(functional));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(enable), .SE(test_mode), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_R ff0 (.CLK(clk_core), .D(functional), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R ff1 (.CLK(gated_clock), .D(x), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_R u_scan_out (.A(q1), .Y(scan_out[0]));
endmodule
