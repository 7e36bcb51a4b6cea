// A register file output on an AND input: the AND's other input is blocked by the unknown read data.
module regfile (clk_core, test_mode, scan_en, scan_in, scan_out, read, b);
  input clk_core;
  input test_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input read;
  input b;
  wire [45:0] read_data;
  wire gated;
  wire q0;
  fakeregfile_32x46 u_file (.rclk(clk_core), .wclk(clk_core), .ren_in(read), .rdata_out(read_data));
  AND2x2_ASAP7_75t_R u_and (.A(read_data[0]), .B(b), .Y(gated));
  SDFHx1_ASAP7_75t_R ff0 (.CLK(clk_core), .D(gated), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  BUFx2_ASAP7_75t_R u_scan_out (.A(q0), .Y(scan_out[0]));
endmodule
