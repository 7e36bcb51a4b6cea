// Pipelined energy-over-prediction weight: table seed, one Newton step, scale and saturation.
module part_reciprocal #(
  parameter int TAG_BITS = 3
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                in_valid,
  input  logic [28:0]         in_power,
  input  logic [15:0]         in_energy,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [23:0]         out_weight,
  output logic                out_saturated,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int STAGES = 9;

  function automatic logic [63:0][16:0] build_table();
    logic [63:0][16:0] entries;
    for (int index = 0; index < 64; index++) begin
      entries[index] = 17'((1 << 24) / (129 + 2 * index));
    end
    return entries;
  endfunction

  localparam logic [63:0][16:0] RECIP_TABLE = build_table();

  // SIDE PIPELINE
  logic [STAGES:1]               valid;
  logic [STAGES:1][TAG_BITS-1:0] tag;
  logic [8:1]                    zero;
  logic [8:1][4:0]               exponent;
  logic [6:1][15:0]              energy;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[STAGES-1:1], in_tag};
    zero <= {zero[7:1], in_power == 29'd0};
    energy <= {energy[5:1], in_energy};
    exponent[8:2] <= exponent[7:1];
  end

  // LEADING ONE
  logic [28:0] highest;
  logic [4:0]  leading;
  logic [28:0] power_1;

  always_comb begin
    logic above;
    above = 1'b0;
    for (int position = 28; position >= 0; position--) begin
      highest[position] = in_power[position] & ~above;
      above = above | in_power[position];
    end
    leading = '0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int position = 0; position < 29; position++) begin
        if (((position >> bit_index) & 1) == 1) begin
          leading[bit_index] = leading[bit_index] | highest[position];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    exponent[1] <= leading;
    power_1 <= in_power;
  end

  // NORMALIZE AND TABLE SEED
  logic [43:0] normalized;
  logic [15:0] mantissa_2;
  logic [16:0] seed_2;

  assign normalized = {power_1, 15'd0} >> exponent[1];

  always_ff @(posedge clk) begin
    mantissa_2 <= normalized[15:0];
    seed_2 <= RECIP_TABLE[normalized[14:9]];
  end

  // FIRST NEWTON PRODUCT
  logic [15:0][32:0] scale_rows;
  logic [32:0]       scale_sum;
  logic [32:0]       scale_carry;
  logic [32:0]       scale_sum_3;
  logic [32:0]       scale_carry_3;
  logic [16:0]       seed_3;
  logic [32:0]       remainder_4;
  logic [17:0]       correction_4;
  logic [16:0]       seed_4;

  for (genvar row = 0; row < 16; row++) begin : g_scale_row
    assign scale_rows[row] = mantissa_2[row] ? (33'(seed_2) << row) : '0;
  end

  part_csa_tree #(
    .ROWS  (16),
    .WIDTH (33)
  ) u_scale (
    .rows  (scale_rows),
    .sum   (scale_sum),
    .carry (scale_carry)
  );

  // The product stays below 2^33, so 2^33 minus it is the two's complement of the carry-save pair.
  assign remainder_4 = ~scale_sum_3 + ~scale_carry_3 + 33'd2;
  assign correction_4 = {1'b0, remainder_4[32:16]};

  always_ff @(posedge clk) begin
    scale_sum_3 <= scale_sum;
    scale_carry_3 <= scale_carry;
    seed_3 <= seed_2;
  end

  logic [17:0] correction_q;

  always_ff @(posedge clk) begin
    correction_q <= correction_4;
    seed_4 <= seed_3;
  end

  // SECOND NEWTON PRODUCT
  logic [16:0][34:0] refine_rows;
  logic [34:0]       refine_sum;
  logic [34:0]       refine_carry;
  logic [34:0]       refine_sum_5;
  logic [34:0]       refine_carry_5;
  logic [34:0]       refined_6;
  logic [17:0]       inverse_6;

  for (genvar row = 0; row < 17; row++) begin : g_refine_row
    assign refine_rows[row] = seed_4[row] ? (35'(correction_q) << row) : '0;
  end

  part_csa_tree #(
    .ROWS  (17),
    .WIDTH (35)
  ) u_refine (
    .rows  (refine_rows),
    .sum   (refine_sum),
    .carry (refine_carry)
  );

  assign refined_6 = refine_sum_5 + refine_carry_5;

  always_ff @(posedge clk) begin
    refine_sum_5 <= refine_sum;
    refine_carry_5 <= refine_carry;
    inverse_6 <= (refined_6[34:33] != 2'd0) ? 18'h20000 : {1'b0, refined_6[32:16]};
  end

  // ENERGY PRODUCT
  logic [33:0] weighted_8;

  part_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (16)
  ) u_energy (
    .clk     (clk),
    .a       (inverse_6),
    .b       (energy[6]),
    .product (weighted_8)
  );

  // SCALE AND SATURATE
  logic [38:0] scaled_weight;

  assign scaled_weight = {weighted_8, 5'd0} >> exponent[8];

  always_ff @(posedge clk) begin
    if (zero[8]) begin
      out_weight <= '0;
      out_saturated <= 1'b0;
    end else if (scaled_weight[38:24] != 15'd0) begin
      out_weight <= 24'hFFFFFF;
      out_saturated <= 1'b1;
    end else begin
      out_weight <= scaled_weight[23:0];
      out_saturated <= 1'b0;
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];

endmodule
