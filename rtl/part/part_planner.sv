// Slot planner and gather: walks the footprint tiles, reads them from the cell banks and deals each touched cell to a lane.
module part_planner #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        start,
  input  logic                        parity,
  input  logic [7:0]                  seed_valid,
  input  logic [7:0][4:0]             seed_row,
  input  logic [7:0][4:0]             seed_column,
  output logic                        done,

  output logic                        read_request,
  output logic [6:0]                  read_address,
  input  logic [3:0][63:0]            captured,

  output logic [LANES-1:0]            push,
  output logic [LANES-1:0][4:0]       push_row,
  output logic [LANES-1:0][4:0]       push_column,
  output logic [LANES-1:0][15:0]      push_energy,
  input  logic [LANES-1:0][3:0]       energy_space
);

  localparam int RANK_BITS = $clog2(LANES);

  // TILE MAP
  logic [63:0] tile_map;
  logic [63:0] start_map;
  logic [63:0] lowest;
  logic [5:0]  lowest_index;
  logic        running;

  always_comb begin
    start_map = '0;
    for (int seed = 0; seed < 8; seed++) begin
      logic [7:0] blocks;
      logic [7:0] beats;
      logic [4:0] row_low;
      logic [4:0] row_high;
      logic [4:0] column_low;
      logic [4:0] column_high;
      row_low = (seed_row[seed] < 5'd2) ? 5'd0 : seed_row[seed] - 5'd2;
      row_high = (seed_row[seed] > 5'd29) ? 5'd31 : seed_row[seed] + 5'd2;
      column_low = (seed_column[seed] < 5'd2) ? 5'd0 : seed_column[seed] - 5'd2;
      column_high = (seed_column[seed] > 5'd29) ? 5'd31 : seed_column[seed] + 5'd2;
      blocks = (8'd1 << row_low[4:2]) | (8'd1 << row_high[4:2]);
      beats = (8'd1 << column_low[4:2]) | (8'd1 << column_high[4:2]);
      for (int block = 0; block < 8; block++) begin
        for (int beat = 0; beat < 8; beat++) begin
          start_map[block * 8 + beat] = start_map[block * 8 + beat]
            | (seed_valid[seed] & blocks[block] & beats[beat]);
        end
      end
    end
  end

  assign lowest = tile_map & (~tile_map + 64'd1);

  always_comb begin
    lowest_index = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int tile = 0; tile < 64; tile++) begin
        if (((tile >> bit_index) & 1) == 1) begin
          lowest_index[bit_index] = lowest_index[bit_index] | lowest[tile];
        end
      end
    end
  end

  // STAGE HANDSHAKE
  logic pick_valid;
  logic cover_valid;
  logic issue_valid;
  logic issue;
  logic issue_free;
  logic cover_advance;
  logic pick_advance;
  logic take_tile;
  logic push_valid;

  assign issue_free = ~issue_valid | issue;
  assign cover_advance = cover_valid & issue_free;
  assign pick_advance = pick_valid & (~cover_valid | cover_advance);
  assign take_tile = running & (tile_map != 64'd0) & (~pick_valid | pick_advance);

  // TILE PICK
  logic [5:0] pick_tile;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_map <= '0;
      running <= 1'b0;
      pick_valid <= 1'b0;
    end else if (start) begin
      tile_map <= start_map;
      running <= 1'b1;
      pick_valid <= 1'b0;
    end else begin
      if (take_tile) begin
        tile_map <= tile_map & ~lowest;
        pick_valid <= 1'b1;
      end else if (pick_advance) begin
        pick_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_tile) begin
      pick_tile <= lowest_index;
    end
  end

  // COVERAGE
  logic [15:0][7:0] pick_cover;

  always_comb begin
    for (int seed = 0; seed < 8; seed++) begin
      logic [3:0] row_in;
      logic [3:0] column_in;
      for (int step = 0; step < 4; step++) begin
        logic [5:0] row;
        logic [5:0] column;
        row = {1'b0, pick_tile[5:3], 2'(step)};
        column = {1'b0, pick_tile[2:0], 2'(step)};
        row_in[step] = (row + 6'd2 >= {1'b0, seed_row[seed]}) && (row <= {1'b0, seed_row[seed]} + 6'd2);
        column_in[step] = (column + 6'd2 >= {1'b0, seed_column[seed]})
          && (column <= {1'b0, seed_column[seed]} + 6'd2);
      end
      for (int position = 0; position < 16; position++) begin
        pick_cover[position][seed] = seed_valid[seed] & row_in[position / 4] & column_in[position % 4];
      end
    end
  end

  logic [5:0]       cover_tile;
  logic [15:0][7:0] coverage;

  always_ff @(posedge clk) begin
    if (reset | start) begin
      cover_valid <= 1'b0;
    end else if (pick_advance) begin
      cover_valid <= 1'b1;
    end else if (cover_advance) begin
      cover_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_advance) begin
      cover_tile <= pick_tile;
      coverage <= pick_cover;
    end
  end

  // CELL RANKS
  logic [15:0]      cover_touched;
  logic [15:0][3:0] cover_weight;
  logic [15:0][3:0] cover_rank;
  logic [4:0]       cover_count;
  logic [1:0]       cover_groups;

  always_comb begin
    cover_count = '0;
    for (int position = 0; position < 16; position++) begin
      cover_touched[position] = |coverage[position];
      cover_weight[position] = '0;
      for (int seed = 0; seed < 8; seed++) begin
        cover_weight[position] = cover_weight[position] + 4'(coverage[position][seed]);
      end
      cover_rank[position] = cover_count[3:0];
      cover_count = cover_count + 5'(cover_touched[position]);
    end
    cover_groups = 2'((cover_count + 5'(LANES - 1)) / 5'(LANES));
  end

  // READ ISSUE
  // A tile is read only when every lane has room for the cells of all tiles in flight, and G cycles
  // after a tile of G groups, so the pipe behind the read never stalls.
  logic [5:0]       issue_tile;
  logic [15:0][7:0] issue_cover;
  logic [15:0]      issue_touched;
  logic [15:0][3:0] issue_weight;
  logic [15:0][3:0] issue_rank;
  logic [1:0]       issue_groups;
  logic [1:0]       gap;
  logic [3:0]       pending;
  logic             room;

  always_comb begin
    room = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (5'(energy_space[lane]) < 5'(pending) + 5'(issue_groups)) begin
        room = 1'b0;
      end
    end
  end

  assign issue = issue_valid & (gap == 2'd0) & room;

  always_ff @(posedge clk) begin
    if (reset | start) begin
      issue_valid <= 1'b0;
    end else if (cover_advance) begin
      issue_valid <= 1'b1;
    end else if (issue) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cover_advance) begin
      issue_tile <= cover_tile;
      issue_cover <= coverage;
      issue_touched <= cover_touched;
      issue_weight <= cover_weight;
      issue_rank <= cover_rank;
      issue_groups <= cover_groups;
    end
  end

  assign read_request = issue;
  assign read_address = {parity, issue_tile};

  // PIPE BEHIND THE READ
  logic             pin_valid;
  logic             access_valid;
  logic [5:0]       pin_tile;
  logic [15:0][7:0] pin_cover;
  logic [15:0]      pin_touched;
  logic [15:0][3:0] pin_weight;
  logic [15:0][3:0] pin_rank;
  logic [1:0]       pin_groups;
  logic [5:0]       access_tile;
  logic [15:0][7:0] access_cover;
  logic [15:0]      access_touched;
  logic [15:0][3:0] access_weight;
  logic [15:0][3:0] access_rank;
  logic [1:0]       access_groups;

  logic             deal_valid;
  logic [5:0]       deal_tile;
  logic [15:0][7:0] deal_cover;
  logic [15:0]      deal_touched;
  logic [15:0][3:0] deal_weight;
  logic [15:0][3:0] deal_rank;
  logic [1:0]       deal_groups;
  logic [1:0]       deal_group;
  logic [4:0]       group_base;

  always_ff @(posedge clk) begin
    if (reset | start) begin
      pin_valid <= 1'b0;
      access_valid <= 1'b0;
      deal_valid <= 1'b0;
      gap <= '0;
      pending <= '0;
    end else begin
      pin_valid <= issue;
      access_valid <= pin_valid;
      if (access_valid) begin
        deal_valid <= 1'b1;
        deal_group <= 2'd0;
        group_base <= '0;
      end else if (deal_valid) begin
        deal_valid <= (deal_group + 2'd1) != deal_groups;
        deal_group <= deal_group + 2'd1;
        group_base <= group_base + 5'(LANES);
      end
      if (issue) begin
        gap <= issue_groups - 2'd1;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      pending <= pending + (issue ? 4'(issue_groups) : 4'd0) - 4'(push_valid);
    end
  end

  always_ff @(posedge clk) begin
    pin_tile <= issue_tile;
    pin_cover <= issue_cover;
    pin_touched <= issue_touched;
    pin_weight <= issue_weight;
    pin_rank <= issue_rank;
    pin_groups <= issue_groups;
    access_tile <= pin_tile;
    access_cover <= pin_cover;
    access_touched <= pin_touched;
    access_weight <= pin_weight;
    access_rank <= pin_rank;
    access_groups <= pin_groups;
    if (access_valid) begin
      deal_tile <= access_tile;
      deal_cover <= access_cover;
      deal_touched <= access_touched;
      deal_weight <= access_weight;
      deal_rank <= access_rank;
      deal_groups <= access_groups;
    end
  end

  // LANE LOADS
  logic [LANES-1:0]                deal_push;
  logic [LANES-1:0][4:0]           deal_row;
  logic [LANES-1:0][4:0]           deal_column;
  logic [LANES-1:0][15:0]          deal_energy;
  logic [LANES-1:0][3:0]           deal_load;
  logic [LANES-1:0][7:0]           load;
  logic [LANES-1:0][5:0]           cells;
  logic [LANES-1:0][RANK_BITS-1:0] lane_rank;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset | start) begin
        load[lane] <= '0;
        cells[lane] <= '0;
      end else if (deal_push[lane]) begin
        load[lane] <= load[lane] + 8'(deal_load[lane]);
        cells[lane] <= cells[lane] + 6'd1;
      end
    end
  end

  // A full lane sorts after every other lane, so it takes a cell only when a group fills all lanes.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [RANK_BITS:0] rank;
      logic [8:0]         key;
      rank = '0;
      key = {cells[lane][5], load[lane]};
      for (int other = 0; other < LANES; other++) begin
        logic [8:0] other_key;
        other_key = {cells[other][5], load[other]};
        if (other != lane && (other_key < key || (other_key == key && other < lane))) begin
          rank = rank + 1'b1;
        end
      end
      lane_rank[lane] <= rank[RANK_BITS-1:0];
    end
  end

  // DEAL CELLS TO LANES
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0]  target;
      logic [15:0] match;
      target = 5'(lane_rank[lane]) + group_base;
      deal_row[lane] = '0;
      deal_column[lane] = '0;
      deal_energy[lane] = '0;
      deal_load[lane] = '0;
      for (int position = 0; position < 16; position++) begin
        match[position] = deal_touched[position] && (5'(deal_rank[position]) == target);
        if (match[position]) begin
          deal_row[lane] = deal_row[lane] | {deal_tile[5:3], 2'(position / 4)};
          deal_column[lane] = deal_column[lane] | {deal_tile[2:0], 2'(position % 4)};
          deal_energy[lane] = deal_energy[lane] | captured[position / 4][16 * (position % 4) +: 16];
          deal_load[lane] = deal_load[lane] | deal_weight[position];
        end
      end
      deal_push[lane] = deal_valid & (|match);
    end
  end

  // PUSH REGISTERS
  // The pending count covers a group until it leaves these registers, so the lanes' room stays exact.
  always_ff @(posedge clk) begin
    if (reset | start) begin
      push_valid <= 1'b0;
      push <= '0;
    end else begin
      push_valid <= deal_valid;
      push <= deal_push;
    end
  end

  always_ff @(posedge clk) begin
    push_row <= deal_row;
    push_column <= deal_column;
    push_energy <= deal_energy;
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (reset | start) begin
      done <= 1'b0;
    end else begin
      done <= running & (tile_map == 64'd0) & ~pick_valid & ~cover_valid & ~issue_valid & ~pin_valid
        & ~access_valid & ~deal_valid & ~push_valid;
    end
  end

endmodule
