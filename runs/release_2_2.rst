Release 2.2: the planner's repair in both grades
================================================

Release 2.1 missed the sustained event rate in both grades. The slot planner dealt a tile's cells to the lanes in
position order, whatever each cell's pair count, and from a lane order registered a cycle earlier, so dense
pile-ups put up to 40 pairs on one lane against a mean of 25 and cost 478 to 505 cycles an event (runs R13-E1 and
R13-E2, run record "Sustained event rate"). Release 1.3's patch (``eco/release-1.3.patch``) ranks the cells by
falling pair count and forms the lane order from the loads as they stand. It had been laid out and signed off at
941 ps as a candidate (run record "Release 1.3 candidate").

Release 2.2 delivers the repair in both grades. The copy of the sources patched to release 1.3
(``make eco13-src``) now builds every delivered level: release 1.3 at 941 ps (``osd_part_13``, ``gemshorn_13``)
and the 1.125 GHz grade at 888 ps (``osd_part_1125``, ``gemshorn_1125``). ``make event-rate``, ``make signoff``,
``make release`` and CI run on those levels. Release 1.2's levels (``osd_part``, ``gemshorn_12``) and release 2.1's
grade are no longer built; their scripts stay in the tree and run at commit 544a01c.

Sustained rate
--------------

``make event-rate`` on the delivered sources (run R22-E1, commit a910b3f) passes. Both of its bad inputs fail as
they must, and every sequence keeps up at both periods:

::

    offered every 300 cycles: fails (ERROR an event was taken 626 cycles after its offer, limit 1)
    one expected bit flipped: fails (ERROR cluster beat 99: expected 000ff64161120e0c3, got 000ff64161120e0c2)
    searched_5              414      376        0        0        -       25      512     PASS
    back to back: longest interval before the third event 432, from the third event on 432
    rate at 477 cycles (941 ps): 0 of 54 sequences fall behind
    rate at 449 cycles (888 ps): 0 of 54 sequences fall behind
    event rate: PASS

.. list-table::
   :header-rows: 1

   * - sequences
     - release 2.1, R13-E1: behind at 477 / 449, busiest lane
     - release 2.2, R22-E1: behind at 477 / 449, busiest lane
   * - 32 grids at every phase
     - 0 / 0, up to 32 pairs
     - 0 / 0, 25 to 27 pairs
   * - mixed, lattice and random template sequences (10)
     - 0 / 0
     - 0 / 0, 25 to 26 pairs
   * - twelve searched pile-ups
     - 12 / 12, 37 to 40 pairs, 478 to 505 cycles an event
     - 0 / 0, 25 to 26 pairs

The rows ``event_rate`` and ``event_rate_1125`` left ``tb/pending`` with this run, which is now empty.

Release 1.3 at 941 ps
---------------------

The candidate's levels are what release 1.3 delivers. The make files were reorganized around them and the
comment lines of their constraints changed, which made the partition's stages from synthesis on and the top's
stages run again (run R22-L1, commit a910b3f, 8 threads on cores 0 to 6). Both came out equal to the layouts of
runs R13-T1 and R13-T2: the DEF of each level, the partition's GDS, the routed netlists and SPEF byte for byte, and
the top's GDS apart from its time stamp. The sign-off runs R13-S1 and R13-S3 and the own checks R13-C1 were made on
these layouts, and stand for release 1.3. Since then only comment lines of the two sign-off configurations have
changed.

The speed grade at 888 ps
-------------------------

Both grade levels were laid out again from release 1.3's sources with the grade's scripts, outline, pins and
settings, unchanged (runs R22-G1 and R22-G2, commit a910b3f, 8 threads on cores 7 to 14). The partition took
3 min 45 s from synthesis to the routed netlist, the top about 4 min. A second partition run after a comment change
in the grade's make file gave the same DEF and GDS. The router's figures, setup at SS and hold at FF, with release
2.1's layouts in brackets:

.. list-table::
   :header-rows: 1

   * - level
     - cells (synthesized)
     - cells placed
     - setup (ps)
     - hold (ps)
     - overflow, DRC
   * - ``osd_part_1125`` (G2)
     - 101,522 (98,330)
     - 114,673 (111,962)
     - +20.2 (+23.3)
     - +6.4 (+8.3)
     - 1, 0 (5, 0)
   * - ``gemshorn_1125`` (R12-G2)
     - 32,449 (32,200)
     - 45,434 (45,973)
     - +26.2 (+27.7)
     - +8.3 (+10.1)
     - 0, 0 (0, 0)

The top keeps the grade's list of two delay cells on register-port paths (``flow/gemshorn_1125/hold_delay_pins.txt``).

Hand-off views
--------------

