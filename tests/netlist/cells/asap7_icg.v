// Integrated clock gates of the kit as a latch and an AND, for zero-delay netlist simulation.
`timescale 1ns/1ps

// A clock that is unknown while the latch input changes makes the latch unknown, so an X on the clock of a
// gate is never hidden.
`define GEM_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) begin \
    if (CLK === 1'b0) enable = ENA | SE; \
    else if (CLK !== 1'b1 && enable !== (ENA | SE)) enable = 1'bx; \
  end \
  assign GCLK = CLK & enable; \
endmodule

// RVT
`GEM_ICG(ICGx1_ASAP7_75t_R)
`GEM_ICG(ICGx2_ASAP7_75t_R)
`GEM_ICG(ICGx2p67DC_ASAP7_75t_R)
`GEM_ICG(ICGx3_ASAP7_75t_R)
`GEM_ICG(ICGx4_ASAP7_75t_R)
`GEM_ICG(ICGx4DC_ASAP7_75t_R)
`GEM_ICG(ICGx5_ASAP7_75t_R)
`GEM_ICG(ICGx5p33DC_ASAP7_75t_R)
`GEM_ICG(ICGx6p67DC_ASAP7_75t_R)
`GEM_ICG(ICGx8DC_ASAP7_75t_R)

// LVT
`GEM_ICG(ICGx1_ASAP7_75t_L)
`GEM_ICG(ICGx2_ASAP7_75t_L)
`GEM_ICG(ICGx2p67DC_ASAP7_75t_L)
`GEM_ICG(ICGx3_ASAP7_75t_L)
`GEM_ICG(ICGx4_ASAP7_75t_L)
`GEM_ICG(ICGx4DC_ASAP7_75t_L)
`GEM_ICG(ICGx5_ASAP7_75t_L)
`GEM_ICG(ICGx5p33DC_ASAP7_75t_L)
`GEM_ICG(ICGx6p67DC_ASAP7_75t_L)
`GEM_ICG(ICGx8DC_ASAP7_75t_L)

`undef GEM_ICG
