// Tied pins: a TIEHI on an AND input and a TIELO on an OR input.
module tied (clk_core, test_mode, scan_en, scan_in, scan_out, a, b, y);
  input clk_core;
  input test_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input a;
  input b;
  output y;
  wire one;
  wire zero;
  wire both;
  wire q0;
  TIEHIx1_ASAP7_75t_R u_high (.H(one));
  TIELOx1_ASAP7_75t_R u_low (.L(zero));
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(one), .Y(both));
  OR2x2_ASAP7_75t_R u_or (.A(b), .B(zero), .Y(y));
  SDFHx1_ASAP7_75t_R ff0 (.CLK(clk_core), .D(both), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R u_scan_out (.A(q0), .Y(scan_out[0]));
endmodule
