// Equivalence collapsing: three buffers in a row from a flop back to its own D input.
module buffers (clk_core, test_mode, scan_en, scan_in, scan_out);
  input clk_core;
  input test_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q0;
  wire n1;
  wire n2;
  wire n3;
  BUFx2_ASAP7_75t_R b1 (.A(q0), .Y(n1));
  BUFx2_ASAP7_75t_R b2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R b3 (.A(n2), .Y(n3));
  SDFHx1_ASAP7_75t_R ff0 (.CLK(clk_core), .D(n3), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R u_scan_out (.A(q0), .Y(scan_out[0]));
endmodule
