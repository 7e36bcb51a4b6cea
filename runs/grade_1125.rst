Speed grade 1.125 GHz
=====================

The grade lays out release 1.1's sources afresh at 888 ps as two new levels, ``osd_part_1125`` and
``gemshorn_1125``, with release 1.1's outlines, the partition's pin order and no RTL change. Both levels routed
with positive slack at the first attempt after the clock changes below (runs G2 and GT5). The bench's interval
bound, set at 941 ps, failed at 0.888 ns for a reason of the bench's start-up and not of the design (below), and
now comes from the grade's design files. With it, both levels give SIGNOFF PASS in whole runs with ``--record``
(SG3, SGT1) and under the release bars (SG4, SGT3), and the grade's own checks pass on the same netlists.
``make signoff`` over the four levels from a clean clone has not been run for the grade.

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

Event interval at the grade
---------------------------

The bench holds the workload run's interval to a bound of 440 cycles, release 1.1's 437 plus three, and at
0.888 ns the same RTL measured 441. The bound now comes from ``+event_bound`` (default 440, so releases 1.0
and 1.1 run as before), and the grade's workload and pile-up runs give 444, its 441 plus three. The bench stops
with a fatal error on ``+event_bound=``, a bare ``+event_bound``, ``abc``, ``44x``, ``-3``, ``0``, ``478`` and
``4440``, which ``make interval-sweep`` runs before its sweep.

The interval moves with the period because the core domain sees a different input sequence in core cycles
before the first event, not during it. The bench configures the block over the register port after the core
reset, and the writes take a fixed time on the 10 ns ``clk_reg``, so the first beat is accepted a number of core
cycles after the core reset that depends on the period (2,805 at 0.888 ns, 2,830 at 0.880 ns). From the core
reset on, the cluster sorter's stall to each partition drops for one cycle in every nine (``HOLD_OFF`` of 8 in
``spine_cluster_sorter``), also while no event is in flight. A partition whose fit has ended waits for the next
drop before its clusters leave, so event 0's ``clu_last``, the credit it returns and the first beat of event 2
come 0 to 8 cycles later depending on that count modulo 9. We traced the four partitions' ports at every
period of the sweep: the interval is a function of the count modulo 9 alone, and every residue occurs.

.. list-table::
   :header-rows: 1

   * - core cycles from the core reset to the first beat, modulo 9
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - longest interval (events 1 to 2, stream 0)
     - 438
     - 437
     - 436
     - 444
     - 443
     - 442
     - 441
     - 440
     - 439

``make interval-sweep`` runs the RTL workload at 0.880 to 0.896 ns in 1 ps steps with the grade's limit of 449
as the bound (commit bbd4a05):

.. list-table::
   :header-rows: 1

   * - period (ns)
     - 0.880
     - 0.881
     - 0.882
     - 0.883
     - 0.884
     - 0.885
     - 0.886
     - 0.887
     - 0.888
   * - event_cycles
     - 443
     - 437
     - 440
     - 443
     - 438
     - 441
     - 444
     - 439
     - 441

.. list-table::
   :header-rows: 1

   * - period (ns)
     - 0.889
     - 0.890
     - 0.891
     - 0.892
     - 0.893
     - 0.894
     - 0.895
     - 0.896
   * - event_cycles
     - 444
     - 438
     - 442
     - 436
     - 439
     - 442
     - 437
     - 439

Every run passed. The worst is 444 cycles (0.886 and 0.889 ns), within the grade's limit of 449 and equal to the
bound of the grade's runs, which run at 0.888 ns. Since all nine phases occur in the sweep, 444 is the worst
this workload gives at any period near the grade's. With ``SWEEP_LIMIT=440`` the same sweep fails.

``git diff 7c24921 -- tb/gemshorn_tb.sv tb/README.rst tests/cases`` shows the bound and its note alone. The rest
of ``tb/`` and ``tests/`` differs from that commit by ``tb/pending`` and by the project's own checks (the netlist
checks' core period, the survivor checks and this sweep).

Sign-off and checks
-------------------

SG2, the partition's first whole run (bca93da, on G2), ended SIGNOFF OPEN with 24 checks passed: setup +31.2 ps
(SS), hold +7.6 ps (FF), static drop within 0.5%, and the workload run failing the bench's bound of 440 at 441,
which failed bench and gatesim and kept coverage and mutants from starting.

After the bound change, each level ran whole twice on the same layouts (G2 and GT5). The ``--record`` runs wrote
the grade's rows of ``runs/signoff.csv``, and the release runs compared their figures with those rows. The top's
levels check read the partition's ``--record`` run.

