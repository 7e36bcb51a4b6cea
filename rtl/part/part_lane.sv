// One pair lane: walks its own cells, accumulates the prediction in its scratch bank and sums its pair products per seed.
module part_lane #(
  parameter int INDEX        = 0,
  parameter int QUEUE_DEPTH  = 12,
  parameter int ENERGY_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  collar_reset,

  input  logic                  pass_start,
  input  logic [2:0]            pass,
  input  logic                  planner_done,
  output logic                  done,

  input  logic                  push,
  input  logic [4:0]            push_row,
  input  logic [4:0]            push_column,
  input  logic [7:0]            push_mask,
  input  logic [15:0]           push_energy,
  output logic [3:0]            energy_space,

  input  logic [7:0][4:0]       seed_row,
  input  logic [7:0][4:0]       seed_column,
  input  logic [7:0][19:0]      amplitude,
  input  logic [7:0]            amplitude_ready,
  input  logic [7:0][5:0][15:0] template_value,

  input  logic                  drain_enable,
  input  logic [2:0]            drain_index,
  output logic [35:0]           drain_weighted,
  output logic [28:0]           drain_numerator,
  output logic                  drain_saturated,

  input  logic                  bist_mode,
  input  logic [7:0]            bist_command,
  input  logic [3:0]            bist_inject,
  input  logic                  bist_clear,
  output logic                  bist_fail
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int ENERGY_BITS = $clog2(ENERGY_DEPTH);

  function automatic logic [2:0] lowest_seed(input logic [7:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int seed = 7; seed >= 0; seed--) begin
      if (mask[seed]) begin
        index = 3'(seed);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] offset_index(input logic [1:0] rows, input logic [1:0] columns);
    logic [1:0] near;
    logic [1:0] far;
    near = (rows < columns) ? rows : columns;
    far = (rows < columns) ? columns : rows;
    case (far)
      2'd0:    return 3'd0;
      2'd1:    return (near == 2'd0) ? 3'd1 : 3'd2;
      default: return 3'd3 + 3'(near);
    endcase
  endfunction

  logic pass_one;
  logic pass_five;
  logic fit_start;

  assign pass_one = pass == 3'd1;
  assign pass_five = pass == 3'd5;
  assign fit_start = pass_start & pass_one;

  // CELL LIST
  logic [17:0] cell_list [32];
  logic [5:0]  cell_count;

  always_ff @(posedge clk) begin
    if (push) begin
      cell_list[cell_count[4:0]] <= {push_row, push_column, push_mask};
    end
  end

  always_ff @(posedge clk) begin
    if (reset | fit_start) begin
      cell_count <= '0;
    end else if (push) begin
      cell_count <= cell_count + 6'd1;
    end
  end

  // GATHERED ENERGIES
  logic [15:0]            energy_queue [ENERGY_DEPTH];
  logic [ENERGY_BITS-1:0] energy_head;
  logic [ENERGY_BITS-1:0] energy_tail;
  logic [ENERGY_BITS:0]   energy_count;
  logic                   energy_pop;

  always_ff @(posedge clk) begin
    if (push) begin
      energy_queue[energy_tail] <= push_energy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | fit_start) begin
      energy_head <= '0;
      energy_tail <= '0;
      energy_count <= '0;
    end else begin
      if (push) begin
        energy_tail <= energy_tail + 1'b1;
      end
      if (energy_pop) begin
        energy_head <= energy_head + 1'b1;
      end
      energy_count <= energy_count + (ENERGY_BITS+1)'(push) - (ENERGY_BITS+1)'(energy_pop);
    end
  end

  assign energy_space = 4'(ENERGY_DEPTH) - 4'(energy_count);

  // CELL QUEUE
  logic [17:0]           queue_info [QUEUE_DEPTH];
  logic [28:0]           queue_value [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_saturated;
  logic [QUEUE_DEPTH-1:0] queue_filled;
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_allocate;
  logic                  queue_pop;
  logic                  value_write;
  logic [QUEUE_BITS-1:0] value_entry;
  logic [28:0]           value_data;
  logic                  value_saturated;

  // A STREAM
  logic                  a_valid;
  logic [4:0]            a_row;
  logic [4:0]            a_column;
  logic [7:0]            a_mask;
  logic [7:0]            a_remaining;
  logic [4:0]            a_slot;
  logic [15:0]           a_energy;
  logic [QUEUE_BITS-1:0] a_entry;
  logic [5:0]            a_pointer;
  logic [17:0]           a_next;
  logic                  a_available;
  logic [7:0]            a_candidates;
  logic                  a_first;
  logic                  a_last;
  logic [2:0]            a_seed;
  logic [7:0]            a_left;
  logic                  a_issuable;
  logic                  a_load;

  // B STREAM
  logic                  b_valid;
  logic [4:0]            b_row;
  logic [4:0]            b_column;
  logic [7:0]            b_remaining;
  logic [28:0]           b_value;
  logic                  b_saturated;
  logic [2:0]            b_seed;
  logic [7:0]            b_left;
  logic                  b_last;
  logic                  b_load;
  logic                  head_ready;

  logic issue_a;
  logic issue_b;

  assign a_next = cell_list[a_pointer[4:0]];
  assign a_available = pass_one ? (energy_count != '0) : (a_pointer < cell_count);
  assign a_candidates = a_remaining & amplitude_ready;
  assign a_first = a_remaining == a_mask;
  assign a_seed = lowest_seed(a_candidates);
  assign a_left = a_remaining & ~(8'd1 << a_seed);
  assign a_last = a_left == 8'd0;
  assign a_issuable = a_valid & (a_candidates != 8'd0) & (~a_first | (queue_count != (QUEUE_BITS+1)'(QUEUE_DEPTH)));

  assign b_seed = lowest_seed(b_remaining);
  assign b_left = b_remaining & ~(8'd1 << b_seed);
  assign b_last = b_left == 8'd0;
  assign head_ready = (queue_count != '0) & queue_filled[queue_head];

  // The two streams take turns on the multiplier while both can issue, so the scratch stream keeps the
  // queue filled over the reciprocal latency.
  logic last_was_b;

  assign issue_b = b_valid & (~a_issuable | ~last_was_b);
  assign issue_a = a_issuable & ~issue_b;

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      last_was_b <= 1'b0;
    end else if (issue_a | issue_b) begin
      last_was_b <= issue_b;
    end
  end

  assign a_load = (~a_valid | (issue_a & a_last)) & a_available;
  assign b_load = (~b_valid | (issue_b & b_last)) & head_ready;
  assign energy_pop = a_load & pass_one;
  assign queue_allocate = issue_a & a_first;
  assign queue_pop = b_load;

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      a_valid <= 1'b0;
      a_pointer <= '0;
    end else if (a_load) begin
      a_valid <= 1'b1;
      a_pointer <= a_pointer + 6'd1;
    end else if (issue_a & a_last) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_row <= a_next[17:13];
      a_column <= a_next[12:8];
      a_mask <= a_next[7:0];
      a_remaining <= a_next[7:0];
      a_slot <= a_pointer[4:0];
      a_energy <= energy_queue[energy_head];
    end else if (issue_a) begin
      a_remaining <= a_left;
    end
    if (queue_allocate) begin
      a_entry <= queue_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      b_valid <= 1'b0;
    end else if (b_load) begin
      b_valid <= 1'b1;
    end else if (issue_b & b_last) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      b_row <= queue_info[queue_head][17:13];
      b_column <= queue_info[queue_head][12:8];
      b_remaining <= queue_info[queue_head][7:0];
      b_value <= queue_value[queue_head];
      b_saturated <= queue_saturated[queue_head];
    end else if (issue_b) begin
      b_remaining <= b_left;
    end
  end

  // QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_filled <= '0;
    end else begin
      if (queue_allocate) begin
        queue_tail <= (queue_tail == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
        queue_filled[queue_tail] <= 1'b0;
      end
      if (value_write) begin
        queue_filled[value_entry] <= 1'b1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(queue_allocate) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_allocate) begin
      queue_info[queue_tail] <= {a_row, a_column, a_mask};
    end
    if (value_write) begin
      queue_value[value_entry] <= value_data;
      queue_saturated[value_entry] <= value_saturated;
    end
  end

  // ISSUE REGISTER
  logic                  o_valid;
  logic                  o_is_a;
  logic [2:0]            o_seed;
  logic [4:0]            o_row;
  logic [4:0]            o_column;
  logic [4:0]            o_slot;
  logic                  o_first;
  logic                  o_last;
  logic [QUEUE_BITS-1:0] o_entry;
  logic [28:0]           o_value;
  logic [15:0]           o_energy;

  always_ff @(posedge clk) begin
    if (reset) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= issue_a | issue_b;
    end
  end

  always_ff @(posedge clk) begin
    o_is_a <= issue_a;
    o_seed <= issue_a ? a_seed : b_seed;
    o_row <= issue_a ? a_row : b_row;
    o_column <= issue_a ? a_column : b_column;
    o_slot <= a_slot;
    o_first <= a_first;
    o_last <= a_last;
    o_entry <= a_first ? queue_tail : a_entry;
    o_value <= b_value;
    o_energy <= a_energy;
  end

  // TEMPLATE OFFSET AND OPERAND
  logic [4:0] seed_row_o;
  logic [4:0] seed_column_o;
  logic [4:0] row_distance;
  logic [4:0] column_distance;

  assign seed_row_o = seed_row[o_seed];
  assign seed_column_o = seed_column[o_seed];
  assign row_distance = (o_row > seed_row_o) ? o_row - seed_row_o : seed_row_o - o_row;
  assign column_distance = (o_column > seed_column_o) ? o_column - seed_column_o : seed_column_o - o_column;

  logic                  t_valid;
  logic                  t_is_a;
  logic [2:0]            t_seed;
  logic [2:0]            t_class;
  logic [2:0]            t_offset;
  logic [28:0]           t_operand;
  logic [4:0]            t_slot;
  logic                  t_first;
  logic                  t_last;
  logic [QUEUE_BITS-1:0] t_entry;
  logic [15:0]           t_energy;

  always_ff @(posedge clk) begin
    if (reset) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= o_valid;
    end
  end

  always_ff @(posedge clk) begin
    t_is_a <= o_is_a;
    t_seed <= o_seed;
    t_class <= seed_row_o[4:2];
    t_offset <= offset_index(row_distance[1:0], column_distance[1:0]);
    t_operand <= o_is_a ? {9'd0, amplitude[o_seed]} : o_value;
    t_slot <= o_slot;
    t_first <= o_first;
    t_last <= o_last;
    t_entry <= o_entry;
    t_energy <= o_energy;
  end

  // TEMPLATE LOOKUP
  logic                  m1_valid;
  logic                  m1_is_a;
  logic [2:0]            m1_seed;
  logic [15:0]           m1_template;
  logic [28:0]           m1_operand;
  logic [4:0]            m1_slot;
  logic                  m1_first;
  logic                  m1_last;
  logic [QUEUE_BITS-1:0] m1_entry;
  logic [15:0]           m1_energy;

  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= t_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_is_a <= t_is_a;
    m1_seed <= t_seed;
    m1_template <= template_value[t_class][t_offset];
    m1_operand <= t_operand;
    m1_slot <= t_slot;
    m1_first <= t_first;
    m1_last <= t_last;
    m1_entry <= t_entry;
    m1_energy <= t_energy;
  end

  // PAIR MULTIPLIERS
  logic [44:0] product;
  logic [31:0] energy_product;

  part_multiplier #(
    .A_WIDTH (29),
    .B_WIDTH (16)
  ) u_pair (
    .clk     (clk),
    .a       (m1_operand),
    .b       (m1_template),
    .product (product)
  );

  part_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_energy (
    .clk     (clk),
    .a       (m1_energy),
    .b       (m1_template),
    .product (energy_product)
  );

  logic                  m2_valid;
  logic                  m2_is_a;
  logic [2:0]            m2_seed;
  logic [4:0]            m2_slot;
  logic                  m2_first;
  logic                  m2_last;
  logic [QUEUE_BITS-1:0] m2_entry;
  logic [15:0]           m2_energy;
  logic                  x_valid;
  logic                  x_is_a;
  logic [2:0]            x_seed;
  logic [4:0]            x_slot;
  logic                  x_first;
  logic                  x_last;
  logic [QUEUE_BITS-1:0] x_entry;
  logic [15:0]           x_energy;
  logic                  w_valid;
  logic [4:0]            w_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      m2_valid <= 1'b0;
      x_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
      x_valid <= m2_valid;
      w_valid <= x_valid & x_is_a;
    end
  end

  always_ff @(posedge clk) begin
    m2_is_a <= m1_is_a;
    m2_seed <= m1_seed;
    m2_slot <= m1_slot;
    m2_first <= m1_first;
    m2_last <= m1_last;
    m2_entry <= m1_entry;
    m2_energy <= m1_energy;
    x_is_a <= m2_is_a;
    x_seed <= m2_seed;
    x_slot <= m2_slot;
    x_first <= m2_first;
    x_last <= m2_last;
    x_entry <= m2_entry;
    x_energy <= m2_energy;
    w_slot <= x_slot;
  end

  // SCRATCH BANK
  logic [45:0] read_data;
  logic        read_done;
  logic [45:0] write_data_pin;
  logic [45:0] capture;
  logic [29:0] write_delay;
  logic [29:0] sum;
  logic [29:0] previous;
  logic        forward_adder;
  logic        forward_recent;
  logic        forward_older;

  // Forwarding compares run one cycle early, so only the selects follow the macro access.
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_recent <= 1'b0;
      forward_older <= 1'b0;
      forward_adder <= 1'b0;
    end else begin
      forward_recent <= m1_valid & m1_is_a & x_valid & x_is_a & (x_slot == m1_slot);
      forward_older <= m1_valid & m1_is_a & w_valid & (w_slot == m1_slot);
      forward_adder <= m2_valid & m2_is_a & x_valid & x_is_a & (x_slot == m2_slot);
    end
  end

  always_ff @(posedge clk) begin
    write_delay <= write_data_pin[29:0];
    capture[45:30] <= read_data[45:30];
    if (forward_recent) begin
      capture[29:0] <= write_data_pin[29:0];
    end else if (forward_older) begin
      capture[29:0] <= write_delay;
    end else begin
      capture[29:0] <= read_data[29:0];
    end
  end

  assign previous = x_first ? 30'd0 : (forward_adder ? write_data_pin[29:0] : capture[29:0]);
  assign sum = previous + 30'(product[35:10]);

  part_macro_collar #(
    .DEPTH (32),
    .WIDTH (46),
    .INDEX ((INDEX < 8) ? 4 + INDEX : 16)
  ) u_scratch (
    .clk            (clk),
    .reset          (collar_reset),
    .read_enable    (t_valid & t_is_a),
    .read_address   (t_slot),
    .write_enable   (x_valid & x_is_a),
    .write_address  (x_slot),
    .write_data     ({x_energy, sum}),
    .write_mask     ((x_first & pass_one) ? {46{1'b1}} : {16'd0, {30{1'b1}}}),
    .read_data      (read_data),
    .read_done      (read_done),
    .write_data_pin (write_data_pin),
    .bist_mode      (bist_mode),
    .bist_write     (bist_command[0]),
    .bist_read      (bist_command[1]),
    .bist_address   (bist_command[6:2]),
    .bist_data      (bist_command[7]),
    .bist_inject    (bist_inject),
    .bist_clear     (bist_clear),
    .capture_data   (capture),
    .fail           (bist_fail)
  );

  // RECIPROCAL
  logic                  weight_valid;
  logic [23:0]           weight;
  logic                  weight_saturated;
  logic [QUEUE_BITS-1:0] weight_entry;

  logic                  power_valid;
  logic [28:0]           power;
  logic [15:0]           power_energy;
  logic [QUEUE_BITS-1:0] power_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= x_valid & x_is_a & x_last & pass_five;
    end
  end

  always_ff @(posedge clk) begin
    power <= sum[28:0];
    power_energy <= capture[45:30];
    power_entry <= x_entry;
  end

  part_reciprocal #(
    .TAG_BITS (QUEUE_BITS)
  ) u_reciprocal (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (power_valid),
    .in_power      (power),
    .in_energy     (power_energy),
    .in_tag        (power_entry),
    .out_valid     (weight_valid),
    .out_weight    (weight),
    .out_saturated (weight_saturated),
    .out_tag       (weight_entry)
  );

  assign value_write = pass_five ? weight_valid : (x_valid & x_is_a & x_last);
  assign value_entry = pass_five ? weight_entry : x_entry;
  assign value_data = pass_five ? {5'd0, weight} : sum[28:0];
  assign value_saturated = pass_five & weight_saturated;

  // PARTIAL SUMS
  logic [2:0]  accumulate_select;
  logic [35:0] weighted_addend;
  logic [35:0] weighted_total;
  logic [28:0] numerator_total;
  logic [7:0]  saturated_seeds;

  assign accumulate_select = drain_enable ? drain_index : x_seed;
  assign weighted_addend = pass_five ? 36'(product[39:16]) : 36'(product[44:14]);

  part_accumulator #(
    .WIDTH (36)
  ) u_weighted (
    .clk    (clk),
    .clear  (pass_start),
    .add    (x_valid & ~x_is_a),
    .select (accumulate_select),
    .addend (drain_enable ? 36'd0 : weighted_addend),
    .total  (weighted_total)
  );

  part_accumulator #(
    .WIDTH (29)
  ) u_numerator (
    .clk    (clk),
    .clear  (pass_start),
    .add    (x_valid & x_is_a & pass_one),
    .select (accumulate_select),
    .addend (drain_enable ? 29'd0 : 29'(energy_product[31:8])),
    .total  (numerator_total)
  );

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      saturated_seeds <= '0;
    end else if (issue_b & b_saturated) begin
      saturated_seeds[b_seed] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_enable) begin
      drain_weighted <= weighted_total;
      drain_numerator <= numerator_total;
      drain_saturated <= saturated_seeds[drain_index];
    end
  end

  // COMPLETION
  logic finished;
  logic active;

  assign finished = ~a_valid & (pass_one ? (planner_done & (energy_count == '0)) : (a_pointer == cell_count));
  // Done is raised while the last product is still in the multiplier, because the drain reads the
  // partial sums no earlier than three cycles later.
  assign active = b_valid | (queue_count != '0) | o_valid | t_valid | m1_valid;

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      done <= 1'b0;
    end else begin
      done <= finished & ~active;
    end
  end

endmodule
