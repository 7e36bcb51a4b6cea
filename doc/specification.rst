GEMSHORN-OSD specification
==========================

GEMSHORN-OSD is the overlapping-shower deconvolution unit of the endcap calorimeter trigger. It takes one event every 477 core cycles (one event every 18 bunch crossings, with 18 units per endcap), finds up to eight shower seeds per quadrant, fits overlapping 5x5 shower templates to the cells around them with four multiplicative NNLS updates, splits each cell's energy among the fitted clusters and sends the sorted clusters out on one 64-bit stream. The ports and registers are in the interface note. This document gives the function exactly, then the structure, floorplan, clocking, power and test plan that implement it.

The design is built in ASAP7 at 1.0625 GHz (941 ps) as a top level, ``gemshorn``, holding the spine logic and four instances ``u_part0`` to ``u_part3`` of one hardened partition, ``osd_part``. There are 52 SRAM macros: one ``fakeregfile_64x64`` row buffer per quadrant in the spine, and four ``fakeregfile_128x64`` cell banks and eight ``fakeregfile_32x46`` scratch banks in each partition. Every figure that rests on these macros comes from their abstract views and is an estimate.

Function
--------

Event geometry
~~~~~~~~~~~~~~

Each quadrant q (0 to 3) is 32 rows by 32 columns. Quadrant q's column 0 borders quadrant q-1's column 31, and its column 31 borders quadrant q+1's column 0 (mod 4), so the four quadrants close a ring in phi. Rows are not shared between quadrants, and rows below 0 or above 31 hold no cells. The eta class of a row is row / 4 (0 to 7).

For comparisons across quadrants we use one total order over all cells of an event, the scan order: cell (q, r, c) comes before (q', r', c') if (r, q, c) is smaller than (r', q', c') in lexicographic order. The same key decides on every border. On the borders 0|1, 1|2 and 2|3 the cell of the lower quadrant (the left one) comes first, but on the border 3|0 column 0 of quadrant 0 comes before column 31 of quadrant 3.

Seed rule
~~~~~~~~~

Cell x of quadrant q is a seed if all of the following hold:

- E(x) > SEED_THRESHOLD;
- E(x) > E(y) for every neighbour y that comes before x in scan order;
- E(x) >= E(y) for every neighbour y that comes after x.

