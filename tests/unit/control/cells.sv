// Behavioural stand-ins for the kit cells used by the wrappers (unit tests only).
/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module AO22x2_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx1_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK);
  logic q;
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) q <= 1'b0;
    else if (!SETN) q <= 1'b1;
    else q <= D;
  end
  assign QN = ~q;
endmodule
