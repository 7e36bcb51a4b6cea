First synthesis of both levels (P1, T1)
=======================================

The first full-size RTL was synthesized at both levels with the SS libraries (RVT and LVT) and taken through floorplan, power grid, scan swap, placement and stitching.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - plan
   * - osd_part
     - 152,722
     - 34,027
     - 25,000
   * - gemshorn (spine only, partitions as black boxes)
     - 53,548
     - 11,879
     - 15,000

The partition was six times its planned size, which set an outline of 177.3 x 283.8 um against the plan's 87 x 139 um, and the top die grew to 390.6 x 582.9 um. The registers sat in the lanes: 4,608 in the stored pair lists and 5,904 in the reciprocal units, with one enable multiplexer in front of nearly every flop (16,884 AO32 cells), because the kit has no enable flop.

Worst placed paths (SS, ideal clocks)::

   -54.9  21  u_sequencer.fit_parity -> u_sequencer.drain_order[17]
   -34.8  13  g_lane[7].u_lane.u_reciprocal.energy[82] -> u_reciprocal.u_energy.reduced_q[16]
   -33.4  19  u_update.u_divider.divisor[72] -> remainder[174]
  -102.5  18  u_sorter.cluster_out -> u_regs.clusters_out_count[31]          (top)
   -72.7  17  u_event_control.row_limit[21] -> g_quadrant[2].u_input.cell_ready (top)

Diagnosis: the size came from the lanes' five multipliers, stored pair lists and carry-save pipelines that registered both vectors, and from the missing clock gates. The top's misses were wire delay along a 580 um spine on paths of 17 to 21 levels.

Fixes that followed: clock-gate inference in synthesis (clock_gating), the lane rework (partition_area), and the spine rework (top_placement).
