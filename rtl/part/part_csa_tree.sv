// Carry-save reduction of a stack of rows to one sum row and one carry row.
module part_csa_tree #(
  parameter int ROWS  = 16,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int count);
    return (count <= 2) ? count : 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    int remaining;
    levels = 0;
    remaining = count;
    while (remaining > 2) begin
      remaining = rows_after(remaining);
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int rows_at(input int level);
    int remaining;
    remaining = ROWS;
    for (int step = 0; step < level; step++) begin
      remaining = rows_after(remaining);
    end
    return remaining;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  if (LEVELS == 0) begin : g_short
    assign sum = rows[0];
    if (ROWS == 2) begin : g_two
      assign carry = rows[1];
    end else begin : g_one
      assign carry = '0;
    end
  end else begin : g_reduce
    // FULL ADDER LEVELS
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(level);
      localparam int GROUPS = COUNT / 3;
      localparam int REST = COUNT % 3;
      localparam int NEXT = 2 * GROUPS + REST;

      logic [COUNT-1:0][WIDTH-1:0] current;
      logic [NEXT-1:0][WIDTH-1:0]  reduced;

      if (level == 0) begin : g_first
        assign current = rows;
      end else begin : g_next
        assign current = g_level[level-1].reduced;
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;

        assign first = current[3 * group];
        assign second = current[3 * group + 1];
        assign third = current[3 * group + 2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign reduced[2 * group] = first ^ second ^ third;
        assign reduced[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar rest = 0; rest < REST; rest++) begin : g_rest
        assign reduced[2 * GROUPS + rest] = current[3 * GROUPS + rest];
      end
    end

    assign sum = g_level[LEVELS-1].reduced[0];
    assign carry = g_level[LEVELS-1].reduced[1];
  end

endmodule
