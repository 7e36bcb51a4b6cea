// Pipelined radix-4 restoring divider for the amplitude update; the caller applies saturation and the zero divisor.
module part_divider (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [48:0] in_dividend,
  input  logic [35:0] in_divisor,
  input  logic [37:0] in_triple,    // three times the divisor
  input  logic [2:0]  in_tag,

  output logic        out_valid,
  output logic [19:0] out_quotient,
  output logic        out_saturated, // the quotient needs more than twenty bits
  output logic        out_zero,
  output logic [2:0]  out_tag
);

  localparam int DIGITS = 10;

  logic [DIGITS:0]         valid;
  logic [DIGITS:0][2:0]    tag;
  logic [DIGITS:0]         zero;
  logic [DIGITS:0]         saturated;
  logic [DIGITS-1:0][48:0] remainder;
  logic [DIGITS-1:0][35:0] divisor;
  logic [DIGITS-1:0][37:0] triple;
  logic [DIGITS:0][19:0]   quotient;

  assign valid[0] = in_valid;
  assign tag[0] = in_tag;
  assign zero[0] = in_divisor == 36'd0;
  assign remainder[0] = in_dividend;
  assign divisor[0] = in_divisor;
  assign triple[0] = in_triple;
  assign quotient[0] = '0;

  // The saturation compare runs beside the first digit.
  logic [36:0] saturation_difference;

  assign saturation_difference = {8'd0, in_dividend[48:20]} - {1'b0, in_divisor};
  assign saturated[0] = ~saturation_difference[36];

  // DIGIT STAGES
  for (genvar stage = 0; stage < DIGITS; stage++) begin : g_digit
    localparam int SHIFT = 2 * (DIGITS - 1 - stage);

    logic [48:0] shifted;
    logic [37:0] partial;
    logic [38:0] minus_one;
    logic [38:0] minus_two;
    logic [38:0] minus_three;
    logic [37:0] chosen;
    logic [1:0]  digit;
    logic [48:0] low_mask;

    assign shifted = remainder[stage] >> SHIFT;
    assign partial = shifted[37:0];
    assign minus_one = {1'b0, partial} - {3'd0, divisor[stage]};
    assign minus_two = {1'b0, partial} - {2'd0, divisor[stage], 1'b0};
    assign minus_three = {1'b0, partial} - {1'b0, triple[stage]};
    assign low_mask = (49'd1 << SHIFT) - 49'd1;

    always_comb begin
      if (!minus_three[38]) begin
        digit = 2'd3;
        chosen = minus_three[37:0];
      end else if (!minus_two[38]) begin
        digit = 2'd2;
        chosen = minus_two[37:0];
      end else if (!minus_one[38]) begin
        digit = 2'd1;
        chosen = minus_one[37:0];
      end else begin
        digit = 2'd0;
        chosen = partial;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[stage+1] <= 1'b0;
      end else begin
        valid[stage+1] <= valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      tag[stage+1] <= tag[stage];
      zero[stage+1] <= zero[stage];
      saturated[stage+1] <= saturated[stage];
      quotient[stage+1] <= {quotient[stage][17:0], digit};
    end

    if (stage < DIGITS - 1) begin : g_carry
      always_ff @(posedge clk) begin
        remainder[stage+1] <= (49'(chosen) << SHIFT) | (remainder[stage] & low_mask);
        divisor[stage+1] <= divisor[stage];
        triple[stage+1] <= triple[stage];
      end
    end
  end

  assign out_valid = valid[DIGITS];
  assign out_tag = tag[DIGITS];
  assign out_zero = zero[DIGITS];
  assign out_saturated = saturated[DIGITS];
  assign out_quotient = quotient[DIGITS];

endmodule
