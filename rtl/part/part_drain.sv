// Adds the lanes' partial sums of one seed a cycle, carry-save first and then carry-propagate.
module part_drain #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   in_valid,
  input  logic [2:0]             in_index,
  input  logic [2:0]             in_pass,
  input  logic [LANES-1:0][35:0] in_weighted,
  input  logic [LANES-1:0][28:0] in_numerator,
  input  logic [LANES-1:0]       in_saturated,

  output logic                   out_valid,
  output logic [2:0]             out_index,
  output logic [2:0]             out_pass,
  output logic [35:0]            out_weighted,
  output logic [28:0]            out_numerator,
  output logic                   out_saturated
);

  // CARRY SAVE
  logic [35:0] weighted_sum;
  logic [35:0] weighted_carry;
  logic [28:0] numerator_sum;
  logic [28:0] numerator_carry;

  part_csa_tree #(
    .ROWS  (LANES),
    .WIDTH (36)
  ) u_weighted (
    .rows  (in_weighted),
    .sum   (weighted_sum),
    .carry (weighted_carry)
  );

  part_csa_tree #(
    .ROWS  (LANES),
    .WIDTH (29)
  ) u_numerator (
    .rows  (in_numerator),
    .sum   (numerator_sum),
    .carry (numerator_carry)
  );

  logic [1:0]      valid;
  logic [1:0][2:0] index;
  logic [1:0][2:0] pass;
  logic [1:0]      saturated;
  logic [35:0] weighted_sum_1;
  logic [35:0] weighted_carry_1;
  logic [28:0] numerator_sum_1;
  logic [28:0] numerator_carry_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    index <= {index[0], in_index};
    pass <= {pass[0], in_pass};
    saturated <= {saturated[0], |in_saturated};
    weighted_sum_1 <= weighted_sum;
    weighted_carry_1 <= weighted_carry;
    numerator_sum_1 <= numerator_sum;
    numerator_carry_1 <= numerator_carry;
  end

  // CARRY PROPAGATE
  always_ff @(posedge clk) begin
    out_weighted <= weighted_sum_1 + weighted_carry_1;
    out_numerator <= numerator_sum_1 + numerator_carry_1;
  end

  assign out_valid = valid[1];
  assign out_index = index[1];
  assign out_pass = pass[1];
  assign out_saturated = saturated[1];

endmodule
