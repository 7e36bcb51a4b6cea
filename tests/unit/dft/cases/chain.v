// Faults on the scan path: two flops with a buffer between them and the scan output buffer.
module chain (clk_core, test_mode, scan_en, scan_in, scan_out, d0, d1);
  input clk_core;
  input test_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d0;
  input d1;
  wire q0;
  wire q0_buffered;
  wire q1;
  SDFHx1_ASAP7_75t_R ff0 (.CLK(clk_core), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R u_path (.A(q0), .Y(q0_buffered));
  SDFHx1_ASAP7_75t_R ff1 (.CLK(clk_core), .D(d1), .SE(scan_en), .SI(q0_buffered), .QN(q1));
  BUFx2_ASAP7_75t_R u_scan_out (.A(q1), .Y(scan_out[0]));
endmodule
