// Unobserved pins: an inverter whose output drives no load.
module unobserved (clk_core, test_mode, scan_en, scan_in, scan_out, a, y);
  input clk_core;
  input test_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input a;
  output y;
  wire dangling;
  wire q0;
  INVx1_ASAP7_75t_R u_dead (.A(a), .Y(dangling));
  INVx1_ASAP7_75t_R u_live (.A(a), .Y(y));
  SDFHx1_ASAP7_75t_R ff0 (.CLK(clk_core), .D(a), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R u_scan_out (.A(q0), .Y(scan_out[0]));
endmodule
