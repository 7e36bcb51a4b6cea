// Redundant faults: an AND gate with both inputs on one net, and the consensus term of a majority-like AO222.
module redundant (clk_core, test_mode, scan_en, scan_in, scan_out, a, b, c, y);
  input clk_core;
  input test_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input a;
  input b;
  input c;
  output y;
  wire a_n;
  wire select;
  wire q0;
  AND2x2_ASAP7_75t_R u_same (.A(a), .B(a), .Y(y));
  INVx1_ASAP7_75t_R u_invert (.A(a), .Y(a_n));
  AO222x2_ASAP7_75t_R u_consensus (.A1(a), .A2(b), .B1(a_n), .B2(c), .C1(b), .C2(c), .Y(select));
  SDFHx1_ASAP7_75t_R ff0 (.CLK(clk_core), .D(select), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R u_scan_out (.A(q0), .Y(scan_out[0]));
endmodule
