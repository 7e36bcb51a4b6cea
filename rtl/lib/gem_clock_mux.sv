// Static two-input clock mux from kit cells, so synthesis never restructures the clock path.
module gem_clock_mux (
  input  logic clk_in0,
  input  logic clk_in1,
  input  logic select,     // static: 1 selects clk_in1
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_in0),
    .A2 (select_n),
    .B1 (clk_in1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
