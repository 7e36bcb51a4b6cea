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
  // otherwise waits, which only delays the end of its border row. The chosen pair is
  // registered with the better seed first.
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
  logic        swap;
  seed_t       better;
  seed_t       worse;
  logic        pair_target;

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

  assign swap = beats(held[1], held[0]);

  always_ff @(posedge clk) begin
    if (clear) begin
      better.valid <= 1'b0;
      worse.valid  <= 1'b0;
    end else begin
      better.valid <= held[0].valid;
      worse.valid  <= held[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (held[0].valid) begin
      better.energy <= swap ? held[1].energy : held[0].energy;
      better.index  <= swap ? held[1].index : held[0].index;
      worse.energy  <= swap ? held[0].energy : held[1].energy;
      worse.index   <= swap ? held[0].index : held[1].index;
      pair_target   <= held_target;
    end
  end

  // LISTS
  // One list for each event parity, because the border rows of one event can still be
  // open while the next event's first rows find seeds. A pair is compared in one cycle and
  // written in the next: entry k keeps its seed, takes the better or the worse seed, or
  // the seed one or two above. The compare looks through the write in progress, so a pair
  // can follow a pair into the same list on every cycle.
  seed_t [1:0][7:0] list;
  seed_t [7:0]      current_list;
  seed_t [7:0]      merged;
  seed_t            write_better;
  seed_t            write_worse;
  logic             write_target;
  logic [7:0]       ahead_worse_used;
  logic [7:0]       keep;
  logic [7:0]       take_better;
  logic [7:0]       shift_one;
  logic [7:0]       take_worse;
  logic [7:0]       forward;
  logic [7:0]       ahead_better;
  logic [7:0]       ahead_worse;
  logic             sending;
  logic [3:0]       send_index;
  logic             send_parity;
  logic             send_end;

  // Write stage selects
  // Each entry's source is registered one-hot, with the list folded in, so the write is
  // a plain AND-OR: own entry, better, one above, worse, two above, each from list 0 or 1.
  logic [7:0][7:0] source;
  logic [7:0][7:0] source_next;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      keep[k]        = source[k][0] | source[k][1];
      take_better[k] = source[k][2];
      shift_one[k]   = source[k][3] | source[k][4];
      take_worse[k]  = source[k][5];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      merged[k] = ({27{source[k][0]}} & list[0][k])
                | ({27{source[k][1]}} & list[1][k])
                | ({27{source[k][2]}} & write_better)
                | ({27{source[k][3]}} & list[0][(k + 7) % 8])
                | ({27{source[k][4]}} & list[1][(k + 7) % 8])
                | ({27{source[k][5]}} & write_worse)
                | ({27{source[k][6]}} & list[0][(k + 6) % 8])
                | ({27{source[k][7]}} & list[1][(k + 6) % 8]);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      source_next[k] = '0;
      if (!ahead_better[k]) begin
        source_next[k][pair_target ? 1 : 0] = 1'b1;
      end else if (k == 0 || !ahead_better[(k + 7) % 8]) begin
        source_next[k][2] = 1'b1;
      end else if (!ahead_worse_used[(k + 7) % 8]) begin
        source_next[k][pair_target ? 4 : 3] = 1'b1;
      end else if (k == 1 || !ahead_worse_used[(k + 6) % 8]) begin
        source_next[k][5] = 1'b1;
      end else begin
        source_next[k][pair_target ? 7 : 6] = 1'b1;
      end
    end
  end

  // Compare stage
  function automatic logic [7:0] ahead(input seed_t candidate, input seed_t [7:0] entries);
    logic [7:0] plain;
    logic       over_better;
    logic       over_worse;
    logic [7:0] result;
    for (int k = 0; k < 8; k++) begin
      plain[k] = beats(candidate, entries[k]);
    end
    over_better = beats(candidate, write_better);
    over_worse  = beats(candidate, write_worse);
    for (int k = 0; k < 8; k++) begin
      if (!forward[k] || keep[k]) begin
        result[k] = plain[k];
      end else if (take_better[k]) begin
        result[k] = over_better;
      end else if (shift_one[k]) begin
        result[k] = plain[(k + 7) % 8];
      end else if (take_worse[k]) begin
        result[k] = over_worse;
      end else begin
        result[k] = plain[(k + 6) % 8];
      end
    end
    return result;
  endfunction

  always_comb begin
    current_list = list[pair_target];
    forward      = {8{write_better.valid & (write_target == pair_target)}};
    ahead_better = ahead(better, current_list);
    ahead_worse  = ahead(worse, current_list);
    ahead_worse_used = worse.valid ? ahead_worse : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_better.valid <= 1'b0;
      write_worse.valid  <= 1'b0;
    end else begin
      write_better.valid <= better.valid;
      write_worse.valid  <= worse.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (better.valid) begin
      write_better.energy <= better.energy;
      write_better.index  <= better.index;
      write_worse.energy  <= worse.energy;
      write_worse.index   <= worse.index;
      write_target        <= pair_target;
      source              <= source_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      list <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (write_better.valid && write_target == 1'(p)) begin
          list[p] <= merged;
        end else if (send_end && send_parity == 1'(p)) begin
          list[p] <= '0;
        end
      end
    end
  end

  // SEND
  logic [7:0] send_row;
  seed_t      current;

  assign current     = list[send_parity][send_index[2:0]];
  assign send_end    = sending & (send_index[3] | ~current.valid);

  // The list is sent once no pair of its event is still on the way in.
  logic in_flight;

  assign in_flight = (held[0].valid & (held_target == send_parity))
                   | (better.valid & (pair_target == send_parity))
                   | (write_better.valid & (write_target == send_parity));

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
    end else if (8'(rows_finished - send_row) < 8'd128 && !in_flight) begin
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
