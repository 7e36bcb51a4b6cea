Speed grade 1.125 GHz
=====================

The grade lays out release 1.1's sources afresh at 888 ps as two new levels, ``osd_part_1125`` and
``gemshorn_1125``, with release 1.1's outlines, the partition's pin order and no RTL change. Both levels routed
with positive slack at the first attempt after the clock changes below. The partition's sign-off (run SG2) ends
SIGNOFF OPEN, every open item coming from the locked bench's own interval bound at 0.888 ns. The top's sign-off
was started and stopped unfinished, and ``make signoff`` over four levels has not been run.

Paths at 941 ps that set the plan
---------------------------------

We timed release 1.1's routed partition and top at 941 ps (router extraction, SS) and counted the setup
endpoints that the grade's 53 ps would break, and those within 30 ps more:

.. list-table::
   :header-rows: 1

   * - level
     - under 53 ps
     - under 83 ps
     - groups (worst slack at 941 ps)
   * - partition
     - 110
     - 978
     - amplitude product (+21.8), lane pair multipliers (+30.9), divider (+31.8), reciprocal units (+33.6), drain (+43.3), lane registers, numerator accumulators, slot planner
   * - top
     - 224
     - 827
     - input port registers (+10.7), seed finders (+13.9), seed lists (+17.3), sorter, register block, BIST controller, clock gate enables

These groups are the SLVT plan (``flow/vt_plan.tcl``): only combinational cells on their failing paths are
swapped to SLVT, in rounds, after placement (25 ps margin), after the tree (10 ps) and on the global routes
(5 ps). SLVT is barred from every repair. The top's input port paths also carried seven hold cells (340 ps at
SS) from the shift mode's repair at 941 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - tree latency, SS (estimate)
     - routed setup / hold (ps)
     - cells
     - SLVT
   * - G1
     - partition
     - first layout at 888 ps, RVT tree
     - 421 to 451 ps
     - +16.1 / +5.9
     - 113,190
     - 2.2%
   * - G2
     - partition
     - LVT clock buffers, leaf clusters of 40 sinks within 50 um
     - 283 to 318 ps
     - +23.3 / +8.3
     - 111,962
     - 0.5%
   * - GT1
     - top
     - LVT tree, clocks through the west channel
     - spine 596 ps
     - +28.2 / +8.7
     - 44,733
     - 0.7%
   * - GT2
     - top
     - clock port buffers in rows kept at the channel's die edge
     - spine 562 ps
     - +20.6 / +9.9
     - 47,049
     - 0.8%
   * - GT4
     - top
     - entry rows filled with fixed fillers but at the clock pins while the tree is built
     - spine 518 ps
     - +11.4 / +7.1
     - 46,285
     - 1.0%
   * - GT5
     - top
     - GT4 with the M9 straps and supply pins cut back to the die
     - spine 518 ps
     - +11.4 / +7.1
     - 46,285
     - 1.0%

Slack is the router's extraction at SS (setup) and FF (hold), with 0 router violations in each. G1's tree was
built of ``BUFx12`` RVT in seven levels of 55 to 75 ps each. LVT buffers took 112 ps off (309 to 340 ps), and
clusters of 40 sinks within 50 um another 26 ps. Clusters of 64 within 60 um gave 287 to 315 ps but 66.6 ps of
clock slew at a register (not kept), and SLVT buffers are barred by the plan. The plan swapped 4,983 cells at
placement; sizing after the tree replaced most of them with larger LVT cells, since a resize cannot pick a
barred flavour, and 548 remain.

At the top, release 1.1's clock entered at the south end, reached the clock mux at mid-spine after 162 ps and
the partition pins after 340 ps (T22). GT1 brought the clocks in through the west channel level with the die's
middle. GT2 kept rows at the channel's die edge for the port buffers, but repair and the test control tree put
other cells there and the global route overflowed 87 edges. GT3 fixed our own port buffers there, and the tree
builder then put its root buffer back at the spine, so the clock crossed the channel three times (454 to 770
ps, 132 router violations at the M9 edge from cutting only the pins); it was not kept. GT4 fills the rows with
fixed fillers and opens them at the three clock pins while the tree is built: the mux is reached at 122 ps and
the partition pins at about 207 ps.

Clock insertion after GT5
-------------------------

From ``make grade-checks`` (``scripts/clock_tree.tcl``, flat, both levels with their SPEF, no derates), against
the same script on release 1.1:

.. list-table::
   :header-rows: 1

   * - figure, SS
     - release 1.1
     - grade (G2, GT5)
   * - spine registers, mean from the port
     - 741.7 ps
     - 505.7 ps
   * - partition registers from their pin, mean
     - 405.5 ps
     - 288.4 ps
   * - partition clock pins
     - 325.5 ps
     - 206 to 211 ps
   * - skew over all 102,061 registers
     - 58.0 ps
     - 56.3 ps

What limits it now: the partition's tree (288 ps in six levels), the 134 um from the middle of the die to the
partitions' clock pins, whose place release 1.1's pin order fixes, the 150 um channel crossing and the clock
mux and root gates.

Sign-off and checks
-------------------

Run SG2, ``signoff run signoff/osd_part_1125.toml -j 4 --record`` on G2 (commit bca93da): SIGNOFF OPEN, 24
checks passed, setup +31.2 ps (SS), hold +7.6 ps (FF), power 102.7 mW on the pile-up run, static drop within
0.5%; open: bench, gatesim, coverage and mutants. At 0.888 ns the locked bench's workload run measures 441 core
cycles between events 1 and 2 against its own bound of 440 (release 1.1's 437 plus three). The grade's limit is
449. The RTL bench gives 437 at 0.941 ns, 441 at 0.93, 440 at 0.92, 437 at 0.91, 443 at 0.90, 441 at 0.888, 438 at
0.87 and 443 at 0.85 ns: the interval moves with the clock ratio alone, and the bench cannot be changed. Coverage
and mutants cannot start while an unmutated run fails; a run outside the repository on a copy of the design file
without the workload run gave 29 of 30 mutants caught (control 19 of 20), lines 100% and branches 99.4% at the
partition, and 30 of 30 (18 of 20), 99.8% and 99.6% at the top.

``make grade-checks`` on G2 and GT5 (e2eb942): flat timing PASS in func, BIST and shift (func SS setup +11.4 ps,
FF hold +7.1 ps, boundary +73.2 / +35.2 ps), BIST 1,300 cycles with the flags, reset, structure, scan chain
description, idle power 5.8% (pile-up workload), SLVT 1.04% spine, 0.49% partition, 0.54% whole design,
latency 4 cycles. The scan shift check passed at the partition, and at the top its simulation gave no verdict
within the check's time on a loaded machine; its log, written later, shows all 72 chains right. That check is a
miss until it passes in one run.

Not done: the top's sign-off, ``make signoff`` over the four levels from a clean clone, the grade's hand-off views
(``make grade-handoff``, written but not run on the final layouts) and the release record.
