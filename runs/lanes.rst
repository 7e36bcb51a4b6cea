Choice of LANES
===============

Both values were synthesized with the project's synthesis script (clock gates inferred) on the RTL of commit f594f3a, and measured on the partition unit bench, which drives ``osd_part`` directly with the model's cases. LANES = 6 cannot hold 200 distinct cells in six 32-word scratch banks (the workload case fails), so it does not meet throughput.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - workload event_cycles
     - pile-up
     - saturating templates
   * - 7
     - 88,338
     - 20,747
     - 467
     - 463
     - 470
   * - 8
     - 96,563
     - 22,840
     - 436
     - 422
     - 448

At LANES = 7 the worst case leaves 7 cycles (1.5%) against the limit of 477 before the spine's own stages are added, and the eighth scratch bank has no lane, so the plan's 52 macros would either carry an unused bank or drop to 51. We keep LANES = 8. Both values are far above the planned 25,000 cells, so the specification states the partition's size as built (section "Size").

The top-level testbench at LANES = 8 gives ``FIGURE event_cycles 437`` (sign-off bench run on commit 70119fe).
