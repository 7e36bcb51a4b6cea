// Seed selection of one quadrant: the eight most energetic seeds of each event, sent to the partition in order.
module spine_seed_select (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              restart,

  input  logic [1:0]        interior_valid,
  input  logic [1:0][15:0]  interior_energy,
  input  logic [1:0][4:0]   interior_column,
  input  logic [4:0]        interior_row,
  input  logic              interior_parity,

  input  logic              first_valid,      // column 0, from the west border
  input  logic [15:0]       first_energy,
  input  logic [4:0]        first_row,
  input  logic              first_parity,
  output logic              first_taken,

  input  logic              last_valid,       // column 31, from the east border
  input  logic [15:0]       last_energy,
  input  logic [4:0]        last_row,
  input  logic              last_parity,
  output logic              last_taken,

  input  logic [7:0]        rows_finished,

  output logic              send_valid,
  output logic [28:0]       send_data,
  output logic              send_last,
  output logic              busy
);

  typedef struct packed {
    logic        valid;
    logic [15:0] energy;
    logic [9:0]  index;                 // row x 32 + column
  } seed_t;

  logic clear;

  assign clear = core_reset | restart;

  // Equal energies go to the lower cell index.
  function automatic logic beats(input seed_t challenger, input seed_t holder);
    return challenger.valid
         & (~holder.valid
            | (challenger.energy > holder.energy)
            | ((challenger.energy == holder.energy) & (challenger.index < holder.index)));
  endfunction

  // CANDIDATES
  // Interior seeds never wait. A border seed takes a free slot of the same event and
  // otherwise waits, which only delays the end of its border row.
  seed_t [1:0] interior;
  seed_t       first;
  seed_t       last;
  seed_t [1:0] slot;
  logic        target;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      interior[s] = '{valid: interior_valid[s], energy: interior_energy[s], index: {interior_row, interior_column[s]}};
    end
    first = '{valid: first_valid, energy: first_energy, index: {first_row, 5'd0}};
    last  = '{valid: last_valid, energy: last_energy, index: {last_row, 5'd31}};

    slot        = '0;
    first_taken = 1'b0;
    last_taken  = 1'b0;
    target      = interior_parity;
    if (interior_valid[0]) begin
      slot[0] = interior[0];
      if (interior_valid[1]) begin
        slot[1] = interior[1];
      end else if (first_valid && first_parity == interior_parity) begin
        slot[1]     = first;
        first_taken = 1'b1;
      end else if (last_valid && last_parity == interior_parity) begin
        slot[1]    = last;
        last_taken = 1'b1;
      end
    end else if (first_valid) begin
      target      = first_parity;
      slot[0]     = first;
      first_taken = 1'b1;
      if (last_valid && last_parity == first_parity) begin
        slot[1]    = last;
        last_taken = 1'b1;
      end
    end else if (last_valid) begin
      target     = last_parity;
      slot[0]    = last;
      last_taken = 1'b1;
    end
  end

  seed_t [1:0] held;
  logic        held_target;

  always_ff @(posedge clk) begin
    if (clear) begin
      held[0].valid <= 1'b0;
      held[1].valid <= 1'b0;
    end else begin
      held[0].valid <= slot[0].valid;
      held[1].valid <= slot[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot[0].valid) begin
      held[0].energy <= slot[0].energy;
      held[0].index  <= slot[0].index;
      held[1].energy <= slot[1].energy;
      held[1].index  <= slot[1].index;
      held_target    <= target;
    end
  end

  // LISTS
  // One list for each event parity, because the border rows of one event can still be
  // open while the next event's first rows find seeds. The held pair is merged into its
  // list in one cycle. Entry k keeps its seed, takes the seed one or two above, or takes
  // one of the pair; the pair is not sorted first, so each candidate's place follows from
  // its compares against the list and the compare between the two.
  seed_t [1:0][7:0] list;
  seed_t [7:0]      current_list;
  seed_t [7:0]      merged;
  logic [7:0]       over_first;
  logic [7:0]       over_second;
  logic             first_wins;
  logic             sending;
  logic [3:0]       send_index;
  logic             send_parity;
  logic             send_end;

  always_comb begin
    current_list = list[held_target];
    for (int k = 0; k < 8; k++) begin
      over_first[k]  = beats(held[0], current_list[k]);
      over_second[k] = beats(held[1], current_list[k]);
    end
    first_wins = beats(held[0], held[1]);
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic first_above;
      logic first_two_above;
      logic second_above;
      logic second_two_above;
      logic take_own;
      logic take_one_above;
      logic take_two_above;
      logic take_first;
      logic take_second;
      first_above      = (k >= 1) ? over_first[(k + 7) % 8] : 1'b0;
      first_two_above  = (k >= 2) ? over_first[(k + 6) % 8] : 1'b0;
      second_above     = (k >= 1) ? over_second[(k + 7) % 8] : 1'b0;
      second_two_above = (k >= 2) ? over_second[(k + 6) % 8] : 1'b0;
      take_own       = ~over_first[k] & ~over_second[k];
      take_one_above = first_above ^ second_above;
      take_two_above = first_two_above & second_two_above;
      take_first     = first_wins ? (over_first[k] & ~first_above) : (first_above & ~first_two_above);
      take_second    = first_wins ? (second_above & ~second_two_above) : (over_second[k] & ~second_above);
      merged[k] = ({27{take_own}} & current_list[k])
                | ({27{take_one_above}} & current_list[(k + 7) % 8])
                | ({27{take_two_above}} & current_list[(k + 6) % 8])
                | ({27{take_first}} & held[0])
                | ({27{take_second}} & held[1]);
    end
  end

  // Only the valid flags are cleared; the other fields follow the next write.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 8; k++) begin
        if (clear) begin
          list[p][k].valid <= 1'b0;
        end else if (held[0].valid && held_target == 1'(p)) begin
          list[p][k].valid <= merged[k].valid;
        end else if (send_end && send_parity == 1'(p)) begin
          list[p][k].valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (held[0].valid && held_target == 1'(p)) begin
        for (int k = 0; k < 8; k++) begin
          list[p][k].energy <= merged[k].energy;
          list[p][k].index  <= merged[k].index;
        end
      end
    end
  end

  // SEND
  // The list is sent once its rows are finished and no seed of its event is still held.
  seed_t      current;
  logic [7:0] send_row;

  assign current  = list[send_parity][send_index[2:0]];
  assign send_end = sending & (send_index[3] | ~current.valid);

  always_ff @(posedge clk) begin
    if (clear) begin
      sending     <= 1'b0;
      send_index  <= '0;
      send_parity <= 1'b0;
      send_row    <= 8'd32;
    end else if (sending) begin
      send_index <= send_index + 4'd1;
      if (send_end) begin
        sending     <= 1'b0;
        send_parity <= ~send_parity;
      end
    end else if (8'(rows_finished - send_row) < 8'd128 && !(held[0].valid && held_target == send_parity)) begin
      sending    <= 1'b1;
      send_index <= '0;
      send_row   <= send_row + 8'd32;
    end
  end

  assign send_valid = sending & ~send_end;
  assign send_last  = send_end;
  assign send_data  = {send_index[2:0], current.index, current.energy};
  assign busy       = sending;

endmodule
