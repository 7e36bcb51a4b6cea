Partition area and the scratch loop (P3)
========================================

The partition was reworked in two passes to cut area while staying bit-exact with the model.

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - flops
     - workload event_cycles (partition bench)
   * - start (P1 RTL, no clock gates)
     - 154,185
     - 34,027
     - 427
   * - two multipliers a lane, coordinates instead of pair lists, queue cuts
     - 97,550
     - 22,271
     - 432
   * - scratch read-add-write loop restored, timing fixes (P3, with clock gates)
     - 96,563
     - 22,840
     - 436

The first pass had replaced the scratch read-add-write loop by a lane register, because a cell's pairs follow each other in its lane. That departed from the plan, which keeps the predicted energy in the scratch macros, so the loop was restored in the second pass with forwarding from up to three writes in flight. Its select is a register set the cycle before, so only the multiplexer follows the macro access.

Placed at SS (P3)::

   worst slack -24.1 ps  tns -112.2 ps
   pass outline 149.20 x 238.68 um, aspect 1.600
   pass utilization 54.8% of 32561 um2 of rows
   pass scan: 16 chains of 1427 to 1428 flops, all 22840 scan flops

The partition is still 96,563 cells against the specification's planned 50,000 (sign-off ceiling 75,000). Where the area is now (a run with hierarchy kept, 102.8k): lane logic 29.8k, reciprocal units 15.0k, carry-save trees 12.6k, accumulators 12.0k, multipliers 7.4k, planner 6.4k, divider 6.3k. The miss is listed in signoff/pending.

LANES = 7, synthesized the same way, is in the run record "Choice of LANES"; its throughput is too close to the limit.

Not checked in this run: hold (no clock tree), routing, and the 13 slew violations of the placed report, which repair after placement would take.
