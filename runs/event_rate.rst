Sustained event rate
====================

The requirement gives each unit one event every 477 core cycles, and the 1.125 GHz grade one every 449. Until
now the project measured only the testbench's ``event_cycles``: intervals between each stream's own first beats,
over the bench's workload events offered back to back from an idle block. That figure holds latency as well as
rate, and it covers the bench's cases only. These runs measure the rate itself, on release 1.2's sources (the
patched copy, which both grades build), and search for the event mix that costs most.

Measure
-------

The rate bench (``tests/rate/rate_tb.sv``) resets the block, loads the case's threshold and templates, and
offers event k's first beat on all four streams from cycle k x P, the other beats at full rate, with
``clus_ready`` high. An event's lag is the cycle in which the last stream takes its first beat, less k x P. A
sequence keeps up at P when no lag exceeds one cycle. Back to back (P = 0) the bench prints the longest interval
before the third event and the longest from the third event on, each stream's own first beats as in the
testbench. Every cluster beat is compared with the model's, and ERRORS bits 9:0 must read 0 at the end. With
``+loads`` the bench prints the pairs dealt to each lane of partition 0 as its planner finishes an event; this
reaches inside the design and serves the analysis only.

``tests/rate/rate.sh`` runs each sequence back to back and offered every 477 and every 449 cycles, and for a
sequence that falls behind at 449 it bisects the shortest period, from 449 to 600, at which it keeps up: the
sequence's cost per event.

Runs
----

Run R13-E2 is ``make event-rate-search``: hill-climbing searches over arrangements of eight seeds at least two
cells apart within a 12 x 12 window, the same in every quadrant and every event, each scored by the back-to-back
interval from the third event on over six events. A step moves one seed or the origin and is kept when the score
does not fall. The first round (seeds 1 to 12, 500 steps each, from random points of a 4 x 4 lattice with a step
of two cells) ended at 448 to 493 cycles; the second (seeds 13 to 24, from the first round's three best) at 493
to 520. The second round's twelve final arrangements are the searched sequences of the generator
(``model/gen_rate.py``). The first round ran through an earlier form of the make target with the same commands,
the second as the target's commands run on their own. A repeat of the whole target at commit db134a2 (20 min 30 s on 12
cores) gave both rounds' final lists again, line for line.

Run R13-E1 is ``make event-rate`` at commit 1e07a7f on 8 cores, 1 min 58 s; the same table came from db134a2
and c88bae7, whose overload input was 420 cycles in place of 300:

.. code-block:: text

   offered every 300 cycles: fails (ERROR an event was taken 1112 cycles after its offer, limit 1)
   one expected bit flipped: fails (ERROR cluster beat 99: expected 000ff64161120e0c3, got 000ff64161120e0c2)
   sequence            latency interval  lag_477  lag_449 shortest  busiest clusters  verdict
   wide_0_0                423      385        0        0        -       26      320     PASS
   wide_1_1                486      439        0        0        -       32      320     PASS
   lattice_0               459      475        0        0        -       34      640     PASS
   random_templates        396      450        0        0        -       25      585     PASS
   searched_2              531      493        2      422      478       37      512   BEHIND
   searched_5              558      520      407      827      505       40      512   BEHIND
   back to back: longest interval before the third event 558, from the third event on 520
   rate at 477 cycles (941 ps): 12 of 54 sequences fall behind
   rate at 449 cycles (888 ps): 12 of 54 sequences fall behind
   event rate: FAIL

.. list-table::
   :header-rows: 1

   * - sequences
     - events
     - busiest lane (pairs)
     - back to back, from the third event on
     - lag at 477 / 449
     - cost per event
   * - 2 x 4 and 4 x 2 grids, every row and column phase
     - 32 x 10
     - 25 to 32
     - 376 to 439
     - 0 / 0
     - at most 449
   * - mixed pile-ups, 8 lattice sequences, random templates
     - 200
     - 25 to 34
     - 448 to 475
     - 0 / 0
     - at most 449
   * - searched arrangements
     - 12 x 16
     - 37 to 40
     - 493 to 520
     - 2 to 407 / 422 to 827
     - 478 to 505

Every cluster beat of every run equals the model's. Back to back, the per-stream intervals of mixed sequences
reach 475 although the same sequences keep up when offered every 449 cycles: the streams drift apart and close
again, so a single interval is no measure of rate.

