Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no part in it. Each finding below is a case that broke the plan as it then stood. The specification and interface note carry the fixes. The last column names the testbench run (``+test=NAME``) or flow run that covers the case. Rows R21 and on were found in the layout's closure, the hand-off checks and the rate measurement, not in a review round, and are kept here with their runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Three row-buffer reads per beat plus border reads gave 750 to 950 reads per event on one read port, against 477 cycles.
     - high
     - One read per beat, of word (r-1, b). Flags against the row above and the border columns 0 and 31 are kept in flops.
     - ``workload`` (event_cycles at most 477); ``borders`` (seeds on phi borders against the model)
   * - R2
     - Ten rows of skew around the ring let quadrant 0 overwrite rows that quadrant 1's finder still needed.
     - high
     - A stream writes row r only when its own and both neighbouring finders have finished row r-6.
     - ``borders`` with stream 2 paused mid-event
   * - R3
     - Gather wrote only the energy field, so pass A added onto stale accumulators.
     - high
     - Gather writes the whole scratch word with a zero accumulator, and a first-touch bit turns the first update of each cell in a pass A into a write.
     - ``workload`` and ``mixed`` (back-to-back events with different seeds); mutants on the first-touch bit
   * - R4
     - The share pass needs E/P for up to 200 cells, and the one shared divider made the event 605 cycles or more.
     - high
     - A pipelined reciprocal unit in each lane, bit-exact as the specification's reciprocal step.
     - ``workload`` (event_cycles); shares compared exactly with the model
   * - R5
     - The root clock gate was off after reset, so a partition never saw its synchronous reset. In shift the gate enables shifted and stopped clocks at random.
     - high
     - Gate enables held on during the core reset and 16 cycles after it, ready low until then, ``test_mode`` on every gate's test enable, ``busy`` high until output and credit flops are idle.
     - ``reset_both``; the four-state reset simulation; the scan shift simulation
   * - R6
     - A core reset mid-event: beat 0 of the next event was taken while a partition still held its reset.
     - high
     - Covered by the R5 window and ready staying low until it ends.
     - ``reset_core`` (beat offered in the first cycle of ready)
   * - R7
     - One reset alone repeated, lost or invented a register transfer across the toggle handshake.
     - high
     - Each reset crosses into the other domain; either clears the handshake on both sides; no acknowledge while core ready is low; minimum reset lengths cover both synchronizers.
     - ``reset_core``, ``reset_reg``, ``reset_both``
   * - R8
     - Without flow control on the seed port, event n+1's seeds overwrote event n's table, certainly with ``clus_ready`` low.
     - high
     - Two seed tables chosen by event parity; ``evt_free`` after ``clu_last``.
     - ``backpressure``
   * - R9
     - BIST started mid-event overwrote scratch, banks and row buffers, and emitted clusters of BIST data.
     - high
     - The start waits until the block is drained; the event state restarts empty after the run.
     - ``bist_traffic``
   * - R10
     - One BIST command a cycle could not test the 128-word and 32-word macros in parallel.
     - medium
     - The bus carries the cell-bank and scratch commands side by side.
     - ``bist`` (bist_cycles, per-macro readback, injected fault)
   * - R11
     - Gather was under-budgeted (32 reads on one bank in a pile-up); below 8 lanes the event did not fit.
     - medium
     - Budget recomputed; passes fused per cell; LANES chosen among values that meet throughput.
     - ``pileup``
   * - R12
     - Macro inputs need 50 ps of hold at every corner, above a flop's clock-to-output at FF.
     - medium
     - Hold buffers allowed between pin register and macro pin; area reserved.
     - fast-corner hold at partition sign-off and in flat timing
   * - R13
     - Twelve macros in one stack did not fit the partition edge, and halos were left out.
     - medium
     - Two macro columns with a 5 um pin channel; outline about 87 x 139 um.
     - the placed-floorplan check in CI
   * - R14
     - The top's M8/M9 mesh was estimated at 2.4 to 2.8% drop against a 2.0% share.
     - medium
     - Split 0.5% partition and 2.5% top; bumps no more than 40 um apart, given as pad-wide sources.
     - IR drop at both levels in sign-off
   * - R15
     - Overlapping the read of a with the write of a-1 is not March C-: a coupling fault from a-1 into a is hidden by the next write.
     - high
     - Two cycles per address in the four read-write elements; the next address is read only after the write. About 1,300 cycles.
     - ``bist`` (cycle count); the BIST bench of the control unit benches (six coupling faults)
   * - R16
     - One multiplier per lane cannot do T x a, T x E and T x P in the first pass, nor the Newton step and E/P in the share pass, within the budget.
     - high
     - Each lane has a second multiplier for T x E and a reciprocal unit with its own multipliers; the lane multiplier does one pass-A and one pass-B or share product per pair.
     - ``workload`` (event_cycles)
   * - R17
     - A BIST start during traffic could hang the ring: streams closed at different events, and the skew rule then blocked them all.
     - high
     - All four streams take beats through the end of the newest event any stream had begun at the start request, then close.
     - ``bist_traffic``
   * - R18
     - A register-side reset alone could repeat a held write in the core when the cleared toggle and the cleared last-seen copy crossed at different times.
     - high
     - Detection on the receiving side is turned off before the sending toggle can clear, and on again only once both copies are 0; resets pass two plain flops before use.
     - ``reset_reg``; the register bench of the control unit benches (each reset in every phase of a transfer, randomized synchronizer delay)
   * - R19
     - A misplaced last flag hung the ring or shifted every later event.
     - high
     - The spine ends every event at beat 255: an early last is padded with zeros, a missing last discards through the next last; the partition sees only the corrected last.
     - ``errors``
   * - R20
     - Equal energies across a quadrant border had no defined order, so both cells or neither could become seeds.
     - medium
     - One total scan order over all cells, (row, quadrant, column), on every border including quadrants 3 and 0.
     - ``borders``; the model's own test of the tie
   * - R21
     - Inside the hardened partition the register files have no layout at the top, so each M4-M5 grid via on their 96 nm supply bars stood alone at an even multiple of the M4 width: 3,629 markers of M4.W.3 in the top's stream.
     - high
     - The partition's vias on the bars have one cut row and 72 nm of M4, legal alone and inside the bar.
     - S2 sign-off, drc; run record "Closure of the top"
   * - R22
     - ``scan_en`` and ``test_mode`` are constant in every mode, so the layout's timer never saw their slew, and the tree stage's sizing took their tree buffers down to hold cells: 451 ps at SS against 320.
     - high
     - Both trees are built whole, span-bounded with repeaters from the port, and kept from repair; ``test_mode``'s after the clock tree, which moves the clock gates.
     - S2 sign-off, electrical; ``scripts/static_tree_report.tcl``
   * - R23
     - Two row buffers back to back took 16.7 um of the 30 um spine where about 990 nets cross at the south end; global routing overflowed 659 gcell edges and a clock subtree detoured 348 um, which skewed it by 161 ps and padded scan links with hold cells that then missed functional setup.
     - high
     - Each pair is staggered about its partition's middle with pins facing the axis; the row buffers' M5 straps are at 1.6 um.
     - T15 to T22 (overflow 0 to 1); S2 sign-off, slack and ir
   * - R24
     - Hold cells that shift puts behind a partition's chain on the top's scan outputs cost functional setup at the outputs' 35% budget (-5.1 ps, T16), though the outputs carry no functional data.
     - medium
     - Outside shift the scan outputs keep the whole cycle; shift times them at the tester's share.
     - T17 to T22; S2 sign-off, slack and sdc
   * - R25
     - The router writes no congestion report when nothing overflows, and the flow counted a stale one: T19 was logged at 659 edges with none.
     - low
     - The route stage writes an empty report before each global route.
     - T19's route log
   * - R26
     - The slot planner deals a tile's cells to the lanes in position order, one a lane, whatever each cell's pair count, so dense pile-ups put up to 40 pairs on one lane against a mean of 25 and cost up to 505 cycles an event, over both grades' rate.
     - high
     - Release 1.3's planner gives each group's heaviest cells to the least-loaded lanes, on loads that include the previous group, which bounds the busiest lane at 32 pairs; both grades are laid out from it.
     - ``make event-rate`` on the delivered sources (R22-E1, every sequence keeps up at 477 and 449 cycles); the searches R13-E2 and R13-E4; sign-off of every level (R13-S1, R13-S3, R22-S2, R22-S3)
