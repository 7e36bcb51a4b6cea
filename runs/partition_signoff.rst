Partition sign-off (P4, P5)
===========================

P4 is the routed partition of commit 9ac557c, rebuilt from a clean build folder; it came out exactly as
before (SS setup +15.7 ps, FF hold +7.5 ps, 112,526 cells, router violations 0). Its sign-off failed the
static drop:

::

   FAIL  ir           0 of 2 items passed, 1631 s
           fail drop/VDD: 0.953 % (at most 0.5), 6.67 mV at g_lane[4].u_lane.u_scratch.u_regfile.g_32x46.u_macro (133.288, 128.256)
           fail drop/VSS: 0.93 % (at most 0.5), 6.51 mV at g_lane[3].u_lane.u_scratch.u_regfile.g_32x46.u_macro (133.288, 110.688)
           note: static, with ideal supplies: VDD over its 135 pin shapes on M6; VSS over its 135 pin shapes on M6

Cause
-----

Sign-off feeds the partition over all of its M6 straps, so the drop is what lies between an M6 strap and a
load. The eight worst nodes were the eight scratch banks, each at the one node where the analysis draws the
macro's power. That power is the workload's: 5.57 mW for a scratch bank and 7.06 mW for a cell bank (the
Liberty's internal power plus the specification's macro power), 72.8 of the partition's 95.1 mW. We replayed
the sign-off analysis on the routed database with the same resistances and instance powers, once with the
macros' power alone and once with the cells' alone:

.. list-table::
   :header-rows: 1

   * - loads
     - worst drop
     - where
   * - all (sign-off's figure)
     - 6.67 mV
     - scratch bank 4
   * - register files only
     - 6.67 mV
     - scratch bank 4
   * - standard cells only
     - 3.05 mV
     - row ends beside the scratch column (x 127 um), where the register files' clock buffers and hold buffers sit

So the register files' own current, through the few M4-M5 vias near the feed point and 2 to 3 um of 0.12 um
M5 strap to the next M6 strap, set the figure, and the row ends next to the halo came second.

Fix
---

Grid variants on the same partition (replay of the sign-off analysis, VDD):

.. list-table::
   :header-rows: 1

   * - macro-grid M5 straps
     - core M5 straps
     - M6 straps
     - worst drop
   * - 0.12 um at 1.6 um (P4)
     - 0.12 um at 5.4 um
     - 0.288 um at 5.4 um
     - 0.95%
   * - 0.216 um at 0.8 um
     - 0.12 um at 5.4 um
     - 0.288 um at 5.4 um
     - 0.44%
   * - 0.216 um at 0.8 um
     - 0.12 um at 5.4 um
     - 0.288 um at 2.7 um
     - 0.44%
   * - 0.216 um at 0.8 um (P5)
     - 0.12 um at 2.7 um
     - 0.288 um at 5.4 um
     - 0.28%
   * - 0.216 um at 0.8 um
     - 0.12 um at 2.7 um
     - 0.288 um at 2.7 um
     - 0.25%

Denser M6 bought little once the macro straps were wide, and would have cost a tenth of the M6 tracks that
the cell banks' signals use across the scratch column, so P5 keeps M6 at 5.4 um. Routing stayed clean.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - SS setup (ps)
     - FF hold (ps)
     - overflow before detailed route
     - router violations
     - cells
     - static drop
   * - P4
     - 9ac557c
     - +15.7
     - +7.5
     - 4
     - 0
     - 112,526
     - 0.953% VDD, 0.93% VSS
   * - P5
     - 55eec1e
     - +23.7
     - +7.5
     - 10
     - 0
     - 112,655
     - 0.28% VDD, 0.35% VSS (sign-off)

P5's whole sign-off run (build/signoff/osd_part, 8792c28 with the same layout) is summarized in the run
table; its excerpts are in the record "Sign-off excerpts".

Not done here: the drop of the cell rows alone was not reduced further, and current density is not judged by
sign-off or by any check of ours.
