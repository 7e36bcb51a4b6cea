// Unsigned multiplier with a carry-save stage and a carry-propagate stage.
module part_multiplier #(
  parameter int A_WIDTH = 29,
  parameter int B_WIDTH = 16,
  parameter int GROUPS  = 1,
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                     clk,
  input  logic [A_WIDTH-1:0]       a,
  input  logic [B_WIDTH-1:0]       b,
  output logic [PRODUCT_WIDTH-1:0] product
);

  localparam int GROUP_ROWS = (B_WIDTH + GROUPS - 1) / GROUPS;

  // PARTIAL PRODUCTS
  logic [B_WIDTH-1:0][PRODUCT_WIDTH-1:0] partial;

  for (genvar row = 0; row < B_WIDTH; row++) begin : g_partial
    assign partial[row] = b[row] ? (PRODUCT_WIDTH'(a) << row) : '0;
  end

  // CARRY-SAVE GROUPS
  logic [2*GROUPS-1:0][PRODUCT_WIDTH-1:0] reduced;
  logic [2*GROUPS-1:0][PRODUCT_WIDTH-1:0] reduced_q;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP_ROWS;
    localparam int COUNT = (FIRST + GROUP_ROWS <= B_WIDTH) ? GROUP_ROWS : B_WIDTH - FIRST;

    part_csa_tree #(
      .ROWS  (COUNT),
      .WIDTH (PRODUCT_WIDTH)
    ) u_tree (
      .rows  (partial[FIRST+COUNT-1:FIRST]),
      .sum   (reduced[2*group]),
      .carry (reduced[2*group+1])
    );
  end

  always_ff @(posedge clk) begin
    reduced_q <= reduced;
  end

  // CARRY PROPAGATE
  if (GROUPS == 1) begin : g_direct
    always_ff @(posedge clk) begin
      product <= reduced_q[0] + reduced_q[1];
    end
  end else begin : g_merged
    logic [PRODUCT_WIDTH-1:0] merged_sum;
    logic [PRODUCT_WIDTH-1:0] merged_carry;
    logic [PRODUCT_WIDTH-1:0] merged_sum_q;
    logic [PRODUCT_WIDTH-1:0] merged_carry_q;

    part_csa_tree #(
      .ROWS  (2 * GROUPS),
      .WIDTH (PRODUCT_WIDTH)
    ) u_merge (
      .rows  (reduced_q),
      .sum   (merged_sum),
      .carry (merged_carry)
    );

    always_ff @(posedge clk) begin
      merged_sum_q <= merged_sum;
      merged_carry_q <= merged_carry;
      product <= merged_sum_q + merged_carry_q;
    end
  end

endmodule