``make grade-handoff`` (run R22-H2) and ``make gemshorn_13-handoff`` (run R22-H1) wrote and checked the views of
both levels of each grade, each from its own make of the top, in ``build/handoff_13`` and ``build/handoff_1125``.
Every check passed, in both: the LEF against the GDS, the Liberty views of SS, TT and FF against flat timing of the
hand-off netlist and SPEF, the written SDC of each mode against the layout's own slack, and the top's copies of the
partition views against the partition's hand-off:

::

    build/handoff_1125/checks/osd_part/liberty_ss.log check_liberty: PASS
    build/handoff_1125/checks/gemshorn/partition_views.log partition views: PASS
    handoff: PASS, views in build/handoff_1125/osd_part and build/handoff_1125/gemshorn
    handoff: PASS, views in build/handoff_13/osd_part and build/handoff_13/gemshorn

The routed floorplan checks of the grade's two levels pass as well (utilization 59.0% of the partition's rows,
channels of 8.14 um, 253 partition pins on the west edge).

Own checks of the grade
-----------------------

The grade's own checks ran as ``scripts/signoff.sh grade-checks`` on cores 3 to 6, from the copy of the sources
patched to release 1.3, beside the partition's sign-off R22-S1 (with a lock of their own, so that they did not wait
for it). All eleven pass, and the two settings steps with them (run R22-C1, ``signoff: 14 passed, 0 failed``):

.. list-table::
   :header-rows: 1

   * - check
     - R22-C1
     - release 2.1's grade, R12-C5
   * - flat timing, func, BIST and shift, SS and FF
     - func SS setup +20.2 ps, SS hold +20.1 ps, FF hold +6.4 ps; shift SS hold +14.5 ps, FF hold +6.4 ps
     - func SS setup +23.3 ps, FF hold +8.3 ps; shift SS hold +2.3 ps
   * - clock tree, SS, from the top's clock port
     - registers 543.6 ps mean, 66.6 ps skew; partition 305.9 ps from its pin
     - 567.2 ps mean, 70.2 ps skew; 288.8 ps
   * - scan shift, 72 chains; chain description
     - 72 of 72, 102,037 flops (partition chains of 1,426); equal to the trace
     - 72 of 72
   * - four-state reset
     - no control output unknown at either level
     - the same
   * - BIST on the netlists, fail flags, structure
     - 1,300 cycles, fault caught; every flag set and clear in two runs; 52 of 52 macros
     - the same
   * - idle standard-cell power
     - 5.2% (8.64 of 164.56 mW at TT)
     - 5.7%
   * - latency to the bank write, SLVT share
     - 4 cycles; spine 1.19%, partition 0.40%, whole 0.47%
     - 4 cycles; 0.83%, 0.49%, 0.52%

``make interval-sweep`` on release 1.3's sources (run R22-I1) gives 425 to 433 cycles at 0.880 to 0.896 ns, 432 at
0.888 ns, within the grade's 449; every bad ``+event_bound`` stops the bench as it must.

Sign-off of the grade
---------------------

R22-S1, the partition's first whole run (``signoff run signoff/osd_part_1125.toml -j 4 --record``, commit
a910b3f, 84 min), failed on mutants alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 5021 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 11 (all): part_sequencer.sv:115: bit 4 of 'seed_row[seed] - 5'd2' stuck at 1, in the logic of u_sequencer.order_key
           note: survivor 28 (all): part_lane.sv:240: 'issue_a & a_fresh' stuck at 0 in 'issue_a & a_fresh & ~pass_five', in the logic of g_lane[5].u_lane.value_reserve
   SIGNOFF FAIL osd_part_1125 (not signed off): 27 passed; failed: mutants

Every other check passed (setup +26.6 ps, hold +6.1 ps, 98.1 mW, bench 432 cycles). Of the six survivors, four are
known: run F1's numerator write outside the drain and lane 7's reciprocal reset, and R13-S1's bits in lane 2's
carry-save tree and lane 6's reciprocal step. Each of the two new ones was applied to a copy of release 1.3's
sources and run through every bench run of the grade's configuration and the rate check (run R22-M1):

- Survivor 11 puts the drain-order key of every seed with a footprint from row 2 to 17 sixteen rows lower, so the
  seeds drain out of footprint order. Every cluster is still right, but the workload's interval grows from 432 to
  441 cycles, which passed the grade's bound of 444. That bound was the grade's 441 at 0.888 ns plus three, set
  before the planner's repair. With release 1.3 the grade gives 432, so the bound is now 435 (commit 6a33c9a).
  The workload and pile-up runs pass with it, and the mutant fails both (441 cycles, more than 435).
- Survivor 28 stops lane 5 from reserving a value-queue entry when it issues a cell's first pass-A pair. Every
  bench run and every rate sequence still passes with every cluster right, and no sequence falls behind, but ten
  rate sequences take 9 to 18 cycles longer in latency or back-to-back interval (``lattice_4``'s interval 385 to
  403). The bench's workload and pile-up runs keep their 432 cycles. No test that the mutants check runs
  sees it, and none has been added.

