// One pair lane: walks its own cells twice a pass, accumulates their predictions in its scratch bank and sums the pair products per seed.
module part_lane #(
  parameter int INDEX        = 0,
  parameter int VALUE_DEPTH  = 8,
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
  input  logic [15:0]           push_energy,
  output logic [3:0]            energy_space,

  input  logic [7:0]            seed_valid,
  input  logic [7:0][4:0]       seed_row,
  input  logic [7:0][4:0]       seed_column,
  input  logic [7:0][19:0]      amplitude,
  input  logic [7:0]            amplitude_ready,
  input  logic [7:0][5:0][15:0] template_value,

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

  localparam int VALUE_BITS = $clog2(VALUE_DEPTH);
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

  // A cell lies within two rows and columns of the seed, so two low bits give the distance.
  function automatic logic [1:0] distance(input logic [1:0] location, input logic [1:0] seed);
    logic [1:0] difference;
    difference = location - seed;
    return {difference == 2'd2, difference[0]};
  endfunction

  function automatic logic [15:0] template_at(input logic [5:0][15:0] values, input logic [1:0] rows,
                                              input logic [1:0] columns);
    logic [1:0] near;
    logic [1:0] far;
    near = (rows < columns) ? rows : columns;
    far = (rows < columns) ? columns : rows;
    case (far)
      2'd0:    return values[0];
      2'd1:    return (near == 2'd0) ? values[1] : values[2];
      default: return (near == 2'd0) ? values[3] : ((near == 2'd1) ? values[4] : values[5]);
    endcase
  endfunction

  function automatic logic near_seed(input logic [4:0] location, input logic [4:0] seed);
    return ({1'b0, location} + 6'd2 >= {1'b0, seed}) && ({1'b0, location} <= {1'b0, seed} + 6'd2);
  endfunction

  // The pass decode is registered, because nothing in the lane depends on it in the cycle of pass_start.
  logic pass_one;
  logic pass_five;
  logic fit_start;

  always_ff @(posedge clk) begin
    pass_one <= pass == 3'd1;
    pass_five <= pass == 3'd5;
  end

  assign fit_start = pass_start & (pass == 3'd1);

  // CELL COORDINATES
  logic [9:0] coordinate [32];
  logic [5:0] cell_count;

  always_ff @(posedge clk) begin
    if (push) begin
      coordinate[cell_count[4:0]] <= {push_row, push_column};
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
  // An entry stays until its cell has written its scratch word, so the entry index is the cell index.
  logic [15:0] energy_queue [ENERGY_DEPTH];
  logic [5:0]  cells_ended;
  logic [5:0]  energy_held;

  always_ff @(posedge clk) begin
    if (push) begin
      energy_queue[cell_count[ENERGY_BITS-1:0]] <= push_energy;
    end
  end

  assign energy_held = cell_count - cells_ended;
  assign energy_space = 4'(ENERGY_DEPTH) - 4'(energy_held);

  // VALUE QUEUE
  // Entries are reserved at a cell's first pass-A pair (or at a weight's start) and freed when the
  // cell's last pass-B pair issues.
  logic [29:0]           value_queue [VALUE_DEPTH];
  logic [VALUE_BITS-1:0] value_head;
  logic [VALUE_BITS-1:0] value_tail;
  logic [VALUE_BITS:0]   value_used;
  logic [VALUE_BITS:0]   value_filled;
  logic                  value_reserve;
  logic                  value_push;
  logic [29:0]           value_data;
  logic                  value_pop;
  logic                  weight_start;

  always_ff @(posedge clk) begin
    if (value_push) begin
      value_queue[value_tail] <= value_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      value_head <= '0;
      value_tail <= '0;
      value_used <= '0;
      value_filled <= '0;
    end else begin
      if (value_push) begin
        value_tail <= (value_tail == VALUE_BITS'(VALUE_DEPTH - 1)) ? '0 : value_tail + 1'b1;
      end
      if (value_pop) begin
        value_head <= (value_head == VALUE_BITS'(VALUE_DEPTH - 1)) ? '0 : value_head + 1'b1;
      end
      value_used <= value_used + (VALUE_BITS+1)'(value_reserve) - (VALUE_BITS+1)'(value_pop);
      value_filled <= value_filled + (VALUE_BITS+1)'(value_push) - (VALUE_BITS+1)'(value_pop);
    end
  end

  // SEED MASKS
  logic [9:0] a_next;
  logic [9:0] b_next;
  logic [7:0] a_next_mask;
  logic [7:0] b_next_mask;
  logic [5:0] a_pointer;
  logic [5:0] b_pointer;

  assign a_next = coordinate[a_pointer[4:0]];
  assign b_next = coordinate[b_pointer[4:0]];

  always_comb begin
    for (int seed = 0; seed < 8; seed++) begin
      a_next_mask[seed] = seed_valid[seed] & near_seed(a_next[9:5], seed_row[seed])
        & near_seed(a_next[4:0], seed_column[seed]);
      b_next_mask[seed] = seed_valid[seed] & near_seed(b_next[9:5], seed_row[seed])
        & near_seed(b_next[4:0], seed_column[seed]);
    end
  end

  // A STREAM
  logic                   a_valid;
  logic                   a_fresh;
  logic [1:0]             a_row;
  logic [1:0]             a_column;
  logic [4:0]             a_cell;
  logic [7:0]             a_remaining;
  logic [7:0]             a_candidates;
  logic [2:0]             a_seed;
  logic [7:0]             a_left;
  logic                   a_last;
  logic                   a_issuable;
  logic                   a_load;

  assign a_candidates = a_remaining & amplitude_ready;
  assign a_seed = lowest_seed(a_candidates);
  assign a_left = a_remaining & ~(8'd1 << a_seed);
  assign a_last = a_left == 8'd0;
  assign a_issuable = a_valid & (a_candidates != 8'd0)
    & (~a_fresh | pass_five | (value_used != (VALUE_BITS+1)'(VALUE_DEPTH)));

  // B STREAM
  logic       b_valid;
  logic [1:0] b_row;
  logic [1:0] b_column;
  logic [7:0] b_remaining;
  logic [2:0] b_seed;
  logic [7:0] b_left;
  logic       b_last;
  logic       b_load;

  assign b_seed = lowest_seed(b_remaining);
  assign b_left = b_remaining & ~(8'd1 << b_seed);
  assign b_last = b_left == 8'd0;

  // The two streams take turns on the multiplier while both can issue.
  logic issue_a;
  logic issue_b;
  logic last_was_b;
  logic weight_claim;
  logic a_blocked;

  assign a_blocked = weight_claim & ~a_fresh;
  assign issue_b = b_valid & (~a_issuable | ~last_was_b | a_blocked);
  assign issue_a = a_issuable & ~issue_b & ~a_blocked;

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      last_was_b <= 1'b0;
    end else if (issue_a | issue_b) begin
      last_was_b <= issue_b;
    end
  end

  assign a_load = (~a_valid | (issue_a & a_last)) & (a_pointer != cell_count);
  assign b_load = (~b_valid | (issue_b & b_last))
    & (value_filled > (VALUE_BITS+1)'(b_valid));
  assign value_pop = issue_b & b_last;
  assign value_reserve = (issue_a & a_fresh & ~pass_five) | weight_start;

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      a_valid <= 1'b0;
      a_pointer <= '0;
      b_valid <= 1'b0;
      b_pointer <= '0;
    end else begin
      if (a_load) begin
        a_valid <= 1'b1;
        a_pointer <= a_pointer + 6'd1;
      end else if (issue_a & a_last) begin
        a_valid <= 1'b0;
      end
      if (b_load) begin
        b_valid <= 1'b1;
        b_pointer <= b_pointer + 6'd1;
      end else if (issue_b & b_last) begin
        b_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_fresh <= 1'b1;
      a_row <= a_next[6:5];
      a_column <= a_next[1:0];
      a_cell <= a_pointer[4:0];
      a_remaining <= a_next_mask;
    end else if (issue_a) begin
      a_fresh <= 1'b0;
      a_remaining <= a_left;
    end
    if (b_load) begin
      b_row <= b_next[6:5];
      b_column <= b_next[1:0];
      b_remaining <= b_next_mask;
    end else if (issue_b) begin
      b_remaining <= b_left;
    end
  end

  // ISSUE REGISTER
  // The queue is never written in the cycle that frees its head, so stage O still finds the value there.
  logic                   o_valid;
  logic                   o_is_a;
  logic [2:0]             o_seed;
  logic [1:0]             o_row;
  logic [1:0]             o_column;
  logic                   o_first;
  logic                   o_last;
  logic [4:0]             o_cell;
  logic [VALUE_BITS-1:0]  o_entry;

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
    o_first <= a_fresh;
    o_last <= a_last;
    o_cell <= a_cell;
    o_entry <= value_head;
  end

  // TEMPLATE AND OPERAND
  logic        m1_valid;
  logic        m1_is_a;
  logic [2:0]  m1_seed;
  logic        m1_first;
  logic        m1_last;
  logic [15:0] m1_template;
  logic [28:0] m1_operand;
  logic [15:0] m1_energy;
  logic [4:0]  seed_row_o;
  logic [4:0]  seed_column_o;

  assign seed_row_o = seed_row[o_seed];
  assign seed_column_o = seed_column[o_seed];

  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= o_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_is_a <= o_is_a;
    m1_seed <= o_seed;
    m1_first <= o_first;
    m1_last <= o_last;
    m1_template <= template_at(template_value[seed_row_o[4:2]], distance(o_row, seed_row_o[1:0]),
                               distance(o_column, seed_column_o[1:0]));
    m1_operand <= o_is_a ? {9'd0, amplitude[o_seed]} : value_queue[o_entry][28:0];
    m1_energy <= energy_queue[o_cell[ENERGY_BITS-1:0]];
  end

  // PAIR MULTIPLIER
  logic [44:0] product;
  logic        m2_valid;
  logic        m2_is_a;
  logic [2:0]  m2_seed;
  logic        m2_first;
  logic        m2_last;
  logic        x_valid;
  logic        x_is_a;
  logic [2:0]  x_seed;
  logic        x_first;
  logic        x_last;

  part_multiplier #(
    .A_WIDTH (29),
    .B_WIDTH (16)
  ) u_pair (
    .clk     (clk),
    .a       (m1_operand),
    .b       (m1_template),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      m2_valid <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
      x_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    m2_is_a <= m1_is_a;
    m2_seed <= m1_seed;
    m2_first <= m1_first;
    m2_last <= m1_last;
    x_is_a <= m2_is_a;
    x_seed <= m2_seed;
    x_first <= m2_first;
    x_last <= m2_last;
  end

  // SCRATCH LOOP
  // Every pass-A pair after the first of its cell reads the cell's word at stage O, adds its product at
  // stage X and writes the sum back; the first pair writes its product alone. Up to three writes of the
  // word can still be in flight when the read is sampled, so the newest of them is forwarded. The pairs of
  // a cell follow each other in stream A, so the newest pass-A write in flight is always to that word.
  logic        read_enable;
  logic [4:0]  read_address;
  logic [45:0] read_data;
  logic        read_done;
  logic        write_enable_pin;
  logic [45:0] write_data_pin;
  logic [45:0] capture;
  logic [29:0] write_delay;
  logic        forward_recent;
  logic        forward_older;
  logic        forward_adder;
  logic [29:0] previous;
  logic [29:0] sum;
  logic        pair_write;
  logic        cell_end;
  logic [4:0]  weight_pointer;

  // The selects are registered a cycle ahead, so only the multiplexer follows the macro access.
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_recent <= 1'b0;
      forward_older <= 1'b0;
      forward_adder <= 1'b0;
    end else begin
      forward_recent <= m1_valid & m1_is_a & ~m1_first & pair_write;
      forward_older <= m1_valid & m1_is_a & ~m1_first & write_enable_pin;
      forward_adder <= pair_write;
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

  // The first pair ignores the word, so it needs no clearing between passes.
  assign previous = x_first ? 30'd0 : (forward_adder ? write_data_pin[29:0] : capture[29:0]);
  assign sum = previous + 30'(product[35:10]);
  assign pair_write = x_valid & x_is_a;
  assign cell_end = pair_write & x_last;

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      cells_ended <= '0;
    end else if (cell_end) begin
      cells_ended <= cells_ended + 6'd1;
    end
  end

  assign read_enable = (o_valid & o_is_a & ~o_first) | weight_start;
  assign read_address = weight_start ? weight_pointer : o_cell;

  // The first pass also stores the cell's energy, with the first product of the cell.
  part_macro_collar #(
    .DEPTH      (32),
    .WIDTH      (46),
    .MASK_SPLIT (30),
    .INDEX      ((INDEX < 8) ? 4 + INDEX : 16)
  ) u_scratch (
    .clk              (clk),
    .reset            (collar_reset),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .write_enable     (pair_write),
    .write_address    (cells_ended[4:0]),
    .write_data       ({energy_queue[cells_ended[ENERGY_BITS-1:0]], sum}),
    .write_upper      (pass_one & x_first),
    .read_data        (read_data),
    .read_done        (read_done),
    .write_enable_pin (write_enable_pin),
    .write_data_pin   (write_data_pin),
    .bist_mode        (bist_mode),
    .bist_write       (bist_command[0]),
    .bist_read        (bist_command[1]),
    .bist_address     (bist_command[6:2]),
    .bist_data        (bist_command[7]),
    .bist_inject      (bist_inject),
    .bist_clear       (bist_clear),
    .capture_data     (capture),
    .fail             (bist_fail)
  );

  // WEIGHTS
  // The share pass reads each finished word back for its weight. The read is claimed a cycle ahead, and
  // stream A issues only the first pair of a cell in that cycle, so the scratch read port never serves both. A weight starts at most
  // every second cycle, at a fixed phase, so its two products on the auxiliary multiplier never meet
  // those of the weights before and after it.
  logic        phase;
  logic [5:0]  weight_count;
  logic        weight_waiting;
  logic        weight_valid;
  logic [23:0] weight;
  logic        weight_saturated;
  logic [31:0] energy_product;

  assign weight_waiting = (weight_count != cells_ended) | cell_end;
  assign weight_claim = pass_five & ~pass_start & phase & weight_waiting
    & (value_used != (VALUE_BITS+1)'(VALUE_DEPTH));
  assign weight_pointer = weight_count[4:0];

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      phase <= 1'b0;
      weight_count <= '0;
      weight_start <= 1'b0;
    end else begin
      phase <= ~phase;
      weight_start <= weight_claim;
      if (weight_start) begin
        weight_count <= weight_count + 6'd1;
      end
    end
  end

  part_reciprocal u_reciprocal (
    .clk            (clk),
    .reset          (reset),
    .energy         (m1_energy),
    .template_value (m1_template),
    .energy_product (energy_product),
    .start          (weight_start),
    .capture        (capture),
    .out_valid      (weight_valid),
    .out_weight     (weight),
    .out_saturated  (weight_saturated)
  );

  assign value_push = pass_five ? weight_valid : cell_end;
  assign value_data = pass_five ? {weight_saturated, 5'd0, weight} : {1'b0, sum[28:0]};

  // PARTIAL SUMS
  // The drain names its seed a cycle ahead, and each lane keeps its own copy of the index.
  logic [7:0] saturated_seeds;
  logic [2:0] drain_select;

  always_ff @(posedge clk) begin
    drain_select <= drain_index;
  end

  part_accumulator #(
    .WIDTH (36)
  ) u_weighted (
    .clk         (clk),
    .clear       (pass_start),
    .add         (x_valid & ~x_is_a),
    .select      (x_seed),
    .addend      (pass_five ? 36'(product[39:16]) : 36'(product[44:14])),
    .read_select (drain_select),
    .total       (drain_weighted)
  );

  part_accumulator #(
    .WIDTH (29)
  ) u_numerator (
    .clk         (clk),
    .clear       (pass_start),
    .add         (x_valid & x_is_a & pass_one),
    .select      (x_seed),
    .addend      (29'(energy_product[31:8])),
    .read_select (drain_select),
    .total       (drain_numerator)
  );

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      saturated_seeds <= '0;
    end else if (issue_b & value_queue[value_head][29]) begin
      saturated_seeds[b_seed] <= 1'b1;
    end
  end

  assign drain_saturated = saturated_seeds[drain_select];

  // COMPLETION
  // Done rises while the last product is still in the multiplier; the drain reads the sums two cycles later.
  logic finished;

  assign finished = (planner_done | ~pass_one) & ~a_valid & (a_pointer == cell_count) & ~b_valid
    & (b_pointer == cell_count);

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      done <= 1'b0;
    end else begin
      done <= finished & ~o_valid & ~m1_valid;
    end
  end

endmodule
