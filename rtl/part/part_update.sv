// Seed amplitudes and their multiplicative update, energy shares and saturation flags.
module part_update (
  input  logic             clk,
  input  logic             reset,

  input  logic             fit_start,
  input  logic [7:0][15:0] start_energy,
  input  logic             ready_clear,
  input  logic             share_restart,

  input  logic             drain_valid,
  input  logic [2:0]       drain_index,
  input  logic [2:0]       drain_pass,
  input  logic [35:0]      drain_weighted,
  input  logic [28:0]      drain_numerator,
  input  logic             drain_saturated,

  output logic [7:0][19:0] amplitude,
  output logic [7:0]       amplitude_ready,
  output logic             shares_done,

  output logic [7:0][19:0] out_amplitude,
  output logic [7:0]       out_amplitude_saturated,
  output logic [7:0][20:0] out_share,
  output logic [7:0]       out_share_saturated
);

  // OPERANDS
  // The product of amplitude and numerator for the next update is formed as soon as a quotient lands,
  // so the later updates start dividing as the drain delivers their divisors.
  typedef enum logic [1:0] {
    DIVIDE,
    SHARE,
    STORE
  } purpose_t;

  logic             operand_valid;
  purpose_t         operand_purpose;
  logic [2:0]       operand_index;
  logic             operand_saturated;
  logic [19:0]      operand_amplitude;
  logic [28:0]      operand_factor;
  logic [35:0]      operand_divisor;
  logic [7:0][28:0] numerator;
  logic [7:0][48:0] prepared;
  logic [7:0]       amplitude_saturated;
  logic             drain_multiply;
  logic [19:0]      updated_amplitude;

  logic        quotient_valid;
  logic [19:0] quotient;
  logic        quotient_saturated;
  logic        quotient_zero;
  logic [2:0]  quotient_index;

  assign drain_multiply = drain_valid & (drain_pass == 3'd1 || drain_pass == 3'd5);

  always_comb begin
    if (quotient_zero) begin
      updated_amplitude = '0;
    end else if (quotient_saturated) begin
      updated_amplitude = 20'hFFFFF;
    end else begin
      updated_amplitude = quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= drain_multiply | quotient_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_saturated <= drain_saturated;
    operand_divisor <= drain_weighted;
    if (drain_multiply) begin
      operand_purpose <= (drain_pass == 3'd5) ? SHARE : DIVIDE;
      operand_index <= drain_index;
      operand_amplitude <= amplitude[drain_index];
      operand_factor <= (drain_pass == 3'd5) ? drain_weighted[28:0] : drain_numerator;
    end else begin
      operand_purpose <= STORE;
      operand_index <= quotient_index;
      operand_amplitude <= updated_amplitude;
      operand_factor <= numerator[quotient_index];
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid && drain_pass == 3'd1) begin
      numerator[drain_index] <= drain_numerator;
    end
  end

  // PRODUCT
  logic [48:0]         product;
  logic [1:0]          product_valid;
  purpose_t [1:0]      product_purpose;
  logic [1:0][2:0]     product_index;
  logic [1:0]          product_saturated;
  logic [1:0][35:0]    product_divisor;

  part_multiplier #(
    .A_WIDTH (29),
    .B_WIDTH (20),
    .GROUPS  (1)
  ) u_product (
    .clk     (clk),
    .a       (operand_factor),
    .b       (operand_amplitude),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= '0;
    end else begin
      product_valid <= {product_valid[0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    product_purpose <= {product_purpose[0], operand_purpose};
    product_index <= {product_index[0], operand_index};
    product_saturated <= {product_saturated[0], operand_saturated};
    product_divisor <= {product_divisor[0], operand_divisor};
  end

  always_ff @(posedge clk) begin
    if (product_valid[1] && product_purpose[1] == STORE) begin
      prepared[product_index[1]] <= product;
    end
  end

  // DIVIDER
  logic        divide_valid;
  logic [48:0] divide_dividend;
  logic [35:0] divide_divisor;
  logic [37:0] divide_triple;
  logic [2:0]  divide_index;
  logic        drain_divide;
  logic        product_divide;

  assign drain_divide = drain_valid & (drain_pass == 3'd2 || drain_pass == 3'd3 || drain_pass == 3'd4);
  assign product_divide = product_valid[1] & (product_purpose[1] == DIVIDE);

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_valid <= 1'b0;
    end else begin
      divide_valid <= drain_divide | product_divide;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_divide) begin
      divide_dividend <= prepared[drain_index];
      divide_divisor <= drain_weighted;
      divide_triple <= {2'd0, drain_weighted} + {1'd0, drain_weighted, 1'b0};
      divide_index <= drain_index;
    end else begin
      divide_dividend <= product;
      divide_divisor <= product_divisor[1];
      divide_triple <= {2'd0, product_divisor[1]} + {1'd0, product_divisor[1], 1'b0};
      divide_index <= product_index[1];
    end
  end

  part_divider u_divider (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (divide_valid),
    .in_dividend   (divide_dividend),
    .in_divisor    (divide_divisor),
    .in_triple     (divide_triple),
    .in_tag        (divide_index),
    .out_valid     (quotient_valid),
    .out_quotient  (quotient),
    .out_saturated (quotient_saturated),
    .out_zero      (quotient_zero),
    .out_tag       (quotient_index)
  );

  // SEED STATE
  logic       share_write;
  logic       share_clipped;
  logic [3:0] share_count;

  assign share_write = product_valid[1] & (product_purpose[1] == SHARE);
  assign share_clipped = product[48:16] > 33'h1FFFFF;

  always_ff @(posedge clk) begin
    if (reset) begin
      amplitude_ready <= '0;
      amplitude_saturated <= '0;
      share_count <= '0;
    end else begin
      if (fit_start) begin
        amplitude_ready <= '1;
        amplitude_saturated <= '0;
      end else begin
        if (ready_clear) begin
          amplitude_ready <= '0;
        end else if (quotient_valid) begin
          amplitude_ready[quotient_index] <= 1'b1;
        end
        if (quotient_valid & quotient_saturated & ~quotient_zero) begin
          amplitude_saturated[quotient_index] <= 1'b1;
        end
      end
      if (share_restart) begin
        share_count <= '0;
      end else if (share_write) begin
        share_count <= share_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fit_start) begin
      for (int seed = 0; seed < 8; seed++) begin
        amplitude[seed] <= {4'd0, start_energy[seed]};
      end
    end else if (quotient_valid) begin
      amplitude[quotient_index] <= updated_amplitude;
    end
  end

  assign shares_done = share_count == 4'd8;

  // CLUSTER REGISTERS
  always_ff @(posedge clk) begin
    if (share_write) begin
      out_share[product_index[1]] <= share_clipped ? 21'h1FFFFF : product[36:16];
      out_share_saturated[product_index[1]] <= share_clipped | product_saturated[1];
      out_amplitude[product_index[1]] <= amplitude[product_index[1]];
      out_amplitude_saturated[product_index[1]] <= amplitude_saturated[product_index[1]];
    end
  end

endmodule
