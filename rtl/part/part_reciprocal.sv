// Auxiliary multiplier of a lane, with the weight steps of the share pass around it.
module part_reciprocal (
  input  logic        clk,
  input  logic        reset,

  input  logic [15:0] energy,
  input  logic [15:0] template_value,
  output logic [31:0] energy_product,  // two cycles after its operands

  input  logic        start,           // the scratch read of a weight's word was issued
  input  logic [45:0] capture,         // that word, in the third cycle after start
  output logic        out_valid,
  output logic [23:0] out_weight,
  output logic        out_saturated
);

  function automatic logic [63:0][16:0] build_table();
    logic [63:0][16:0] entries;
    for (int index = 0; index < 64; index++) begin
      entries[index] = 17'((1 << 24) / (129 + 2 * index));
    end
    return entries;
  endfunction

  localparam logic [63:0][16:0] RECIP_TABLE = build_table();

  // STEP TRACKING
  // step[k] marks a weight started k cycles ago. Starts are at least two cycles apart, so each holding
  // register below keeps its weight's value until the step that reads it.
  logic [12:1] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else begin
      step <= {step[11:1], start};
    end
  end

  // LEADING ONE
  logic [28:0] power;
  logic [28:0] highest;
  logic [4:0]  leading;

  assign power = capture[28:0];

  always_comb begin
    logic above;
    above = 1'b0;
    for (int position = 28; position >= 0; position--) begin
      highest[position] = power[position] & ~above;
      above = above | power[position];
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

  // The word is taken whole in the third cycle, because the scratch loop may read again right behind it.
  logic [28:0]      power_held;
  logic [4:0][4:0]  exponent;
  logic [4:0]       zero;
  logic [3:0][15:0] held_energy;

  always_ff @(posedge clk) begin
    if (step[3]) begin
      power_held <= power;
      exponent[0] <= leading;
      zero[0] <= power == 29'd0;
    end
    for (int hold = 1; hold < 5; hold++) begin
      if (step[2 * hold + 3]) begin
        exponent[hold] <= exponent[hold-1];
        zero[hold] <= zero[hold-1];
      end
    end
    if (step[3]) begin
      held_energy[0] <= capture[45:30];
    end
    for (int hold = 1; hold < 4; hold++) begin
      if (step[2 * hold + 3]) begin
        held_energy[hold] <= held_energy[hold-1];
      end
    end
  end

  // NORMALIZE AND TABLE SEED
  logic [43:0] normalized;
  logic [15:0] mantissa;
  logic [16:0] seed;
  logic [16:0] seed_held;

  assign normalized = {power_held, 15'd0} >> exponent[0];

  always_ff @(posedge clk) begin
    if (step[4]) begin
      mantissa <= normalized[15:0];
      seed <= RECIP_TABLE[normalized[14:9]];
    end
    if (step[6]) begin
      seed_held <= seed;
    end
  end

  // OPERANDS
  // The first Newton product is taken as t - 1 so that its complement gives 2^33 - t directly.
  logic [34:0] result;
  logic [17:0] refined;
  logic [17:0] multiplicand;
  logic [16:0] multiplier;

  always_comb begin
    if (step[5]) begin
      multiplicand = {1'b0, seed};
      multiplier = {1'b0, mantissa};
    end else if (step[10]) begin
      multiplicand = refined;
      multiplier = {1'b0, held_energy[3]};
    end else begin
      multiplicand = {2'd0, energy};
      multiplier = {1'b0, template_value};
    end
  end

  // AUXILIARY MULTIPLIER
  logic [16:0][34:0] rows;
  logic [34:0]       row_sum;
  logic [34:0]       row_carry;
  logic [34:0]       sum_q;
  logic [34:0]       carry_q;
  logic [34:0]       left;
  logic [34:0]       right;

  for (genvar row = 0; row < 17; row++) begin : g_row
    assign rows[row] = multiplier[row] ? (35'(multiplicand) << row) : '0;
  end

  part_csa_tree #(
    .ROWS  (17),
    .WIDTH (35)
  ) u_tree (
    .rows  (rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  always_ff @(posedge clk) begin
    sum_q <= row_sum;
    carry_q <= row_carry;
  end

  // Adding all ones through one carry-save level subtracts one.
  assign left = step[6] ? ~(sum_q ^ carry_q) : sum_q;
  assign right = step[6] ? {sum_q[33:0] | carry_q[33:0], 1'b0} : carry_q;

  always_ff @(posedge clk) begin
    result <= left + right;
  end

  assign energy_product = result[31:0];

  // CORRECTION PRODUCT
  // The correction u = 2^33 - t lies within 2^16 - 506 and 2^16 + 508 for every mantissa (checked over all
  // 2^15 of them), so bits 15:10 of u copy the inverse of bit 16, and y0 x u needs only eleven rows.
  logic [11:0][34:0] fine_rows;
  logic [34:0]       fine_sum;
  logic [34:0]       fine_carry;
  logic [34:0]       fine_sum_q;
  logic [34:0]       fine_carry_q;
  logic              fine_below;
  logic              fine_below_q;
  logic [34:0]       fine_total;
  logic [9:0]        correction_low;
  logic [16:0]       correction;

  assign correction = ~result[32:16];
  assign correction_low = correction[9:0];
  assign fine_below = result[32];
  assign fine_rows[0] = 35'(seed_held) << 16;
  for (genvar row = 0; row < 10; row++) begin : g_fine_row
    assign fine_rows[row+1] = correction_low[row] ? (35'(seed_held) << row) : '0;
  end
  assign fine_rows[11] = fine_below ? ~(35'(seed_held) << 10) : '0;

  part_csa_tree #(
    .ROWS  (12),
    .WIDTH (35)
  ) u_fine (
    .rows  (fine_rows),
    .sum   (fine_sum),
    .carry (fine_carry)
  );

  always_ff @(posedge clk) begin
    fine_sum_q <= fine_sum;
    fine_carry_q <= fine_carry;
    fine_below_q <= fine_below;
  end

  assign fine_total = fine_sum_q + fine_carry_q + 35'(fine_below_q);

  always_ff @(posedge clk) begin
    if (step[8]) begin
      refined <= (fine_total[34:33] != 2'd0) ? 18'h20000 : {1'b0, fine_total[32:16]};
    end
  end

  // The narrow product above is exact only while u stays within 2^16 - 508 and 2^16 + 508. A zero
  // prediction has no mantissa, and its weight is forced to zero.
  // The check waits for the first reset, because step and the holding registers are random until then.
  // A reset flop would start random as well, so the flag takes a start value and feeds only the assertion.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && step[7] && !zero[1]) begin
      assert (result[34:33] == 2'd0 && correction >= 17'd65028 && correction <= 17'd66044);
    end
  end

  // SCALE AND SATURATE
  logic [38:0] scaled;

  assign scaled = {result[33:0], 5'd0} >> exponent[4];

  assign out_valid = step[12];

  always_comb begin
    if (zero[4]) begin
      out_weight = '0;
      out_saturated = 1'b0;
    end else if (scaled[38:24] != 15'd0) begin
      out_weight = 24'hFFFFFF;
      out_saturated = 1'b1;
    end else begin
      out_weight = scaled[23:0];
      out_saturated = 1'b0;
    end
  end

endmodule