The neighbours of (r, c) are the up to eight cells at row distance and column distance of at most one. A neighbour (r', -1) or (r', 32), with r' in r-1 to r+1, is cell (r', 31) of quadrant q-1 or cell (r', 0) of quadrant q+1, so diagonal neighbours cross the border too. Neighbours in rows -1 and 32 do not exist and read as energy 0. Of two equal neighbours only the earlier in scan order can be a seed. A plateau of equal energies can still give more than one seed where its cells are not all neighbours of its first cell (a V shape, or four cells across the border 3|0); the rule is applied cell by cell as written.

Each quadrant keeps its eight most energetic seeds. Equal energies go to the lower cell index (row x 32 + column). The kept seeds are numbered 0 to 7 in that order (highest energy first), and this number is the seed index k. A quadrant that finds more than eight seeds in one event sets its seed-list overflow bit in ERRORS (interface note, register map); the seeds beyond the eighth are not fitted either way.

Footprint
~~~~~~~~~

Seed k at (rk, ck) touches every cell (r, c) of its own quadrant with abs(r - rk) <= 2 and abs(c - ck) <= 2. Cells outside rows 0 to 31 or columns 0 to 31 of the quadrant are left out: cells in a neighbouring quadrant are not fitted. A pair (k, i) is a seed k and a cell i that it touches. There are at most 8 x 25 = 200 pairs.

The template value of pair (k, i) is ``T[k,i] = TEMPLATE[6 x (rk / 4) + o]``, where o is the offset index of (abs(r - rk), abs(c - ck)) given in the interface note. T is read as a fraction of 2^16 (16 bits, unsigned).

Fit arithmetic
~~~~~~~~~~~~~~

Every quantity is an unsigned integer. ``>>`` truncates. Each product is truncated on its own, and sums of truncated products are exact, so the result does not depend on the order in which pairs are processed. Widths below are the widths at which no sum can overflow.

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - width
     - unit
   * - E[i]
     - cell energy from the stream
     - 16
     - 1
   * - a[k] (start)
     - E of the seed cell
     - 20
     - 1
   * - P[i]
     - sum over seeds k touching i of ((T[k,i] x a[k]) >> 10)
     - 29
     - 2^-6
   * - N[k]
     - sum over cells i of k of ((T[k,i] x E[i]) >> 8)
     - 29
     - 2^-8
   * - D[k]
     - sum over cells i of k of ((T[k,i] x P[i]) >> 14)
     - 36
     - 2^-8
   * - a[k] (update)
     - 0 if D[k] = 0, else min(2^20 - 1, (a[k] x N[k]) / D[k])
     - 20
     - 1
   * - w[i]
     - 0 if P[i] = 0, else the reciprocal step below, saturated at 2^24 - 1
     - 24
     - 2^-16
   * - S[k]
     - sum over cells i of k of ((T[k,i] x w[i]) >> 16)
     - 29
     - 2^-16
   * - C[k]
     - min(2^21 - 1, (a[k] x S[k]) >> 16)
     - 21
     - 1

The fit runs as follows. P is formed from the start amplitudes, then N and D, then the first update. P, D and the update repeat three more times with the new amplitudes (N does not change). P is formed once more from the fourth amplitudes, then w, S and C. The cluster of seed k carries a[k] after the fourth update and C[k]. A seed whose amplitude has fallen to 0 still gives a cluster, with share 0. C[k] cannot in fact reach its clamp (each cell adds at most about E + 4, so C stays below 25 x 65,539), but the clamp and its flag are kept for safety. Its amplitude-saturated flag is set if any of the four updates saturated a[k], and its energy-saturated flag if C[k] or any w[i] of its cells saturated.

Reciprocal step. w[i] approximates E[i] x 2^22 / P[i], that is, the ratio E / P with 16 fraction bits. It is computed as:

1. n = position of the most significant 1 of P (0 to 28).
2. m = P << (15 - n) if n <= 15, else P >> (n - 15). m lies in [2^15, 2^16).
3. j = bits 14:9 of m. y0 = RECIP_TABLE[j] = floor(2^17 x 128 / (128 + 2j + 1)), a 17-bit value.
4. t = m x y0 (33 bits). u = (2^33 - t) >> 16 (at most 18 bits; t never exceeds 2^33).
5. y1 = min(2^17, (y0 x u) >> 16).
6. v = E x y1 (34 bits). w = v << (5 - n) if n <= 5, else v >> (n - 5), then min(w, 2^24 - 1).

With one Newton step from a 64-entry table the relative error of y1 is below 2^-12. The reference model follows these steps bit for bit, and the testbench compares exactly.

The division of the update is exact: a 49-bit dividend by a 36-bit divisor, 20 quotient bits, saturated.

Partition behaviour seen at its ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each event a partition receives 256 beats, then that event's seeds and ``seed_last``, and returns one cluster per seed in seed-index order, then ``clu_last``, then ``evt_free``. Events are answered in arrival order. A partition holds two events at once (cells of the next event arrive while the current one is fitted).

Cluster order at the output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine collects the up to 32 clusters of an event, sorts them as the interface note states and sends them. Events leave in arrival order.

Structure
---------

Spine
~~~~~

- Input stage, one per stream: the port register, the beat counter that enforces 256 beats an event (padding and discarding as the interface note states), the credit counter (two per partition) and the ready logic.
- Row buffer, one ``fakeregfile_64x64`` per quadrant holding the last eight rows, word (row mod 8) x 8 + beat. Each arriving beat (r, b) writes its word and reads word (r-1, b), so a beat costs one read. The word pair serves both comparisons: row r against the row above and row r-1 against the row below. Each cell's partial result against the row above is kept in flops until its row below arrives. Columns 0 and 31 of the buffered rows are also kept in flop arrays, so a neighbouring quadrant's finder never reads this quadrant's macro. After row 31 of an event the finder runs row 31 against zeros.
- Skew rule: a stream may write row r (counted across events) only when the seed finders of its own quadrant and both neighbours have finished row r-6. With eight rows buffered this keeps every row that a finder still needs.
- Seed finder: four cells a beat, one cell behind the stream (the window is cells 4b-2 to 4b+3), so that the cell right of each tested cell is present. The flags against earlier and later neighbours follow the scan order above, and the border units apply the cross-border part of the rule.
- Seed selection: a sorted insertion list of eight per quadrant. After row 31 the list goes to the partition, one seed a cycle, then ``seed_last``. A seed that meets a full list, or a pair that meets a list of seven, raises the quadrant's overflow flag for one cycle. The flag is registered beside the list and set into ERRORS one cycle later, since the register block lies at the far end of the spine.
- Cluster sorter: collects the clusters of an event from all four partitions, sorts them and sends them. It holds two events: one being collected while the previous one drains. ``clu_stall`` is high except for single-cycle grants. It drops for one cycle only when the collecting buffer can take that partition's next event, then stays high for 8 cycles. The round trip through the port registers on both sides is 5 cycles, so one grant lets exactly one burst through, provided the partition starts its burst within 2 cycles of seeing the stall low (the partition does).
- Register block: the register-port side on ``clk_reg``, the registers on ``clk_core``, a toggle handshake between them (below).
- BIST controller: March C- on all 52 macros at once (section "Memory test").
- Clocking and resets: the two clock muxes, four root clock gates for the partition branches, the reset synchronizers and the reset distribution.

Partition
~~~~~~~~~

- Port registers on every input and output.
- Cell banks: four ``fakeregfile_128x64``. Bank = row mod 4; word = parity x 64 + (row / 4) x 8 + beat in row, where parity is the event's buffer (0 or 1). One event is written while the other is read.
- Seed tables: two, chosen by the event's parity, because the next event's seeds can arrive while the current fit runs. The fit reads a registered copy of its table. ``evt_free`` is sent after ``clu_last``, so the two credits bound cells, seeds and results together.
- Slot planner: gives each touched cell one scratch slot and deals the cells to the lanes by load, so that the pair loads of the eight banks stay balanced (each bank takes one update a cycle). It walks the footprints in tiles of 4 x 4 cells, one tile being the same word in all four cell banks, and reads each tile once. A tile's touched cells are ranked by falling pair count (ties to the lower position) and go out in groups of eight, one to each lane, so that the group's heaviest cell goes to the least-loaded lane, the next to the next, and so on. The lane order is formed from the loads as they stand, the group dealt in the cycle before included. No two lanes then differ by more than the largest pair count of a cell (section "Cycle budget").
- Gather: the tile reads hand each touched cell's energy to its lane through an eight-entry queue. The cell's first update in the first pass writes its whole scratch word, the energy with its first product, so gather and the first pass overlap and no clearing sweep is needed.
- Templates: 8 classes x 6 values x 16 bits in flops, written over ``tpl_*``.
- Lanes: LANES = 8 lanes. Lane l owns scratch bank l and works through its cells one by one. It keeps its cells' coordinates and derives each cell's seed mask from the seed table. Each lane has a two-stage pair multiplier (T x a, T x P, T x w) and an auxiliary multiplier of 18 x 17 bits, which forms T x E in the first pass and m x y0 and E x y1 in the share pass. The correction y0 x u is a narrow product, because u lies within 2^16 - 508 to 2^16 + 508 for every mantissa; an assertion in the reciprocal unit checks this on every cell. The reciprocal unit starts a cell every second cycle.
- Passes: each pass A (P) is fused per cell with the pass that follows it (B for D, or the share pass for w and S), since a lane holds every pair of its cells and P[i] is final once that cell's pairs are done. Predictions reach pass B through an eight-entry value queue. Five fused passes, with the seeds' partial sums (per lane and seed) added across lanes in an eight-cycle drain, taken in footprint order so that the next pass can start as soon as the first quotient is back.
- Update divider: one radix-4 divider of ten pipelined stages shared by the eight seeds.
- Cluster output: the cluster registers are loaded as each share is formed, so the next event's fit can start while the previous burst is still going out. BIST collar (a sticky fail flag next to each macro), busy.

Scratch loop
~~~~~~~~~~~~

Each scratch bank takes one read-add-write a cycle. Every pass-A pair after the first of its cell reads the cell's word, adds its product and writes the sum back. The first pair writes its product alone, so the accumulator needs no clearing sweep. A read returns the old word when it meets a write to the same address in the same cycle, and up to three writes of the word can still be in flight when the read is sampled, so the newest of them is forwarded. Because the pairs of a cell follow each other, the newest pass-A write in flight is always to the word being read. The forwarding select is therefore a registered signal, set in the cycle before, and only the multiplexer follows the macro access (218 ps plus the 10% derate of a typical-only view) into the capture register. The loop's sum at a cell's last pair is P for pass B. In the share pass each finished word is read back for the reciprocal unit, in a read cycle reserved a cycle ahead.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step (LANES = 8, 200 pairs)
     - planned cycles
   * - seeds in, planning
     - 12
   * - gather (overlapped with the first pass)
     - 36
   * - 5 fused passes x (2 x ceil(200 / 8) + 8 drain), 6 more in the share pass for the reciprocal
     - 296
   * - 4 updates (8 seeds through the pipelined divider)
     - 64
   * - cluster output (overlapped with the next fit)
     - 8
   * - total
     - 416 (limit 477, 13% margin)

Each lane spends one pair-multiplier slot on the pass-A product and one on the pass-B or share product of each pair, which is the 2 x 25 cycles of a balanced pass. The first pass's T x E products run on the auxiliary multiplier and add no slots. The share pass is longer than the others, because the reciprocal unit takes a cell every second cycle. Pass time is max(ceil(pairs / LANES), largest bank load) plus drain. A pile-up (eight seeds two cells apart) shares cells between seeds, so it has fewer distinct cells but the same pair count, and the planner must still balance it.

Each pair that the busiest lane holds above the mean of 25 adds about nine cycles to the event. A pile-up makes cells with many pairs (up to eight). The planner deals each group's cells in order of pair count, the heaviest to the least-loaded lane, on loads that include the previous group, so no two lanes differ by more than the largest pair count (8) and the busiest lane holds at most the mean plus 7 (32 pairs). On every sequence of the rate measurement below it holds 25 to 27.

The testbench's workload run prints ``FIGURE event_cycles N``. It is the longest interval in core cycles between the first accepted beats of consecutive events, over the ten workload events (eight seeds in every quadrant) offered back to back from an idle block with ``clus_ready`` high. Each stream's intervals are taken between that stream's own first beats, and the figure is the longest over the four streams, so the skew between streams is part of it. From an idle block, the interval before the third event holds the first event's last rows, seed selection, planning and output besides the second event's fit, so the figure measures latency as well as rate. Back to back, the same interval is at most 432 cycles on every sequence of the rate measurement below (run R22-E1). The sign-off limit of 477 (449 in the grade) applies to this figure on the workload case.

.. list-table::
   :header-rows: 1

   * - event_cycles on the partition unit bench (RTL of commit f594f3a, before the planner's repair)
     - LANES = 8
     - LANES = 7
   * - workload
     - 436
     - 467
   * - pile-up
     - 422
     - 463
   * - saturating templates
     - 448
     - 470

The table is the measurement that chose LANES (run record "Choice of LANES"). On the delivered design the top-level testbench's workload run gives 428 cycles at 941 ps (run R13-S1) and 432 cycles at 888 ps (run R22-S2).

The design is also held to a tighter target of its own on the testbench's cases: the workload run and the pile-up run (the spread case's four events, then the pile-up case's nine) take at most 440 cycles, the 437 cycles of the planner before its repair plus three, and 435 cycles in the grade, its 432 at 0.888 ns plus three. The bound holds for these two runs only. The pile-up run begins with spread events, so its pile-ups never meet the second interval from idle. A planner that balances the bank loads worse than the release does, or a drain taken out of footprint order, costs more than that on these cases, so the testbench holds both runs to that bound and such a fault fails the run.

LANES = 7 would meet the limit by 1.5% on the partition bench, before the spine's own stages, and would leave the eighth scratch bank without a lane (or drop it, against the plan's 52 macros). Six lanes cannot hold 200 cells in 6 x 32 scratch words. LANES is therefore 8, the smallest value that meets throughput with the planned memories. The partition is larger than planned at every legal value (section "Size").

Sustained rate
^^^^^^^^^^^^^^

The requirement is a sustained rate: one event every 477 cycles (449 in the 1.125 GHz grade) for every legal event mix. We measure it by offering a sequence of events to an idle block at a fixed period P with ``clus_ready`` high. The first beat of event k is offered on all four streams from cycle k x P, and the event's other beats follow at full rate. An event's lag is the cycle in which the last of the four streams takes the event's first beat, less k x P. The block keeps up with a sequence at period P when every event's lag is at most one cycle, and the shortest such period is the sequence's cost per event. ``make event-rate`` runs this measure in RTL simulation on the sequences below, and every cluster beat of every run is compared with the model.

.. list-table::
   :header-rows: 1

   * - sequences (run R22-E1)
     - events
     - largest lag, offered every 477 / 449 cycles
     - busiest lane, pairs
   * - 2 x 4 and 4 x 2 grids of seeds two cells apart, every row and column phase modulo 4
     - 32 x 10
     - 0 / 0
     - 25 to 27
   * - mixed pile-ups (eight fixed patterns at random origins), lattice pile-ups (eight random points of a 4 x 4 lattice with a step of two cells, 8 sequences), random template set
     - 200
     - 0 / 0
     - 25 to 26
   * - twelve searched dense pile-ups, each repeated
     - 12 x 16
     - 0 / 0
     - 25 to 26

Every sequence keeps up at both periods. The searched pile-ups are the costliest arrangements that a hill-climbing search (``make event-rate-search``) found among arrangements of eight seeds at least two cells apart, the same in every quadrant and event, for a planner that dealt cells without regard to their pair counts (run R13-E2). The same search on the present planner found no arrangement above 412 cycles back to back (run R13-E4). The search is not exhaustive, and the bound of 32 pairs on the busiest lane (section "Cycle budget") does not by itself prove the rate, so the rate for every event mix rests on these measurements.

Latency to the bank write
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - spine input port register captures the beat
   * - 1
     - spine partition-port register
   * - 2
     - partition input port register
   * - 3
     - bank pin register (address, write enable, data); the BIST mux feeds this register
   * - 4
     - the bank samples the write

Four cycles against the limit of five. No logic sits between a macro pin register and the macro's pins; hold buffers may.

Size
----

The plan estimated 25,000 cells per partition and 15,000 in the spine, about 115,000 placed cells in all. The design as built is larger. Figures are from the synthesis of the commits named in the run records (runs P3 and T3), with clock gates inferred.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - planned
   * - ``osd_part`` (each of four)
     - 96,563
     - 22,840
     - 17,355
     - 25,000 in the plan; 200,000 in the sign-off limits
   * - spine (top level's own logic)
     - 32,197
     - 10,765
     -
     - 15,000 in the plan; 30,000 in the sign-off limits
   * - whole design
     - 418,449
     -
     -
     - about 115,000

Most of the partition is in its eight lanes: each has two multipliers, an accumulator per seed for D, N and S, the reciprocal unit and its queues (run record "Partition area and the scratch loop"). The planned 25,000 cells was an estimate made before the lanes were sized. LANES = 8 is the fewest lanes that meet throughput with one lane per scratch bank (section "Cycle budget" and the run record "Choice of LANES"), and three reworks of the lanes (runs P1 to P3) left the partition at 98,327 cells in sign-off's count of the P5 netlist. The planned size is therefore corrected to the design's own: the sign-off limit for the partition is 200,000 cells, twice the built size, in place of the 50,000 (75,000 with the check's allowance) that followed from the estimate. The spine's size is dominated by state that the plan fixes: the cluster sorter's two events of 32 clusters (3,392 bits) and two seed lists per quadrant, which the skew rule needs because an event's last border rows can still be open while the next event finds seeds.

Floorplan
---------

Partition
~~~~~~~~~

The outline is set from synthesis. The cell area, with each flop counted at its scan twin's size, over the starting utilization of 53% gives 32,566 um2 of rows; the macro strip and its halos come on top, and the aspect is held at 1.6:1. The result is 149.2 x 238.7 um, with the long west edge facing the spine (R0) and carrying all 253 signal pins. The four cell banks (8.36 x 33.6 um each) stand in a column flush with the east edge, 134.4 um tall and centred vertically. The eight scratch banks (6.08 x 16.8 um) stand in a second column west of them, also 134.4 um tall, with a 5 um pin channel between the columns. Every macro is R0, so its pins face west toward the lanes, and the cell banks' pins reach the logic on M5 and M6 over the scratch column. Halos are 2.5 um beside and 2 um above and below each column. Placed utilization is 54.8%.

The partition grid has M1 and M2 rails, M5 straps (0.12 um at 2.7 um) and M6 straps (0.288 um at 5.4 um). Over the register files, M5 straps of 0.216 um at 0.8 um cross the macros' M4 supply bars and meet the M6 straps. Supply pins are the M6 straps. Signals use M1 to M6.

The grid over the register files is sized by the partition's 0.5% share of the static drop. Sign-off takes each register file's power from the workload (about 5.6 mW for a scratch bank and 7.1 mW for a cell bank, the Liberty's internal power plus the specification's macro power) and draws it from one point of the macro's supply pins, so the drop collects in the few M4-M5 vias and the short M5 runs near that point. With 0.12 um macro straps at 1.6 um and core straps at 5.4 um the drop was 0.95% at the centre scratch bank; with the grid above it is 0.28% in a replay of the sign-off analysis on the routed partition (run record "Partition sign-off").

Top
~~~

The spine is a vertical strip 30 um wide in the middle, set by two row buffers (8.36 um each) side by side with room for their pin registers on each side. The west partitions ``u_part0`` (north) and ``u_part1`` (south) are mirrored (MY), the east ones ``u_part2`` and ``u_part3`` are R0, so every partition's pin edge faces the spine. With a 2 um margin:

- width = 2 x (2 + 149.2) + 30 = 332.4 um;
- height = 2 x (2 + 238.7) + 8.15 = 489.5 um, rounded to whole rows, with an 8.15 um channel between the two partitions of a side (limit 12 um).

Each quadrant's row buffer stands in the spine beside the middle of its partition, on its own side of the spine's axis with its pins facing the axis. The two buffers of a pair are staggered, the west one just below the partition's middle and the east one just above, 2 um apart, so that no band of the spine loses more than one buffer's width: back to back they left 13 um of the 30 um to the north-south wires, and global routing overflowed at the south pair, which about 990 nets cross (run record "Closure of the top"). A soft placement blockage 2 um deep along each buffer's pin edge leaves room for the wires out of its 142 pins. Top pins enter at the spine's north and south ends. The channels carry no pins, because they have no rows for buffers and a 149 um wire across them breaks the slew limit. Each interface keeps to the end nearest the logic behind it: the streams of quadrants 0 and 2 and the cluster stream at the north end, the streams of quadrants 1 and 3, the register port, clocks, resets and test controls at the south end. Each partition's scan ports follow it, and the spine's chains run from scan_in at the south end to scan_out at the north end.

The top grid has M1/M2 rails and an M5/M6 mesh in the spine, M7 straps (0.544 um at 10.8 um) over the whole die that reach the partitions' M6 straps through vias, and an M8/M9 mesh (2 um at 10 um) for the bump current. Over the row buffers, M5 straps of 0.216 um at 1.6 um cross their M4 supply bars; the partition's register files have them at 0.8 um. With the buffers staggered, the drop at them fell from 2.01% to 1.50% (VSS) in a replay of the sign-off analysis, and the wider pitch leaves M5 over them to the north-south wires. With an M8/M9 mesh of 1.6 um at 20 um and the row buffers' straps at 1.6 um, the top's static drop was 3.73% (VDD) and 4.15% (VSS) at the row buffers, against its 2.5% share (run record "Top clock tree, routing and flat timing"). Bumps stand at most 40 um apart on each rail (117 VDD and 108 VSS on the current die); sign-off takes each as points along 16 um of its M9 strap. Signals use M1 to M7. The M6-M7 vias use a cut pitch of 0.078 um and the M8-M9 vias 0.114 um, because the default arrays break the deck's via spacing.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is a flop near its pin, and the spine's partition-port registers stand beside the partition's pin edge across at most the 30 um spine. A port path outside the partition is then a clock-to-output, a buffer and at most 30 um of wire, about 150 ps at SS. We give each side 35% of the period (329 ps) outside the partition, as input and output delays in the partition's constraints, which leaves room for the clock skew between the spine's tree and the partition's gated branch.

Register handshake and resets
-----------------------------

The register side takes a request at the first edge that samples ``reg_req`` after the previous acknowledge, whatever the state of the core, and registers the access fields, which it holds until the acknowledge. It launches the request by flipping a request toggle once it sees core ready; the core side synchronizes the toggle through two flops, compares it with its last-seen copy, carries out the access and answers with its own toggle, which the register side synchronizes and compares in turn. The fields stay stable while a toggle crosses, because they were registered no later than the launch.

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain, then registered once more before functional use and distributed as a synchronous reset. Only the synchronizer flops use the asynchronous clear; they are bypassed in ``test_mode`` and stay off the scan chains. Each synchronized reset also crosses into the other domain through a plain two-flop synchronizer. Outside the resets the handshake works at any ratio of the two clocks. The rules below assume Tr >= 4 Tc, where Tc and Tr are the ``clk_core`` and ``clk_reg`` periods, that a level crosses a synchronizer in two or three receiving edges, and that each reset lasts at least 4 ``clk_reg`` and 16 ``clk_core`` cycles.

Register-side reset alone:

1. ``reg_reset`` rises at ``clk_reg`` edge A1. The request toggle, taken and pending flags, acknowledge copy, re-arm flag and access fields clear at A2 = A1 + Tr.
2. The core sees the register reset at most three core edges after A1. Its detection is off in that cycle, and its request copy, re-arm flag and acknowledge toggle clear on the next edge. The toggle's fall reaches the core no earlier than A2 + 2 Tc, and the last field capture is by A1 + 4 Tc, which is no later than A2. Nothing is detected that was not requested, and the fields are stable whenever they are captured.
3. On release the earliest new take and launch is one ``clk_reg`` cycle after the third edge of the release; the core has re-armed by then, because its copy and the synchronized toggle have long been 0.
4. A request that the core had not detected is dropped. One that it had detected completes once and is not repeated; its acknowledge is lost. A request that the host still holds after the reset is taken again, so the host drops its request during its own reset.

Core reset alone:

1. ``core_reset`` rises: the core's pipeline and request copy clear, detection goes off and core ready falls. The acknowledge toggle and the read data keep their values, because clearing the toggle here could reach the register side a cycle apart from core ready and look like an acknowledge.
2. Within three ``clk_reg`` edges the register side sees the core reset and abandons the launch, but keeps the taken request and its fields. Before that it may still complete an acknowledge for an access that the core carried out before the reset, with the read data of that access. A request raised after that acknowledge is taken at the next edge, also during the reset.
3. The core clears its acknowledge toggle in the ready window after the release. Each side re-arms only when its own copy and the synchronized toggle are both 0, so a stale toggle is waited out, never taken.
4. The register side launches again only when it sees core ready high, 16 core cycles after the release plus the synchronizer delay. A request held through the reset is then carried out once, with the fields registered at its take edge, and acknowledged once.

Both resets together act as a register reset with the host dropping its request, and the read data clears as well. A core reset too short for ``clk_reg`` to sample leaves the handshake waiting until the register reset; the minimum lengths above exclude it.

Clocking and modes
------------------

``clk_core`` enters a clock mux (``test_mode`` selects ``clk_scan``), then the root tree. Four root clock gates, one per partition branch, stop a partition's clock when it has no event, seeds, template write or BIST work pending and its ``busy`` is low. Every gate enable is also held on while the core reset is asserted and for 16 cycles after its release, so each partition samples its synchronous reset. ``test_mode`` drives each gate's test enable. ``clk_reg`` has its own mux to ``clk_scan`` and a small tree.

The partitions' timing views carry their pin-to-register latency as clock tree paths (about 415 to 440 ps at SS), and the top's tree builder takes it as the insertion delay of each partition's clock pin. The partition branches therefore leave the tree earlier than the spine's registers, so that the port registers on both sides of the spine edge are clocked close together. Flat timing checks the paths across the edge with both levels' parasitics (run record "Top clock tree, routing and flat timing"). The clock mux is never copied, which would put a second tree ahead of it.

The top's latency follows from the floorplan. The clock pins stand at the spine's south end, beside the clock mux, and every register of the spine and every partition pin lies up to 491 um north of them in a strip 30 um wide. A tree of ``BUFx12`` over that strip needs 6 to 16 levels from the root (T21), each 25 to 45 ps at SS with its wire, so the spine's registers are reached about 735 ps after the pin on average and the tree spans 331 to 770 ps. The partitions' clock pins are reached early, at about 340 ps, and the partitions' own trees (415 to 440 ps) bring their registers to the spine's time. The latency at the top's clock pins that the chip sees is given, per corner and from sign-off, in the integration notes.

In shift both muxes pass ``clk_scan``, so the ``clk_reg`` tree and the core tree carry one clock, and the register block's crossings, which the functional modes bound only for setup, meet a hold check. Buffers at the root of the ``clk_reg`` tree bring its registers' mean latency to that of the register block's core-side registers, and the top's repair works on the shift constraints beside the functional ones at both corners. The functional modes, where the two clocks are asynchronous, are not affected.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
     - timed
   * - func
     - test_mode 0, scan_en 0, BIST mux selects off
     - clk_core, clk_reg
     - functional paths
   * - bist
     - test_mode 0, scan_en 0, BIST mux selects on
     - clk_core, clk_reg
     - BIST paths into the macro pin registers and out of the capture registers
   * - shift
     - test_mode 1, scan_en 1
     - clk_scan on both muxes
     - chains

Memory test
-----------

The BIST controller runs March C- on every macro at once: {w0}; up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); {r0}, with solid backgrounds and every mask bit on. In the four read-write elements each address takes two cycles: the read of address a, then its write. The next address is read only after that write, so a coupling fault from the write of a-1 into a is seen by the read of a. The w0 and r0 elements take one cycle an address. One address generator serves each depth class (128, 64 and 32 words); a shorter class finishes each element early and waits for the longest, so the run takes 128 + 4 x 256 + 128 = 1,280 cycles plus the pipeline's fill and drain, against the limit of 2,000.

The commands reach the partitions on a registered bus that carries the cell-bank class and the scratch class side by side. The BIST muxes sit ahead of the macro pin registers. Each macro's read data goes to its functional capture register unchanged, and the compare against the expected background follows that register. Each macro has a sticky fail flag. A run begins only when the block is drained (interface note), and the event state restarts empty after it. One macro's BIST write data can be corrupted on purpose (BIST_CONTROL inject), so that the test of the test sees a flag rise.

A run takes 4 lead-in cycles (the partition clock gates open before the first command), the 1,280 March cycles and 16 drain cycles for the last compare to return: 1,300 cycles. BIST_CYCLES counts from the run's begin (pending to active) to done. The fail flags are cleared at the run's begin and loaded at its end, so they read 0 during a run. The w0 and r0 elements run in ascending order. The BIST run prints ``FIGURE bist_cycles N`` in the testbench, read from BIST_CYCLES. The limit is 1,999.

The BIST muxes sit ahead of the pin registers, so on the functional paths into a macro they share the cycle with the lane-to-bank crossbar, and nothing of the BIST lies between a pin register and its macro, nor between a macro's read-data pins and its capture register. The worst functional setup paths at SS with the BIST muxes present are below, from ``make -f scripts/checks.mk macro-paths`` on sign-off's netlists and extracted parasitics in run S2 (P7 and T22): into the pin registers through the muxes (paths that start at a BIST register, the mux selects, are set aside), from the pin registers into the macro, and out of the macro to its capture register. Times include the propagated clock; the period is 941 ps.

.. list-table::
   :header-rows: 1

   * - register file
     - path
     - slack (ps)
     - worst path
   * - cell bank, ``fakeregfile_128x64``
     - into the pin registers
     - 191.0
     - ``g_lane[6].cell_count[0]`` through the BIST mux to ``pin_read_enable``
   * - cell bank
     - into
     - 441.4
     - ``pin_write_data[59]`` to ``wdata_in[59]``
   * - cell bank
     - out of
     - 636.5
     - ``rdata_out[56]`` to ``capture[56]``
   * - scratch bank, ``fakeregfile_32x46``
     - into the pin registers
     - 98.7
     - ``g_lane[1].x_first`` through the BIST mux to ``pin_write_data[23]``
   * - scratch bank
     - into
     - 258.6
     - ``pin_write_upper`` to ``wmask_in[45]``, through three buffers that drive 16 mask bits
   * - scratch bank
     - out of
     - 518.8
     - ``rdata_out[13]`` through the forwarding mux to ``capture[13]``
   * - row buffer, ``fakeregfile_64x64``
     - into the pin registers
     - 290.0
     - ``g_quadrant[0].u_input.part_data[0]`` through the BIST mux to ``pin_write_data[0]``
   * - row buffer
     - into
     - 162.9
     - ``pin_read_address[1]`` to ``raddr_in[1]``
   * - row buffer
     - out of
     - 550.5
     - ``rdata_out[11]`` to ``word_above[11]``

The tightest, 98.7 ps into a scratch bank's write data, is the lane's own product path through one mux level. Every figure here rests on the register files' typical-only views and is an estimate.

Scan
----

Mux-D scan flops replace the plain flops after the floorplan. Chains are stitched by location after global placement: 16 balanced chains per partition (lengths within one flop) and 8 in the spine. A chain never crosses between the ``clk_core`` and ``clk_reg`` trees without a lockup latch and never ends on a synchronizer's first stage. Macro pin registers and capture registers are on the chains.

Scan test
---------

The block is tested for stuck-at faults through its chains, with patterns that the project's generator makes from the routed netlists of the top and its four partition instances (``dft/``). The same setup holds for every pattern.

- ``test_mode`` is 1 throughout. Both clock muxes pass ``clk_scan``, every clock gate is open through its test enable, and the reset synchronizers are bypassed, so ``rst_core_n`` and ``rst_reg_n`` drive the synchronous reset distribution directly. ``clk_core`` and ``clk_reg`` stay low.
- A load shifts every chain with ``scan_en`` at 1, for as many cycles as the longest chain has flops. The functional inputs are held at their shift values, which are 0 for every input but ``rst_core_n`` and ``rst_reg_n``, held at 1. Shorter chains take their padding bits first, and the padding falls out of ``scan_out``.
- The capture takes two cycles with ``scan_en`` at 0. In the first, the functional inputs take the pattern's values, the resets among them, ``scan_in`` is 0, and the outputs are strobed. The second repeats the inputs and gives one ``clk_scan`` pulse, which every flop captures. A load then starts with one cycle of ``scan_en`` at 1 and no pulse, so that ``scan_en`` changes a whole period ahead of the next edge, as the interface note asks.
- The unload of one pattern overlaps the load of the next. A chain test comes first: 0011 repeated, shifted in and out with no capture.

In capture the register files are black boxes. Their outputs are unknown, and so are the lockup latch's output (it feeds only a scan input) and the four reset synchronizer flops, which are off the chains and bypassed. The generator masks every capture bit and every strobed output whose value can depend on an unknown. The BIST tests the macros themselves (section "Memory test").

Fault model and classes
~~~~~~~~~~~~~~~~~~~~~~~

The faults are stuck-at 0 and stuck-at 1 on every pin of every standard cell of the flat top, the spine and all four partition instances. The written netlists hold no fill, tap or decap cell. The pins of the register files and of the partitions' boundaries are no cell pins and carry no fault. Each cell is modelled as its gates (an ``AO332`` as three ANDs into an OR), and the kit's Liberty function of every cell type in the netlists is checked against the model on every input combination.

Faults are collapsed by equivalence only. Where a gate input's net feeds that gate alone and no observation point, the input's faults equal the output faults that they force: either value through a buffer or an inverter, the controlling value through an AND or OR. Each collapsed fault counts once in the coverage. Every fault takes one class:

.. list-table::
   :header-rows: 1

   * - class
     - code
     - meaning
   * - detected
     - DS
     - a capture pattern detects it in simulation: a known good value and a known, different faulty value at an unmasked capture bit or strobed output
   * - detected
     - DC
     - detected by the chain test: on the shift path (a flop's ``SI`` and ``QN``, the buffers, inverters and lockup latch between flops and ports), on the shift clock's network where it reaches scan flops, a scan enable pin or net stuck at its capture value, or a clock gate's test enable stuck at 0 where the chain test, shifted with the gate following its enable, shows it at ``scan_out``
   * - untestable by structure
     - UT, UO, UR, UC
     - tied to its stuck value (UT); with no path to a scan flop or an output (UO), for example an unused output or a net that ends at register-file inputs; proven untestable by the solver with every input free, the register files' outputs, ``test_mode`` and ``scan_en`` included (UR); on a clock that reaches only register files or non-scan cells (UC)
   * - untestable in the test setup
     - BC, BX
     - testable with every input free, but not with ``test_mode`` at 1 and ``scan_en`` at 0 in capture (BC), or not while the register files' outputs are unknown (BX)
   * - aborted
     - AB
     - the solver reached its conflict limit, or the grader left the fault undecided: a clock gate's test enable stuck at 0 that the chain test, shifted with the gate following its enable, does not show
   * - undetected
     - ND
     - none of the above

Test coverage is the detected faults over all faults less those untestable by structure. Faults untestable in the test setup stay in its denominator. Fault coverage is the detected faults over all faults. Both are counted on collapsed faults, for the spine (the top's own cells), for the partitions (four instances together) and for the whole block.