R22-S2 ran the partition again with the bound of 435 (commit 6a33c9a, same command, 100 min) and gave SIGNOFF PASS
with 28 checks. It drew the same 30 mutants, and survivor 11 is now caught:

.. code-block:: text

   slack setup/func/SS 0.026551 ns (at least 0), u_planner.load[13]$_DFFE_PP_/QN to u_planner.load[9]$_DFFE_PP_/D
   slack hold/func/FF 0.006112 ns (at least 0), u_seeds.column[16]$_DFF_P_/QN to g_lane[2].u_lane.m1_valid$_DFF_P_/SI
   ir drop/VSS 0.39 % (at most 0.5), 2.73 mV at g_lane[3].u_lane.u_scratch.u_regfile.g_32x46.u_macro
   mutants all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   power total 98.12 mW on the run test=workload,case=workload,cases=cases,period_ns=0.888,event_bound=435
   SIGNOFF PASS osd_part_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path now runs between two of the planner's lane loads, +26.6 ps against release 2.1's +31.2 ps
(R12-S3), and hold at FF is +6.1 ps on a scan link (+7.6 ps). The drop is 0.39% (0.39%). Lines are covered in
full and branches at 99.4%. The survivors are run F1's two, R13-S1's two and lane 5's value-queue reservation
above.

R22-S3, the top's whole run (``signoff run signoff/gemshorn_1125.toml -j 8 --record``, commit 6a33c9a, 50 min),
ran alone after R22-S2 and gave SIGNOFF PASS with 29 checks:

.. code-block:: text

   slack setup/func/SS 0.030461 ns (at least 0), u_sorter.staged_key[2]$_DFF_P_/QN to clockgate$_1467/ENA
   slack hold/func/FF 0.008072 ns (at least 0), u_sorter.entry_data[2503]$_DFFE_PP_/QN to u_sorter.entry_data[2293]$_DFFE_PP_/SI
   ir drop/VSS 1.985 % (at most 2.5), 13.9 mV at g_quadrant[3].u_row_buffer.u_macro.g_64x64.u_macro
   mutants all 100 % (at least 85), 30 of 30 caught; control 85 % (at least 70), 17 of 20 caught
   levels build/signoff/osd_part_1125/report.json says PASS
   goals 432 (at most 449), 1300 (at most 1999), 1.6374e+05 (at most 1.638e+05)
   SIGNOFF PASS gemshorn_1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (R12-S3, R12-S4)
     - release 2.2 (R22-S2, R22-S3)
   * - partition setup / hold
     - +31.2 / +7.6 ps
     - +26.6 / +6.1 ps
   * - top setup / hold
     - +25.1 / +2.3 ps
     - +30.5 / +8.1 ps
   * - drop, partition / top (est.)
     - 0.39% / 1.99%
     - 0.39% / 1.99%
   * - power in the workload, TT, partition / top (est.)
     - 98.7 / 440.7 mW
     - 98.1 / 437.7 mW
   * - bench workload interval
     - 441 cycles
     - 432 cycles
   * - mutants caught, partition / top
     - 96.7% / 100%
     - 86.7% / 100%

The top's three control survivors are those of R13-S3: run F1's row-buffer flush word and partition port 0's
linger count, and quadrant 1's seed-select parity compare. With R13-S1 and R13-S3, every delivered level of
release 2.2 has a whole sign-off run with SIGNOFF PASS.

Continuous integration
----------------------

``.ci/run`` ran on a clean clone of commit 6a33c9a with an empty HOME, beside R22-S2 and in a memory group of
16 GB of its own, so that it could not take memory from the sign-off (run R22-CI). Twenty-five steps passed. The
group's limit killed the grade top's function checks in their mutants step, after design, coverage and bench had
passed; that step alone then ran again in the same clone, with 22 GB, and ended SIGNOFF PARTIAL with 4 checks
passed, which CI counts as a pass. Once both sign-offs had ended, ``.ci/run`` ran again alone on a clean clone
of commit c471ee6, with an empty HOME and no memory limit, and printed ``ci: 26 passed, 0 failed`` after 26 minutes
(run R22-CI2). Memory peaked at 36 GB in that run, in its four function checks.

What was not run
----------------

- ``make signoff`` and ``make release`` did not run as one command. Each step above ran alone with the command and
  settings of its chain in ``scripts/signoff.sh``.
- No level of release 2.2 has run under the release bars.
- No stuck-at patterns were made for release 2.2 (``make gemshorn_13-patterns``, ``make grade-patterns``).
- The grade's own checks R22-C1 ran before the grade's bench bound became 435; their workload runs measured 432
  cycles and passed the bound of 444 that they were given.