Cause
-----

A fit's passes last as long as the busiest lane's pairs, and each pair above the mean of 25 costs about nine
cycles an event (busiest lane 26: 385 cycles back to back; 32: 439; 37: cost 478; 40: cost 505). A lane owns every
pair of its cells, and in a pile-up a cell holds up to eight pairs. The planner deals a tile's touched cells in
groups of eight, one to each lane, with the least-loaded lane taking the group's first cell in position order. The
cells' pair counts play no part, and the lane order is registered, so a group dealt right after another is dealt
on loads without it. In the searched arrangements the heavy cells pile onto one lane: 40 pairs against the mean
of 25. Each sequence is the same event repeated, which is legal input.

Result
------

Release 1.2 and the 1.125 GHz grade miss the sustained-rate requirement for some legal event mixes. Every
pile-up at a fixed pattern, at every row and column phase, keeps up at both periods, but the searched arrangements
cost up to 505 cycles an event, 28 over the limit at 941 ps and 56 over at 888 ps. The search is not exhaustive,
and its second round beat its first, so no bound is known. The repair belongs in the planner. If each group's
cells were dealt in order of pair count, the heaviest to the least-loaded lane, on loads that include the
previous group, then after every group no two lanes would differ by more than the largest pair count (8): with
lanes in rising load and cells in falling pair count, a lower lane gains at least as much as a higher one, and
by at most 8 more. The busiest lane would then hold at most the mean plus 7, 32 pairs, and the 2 x 4 grid at
phase 1, with 32 pairs on its busiest lane, keeps up at 449 cycles. No such change has been made or simulated,
and it would take a new partition layout in both grades.

Release 1.3 candidate
---------------------

The repair is prepared as a source patch, ``eco/release-1.3.patch``, laid out at 941 ps in the run record "Release 1.3 candidate". The planner ranks
a tile's touched cells by falling pair count (ties by position) in place of position order, and the lane order
is formed from the loads as they stand in place of a register, so a group dealt in the cycle after another sees
its pairs. While no lane holds 32 cells, no two lanes then differ by more than eight pairs. The lane order now
feeds the deal in the same cycle, a longer path; in the laid-out partition the worst setup path runs into the
new cell ranks instead (run R13-S1).

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - R13-E3
     - ``make event-rate-1.3`` at 1e07a7f, the 54 sequences above
     - every sequence keeps up at 477 and 449 cycles; busiest lane 25 to 27 pairs; longest back-to-back interval
       432 cycles, before the third event or after it (random templates); every cluster beat equals the model's
   * - R13-E4
     - ``make event-rate-search`` on the candidate's rate bench
     - two rounds of twelve climbers, 20 min 42 s: first round's finals 403 to 412 cycles back to back from the
       third event on, second round's all 412 (release 1.2's search: 520); the costliest arrangement, repeated 16
       times, keeps up when offered every 410 cycles
   * - R13-F1
     - ``signoff run signoff/gemshorn_13.toml --only lock,design,bench,mutants,coverage``
     - SIGNOFF PARTIAL with 5 of 5 checks passing: bench 17 of 17 items, workload 428 cycles (437 in release 1.2),
       BIST 1,300; mutants 30 of 30 caught, control 17 of 20

The three control survivors of R13-F1 are in the spine, which the candidate does not change. Two are run F1's,
explained in the run record "Mutant survivors": the reset value of quadrant 1's ``flush_word``
(``spine_row_buffer.sv`` line 47) and the count-down of partition port 0's ``linger`` (``spine_part_port.sv`` line
121). The third is new: ``last_parity == interior_parity`` stuck at 1 in quadrant 1's seed selection
(``spine_seed_select.sv`` line 79). Read from the code, it would put the border unit's column-31 seed of one
event into the next event's list when it arrives in the same cycle as a single interior seed of the next event.
It stands in release 1.2 too, whose own draw (R12-S2) did not pick it. No run has shown whether the testbench
can reach that cycle, and no test has been added.

Not checked
-----------

- The lane loads are those of partition 0 alone; the four quadrants get the same arrangement.
- The rate runs use the RTL. The netlists were not simulated at rate.
- Sequences that mix the searched arrangements with others, or place them on quadrant borders, were not run.
- The candidate has not been laid out for the 1.125 GHz grade. Its ID register still reads release 1.1's value.