.. list-table::
   :header-rows: 1

   * - run
     - level, commit, options
     - verdict
     - time
   * - SG3
     - partition, d2b9a86, ``-j 4 --record``
     - SIGNOFF PASS, 28 checks
     - 72 min
   * - SGT1
     - top, b1cc219, ``-j 4 --record``
     - SIGNOFF PASS, 29 checks
     - 102 min, beside a CI rehearsal and SG4
   * - SG4
     - partition, b1cc219, ``-j 4 --release``
     - SIGNOFF PASS, 29 checks, record 16 of 16
     - 76 min, beside SGT2
   * - SGT2
     - top, 8706eb2, ``-j 4 --release``
     - no verdict: the disk filled during DRC
     - 65 min
   * - SG5
     - partition, 8706eb2, ``-j 4 --release``
     - no verdict: the disk filled
     - stopped
   * - SGT3
     - top, 8706eb2, ``-j 6 --release``
     - SIGNOFF PASS, 30 checks, record 17 of 17
     - 62 min

The layouts and the grade's sources are the same in every run. The commits differ only in documents, the
recorded figures and the own checks' scripts (the scan check's lock and the hand-off's SPEF). b1cc219 and
8706eb2 differ by the top's rows of ``runs/signoff.csv`` alone.

SGT2 passed every check up to DRC, including record (17 of 17), when the build disk filled. The DRC deck stopped
on one window with no output, which the command reports as an error, and the report could not be written. SG5,
a second release run of the partition started on 8706eb2, and a second round of ``make grade-checks`` stopped on
the same full disk (five steps failed on writes). We removed old work folders outside the repository (about
50 GB) and ran the top again as SGT3.

.. list-table::
   :header-rows: 1

   * - figure
     - partition (SG3)
     - top (SGT1)
   * - setup, func, SS
     - +31.2 ps (``u_update.u_divider``)
     - +19.0 ps (``cell3_data[56]`` to its port register)
   * - hold, FF
     - +7.6 ps
     - +6.9 ps
   * - ``event_cycles``, RTL bench at 0.888 ns
     - 441 (limit 449)
     - 441 (limit 449)
   * - BIST cycles
     - 1,300
     - 1,300
   * - coverage, lines / branches
     - 100% / 99.4%
     - 99.8% / 99.6%
   * - mutants caught (control)
     - 29 of 30, 96.7% (19 of 20)
     - 30 of 30, 100% (18 of 20)
   * - power, workload run, TT
     - 98.7 mW (est.)
     - 440.5 mW, of which 427.9 mW macros (est.)
   * - static drop, VDD / VSS
     - 0.34% / 0.39% (limit 0.5%, est.)
     - 1.69% / 1.96% (limit 2.5%, est.); with the partition's, 2.03% / 2.35%
   * - clock port skew, SS
     -
     - 17.7 ps at the core clock's 339 port registers (limit 44.4 ps)
   * - cells at all levels
     - 98,158 (synthesized)
     - 424,528

The partition's power fell from SG2's 102.7 mW (pile-up run) to 98.7 mW on the workload run.

``make grade-checks`` on G2 and GT5, 14 steps, all passed on d2b9a86 and again on 8706eb2 with the same figures:

- flat timing in func, BIST and shift with both SPEFs: func SS setup +11.4 ps, FF hold +7.1 ps, boundary
  +73.2 / +35.2 ps;
- scan shift through all 72 chains at the shift period: the partition in 34 s and the top in 163 s;
- BIST 1,300 cycles on the routed netlists, every fail flag set and cleared, no BIST logic on the macros' pin
  paths;
- four-state reset, scan chain description, latency 4 cycles;
- idle power 5.6% of the workload run's standard-cell power (SG2's check took the pile-up run: 5.8%);
- SLVT 1.04% spine, 0.49% partition, 0.54% whole design;
- insertion delay and skew as in the table above.

``make grade-handoff`` on the same layouts passed every check of both levels. Its first run failed the views
check: the top's copies of the partition's Liberty views, written from the routed stage's SPEF, differed from the
hand-off's in a few table entries by 0.01 ps, because the hand-off extracted the saved database a second time,
which numbers the instances differently. The hand-off now takes the routed stage's SPEF.

The top's scan shift check had given no verdict in SG2's round of checks, 172 s into its simulation, with its
log missing. The simulation needs 163 to 204 s and the limit was 3,600 s, so this was no time-out. Each level's
folder is emptied before its simulation starts, and a second run on the same folder would have removed the log.
We did not find which run that was. The check now locks its output folder, so a second run fails at once (seen
on a second run started three seconds after a first), builds its simulation on the cores it is given, and has
a limit of 900 s.

Not run: ``make signoff`` over four levels from a clean clone, and ``make release`` with the release 2.0 record.
