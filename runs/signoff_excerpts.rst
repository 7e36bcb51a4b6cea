Sign-off excerpts
=================

Short excerpts of the whole sign-off runs of each level, from the command's own output. The full reports are
written to ``build/signoff/LEVEL/report.json`` by ``make signoff`` and are not kept in the repository.

Run R3: make release-1.1 of 9f93d59, release 2.0's first chain
----------------------------------------------------------------

Releases 1.0 and 1.1 from a clean clone with an empty build folder, beside R4 (run record "Release 2.0"). The
layouts equal R2's, and every figure equals R2's but the RTL simulation time and the mutant scores.

Partition (``signoff run signoff/osd_part.toml -j 4 --release``), 4,314 s::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  size         2 of 2 items passed, 32 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 81 s
   PASS  placement    4 of 4 items passed, 130 s
   PASS  crossings    4 of 4 items passed, 237 s
   PASS  grid         7 of 7 items passed, 239 s
   PASS  bench        14 of 14 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 470 s
   PASS  equiv        6 of 6 items passed, 485 s
   PASS  rtl          6 of 6 items passed, 838 s
   PASS  coverage     3 of 3 items passed, 915 s
   PASS  macros       11 of 11 items passed, 1906 s
   PASS  parasitics   3 of 3 items passed, 2191 s
   PASS  electrical   19 of 19 items passed, 2191 s
   PASS  corners      14 of 14 items passed, 2197 s
   PASS  slack        54 of 54 items passed, 2198 s
   PASS  power        3 of 3 items passed, 2296 s
   PASS  ir           2 of 2 items passed, 3524 s
   PASS  routing      6 of 6 items passed, 3768 s
   PASS  gatesim      22 of 22 items passed, 3800 s
   PASS  exceptions   3 of 3 items passed, 3944 s
   PASS  constrained  26 of 26 items passed, 3945 s
   PASS  clocks       15 of 15 items passed, 3946 s
   PASS  sdc          29 of 29 items passed, 3946 s
   PASS  drc          3 of 3 items passed, 4101 s
   PASS  mutants      2 of 2 items passed, 4298 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_event_cycles=437 bench_bist_cycles=1300 synth_cells=98448 die_area_um2=35849 core_area_um2=35849 cell_area_um2=19016 wire_length_um=7.8666e+05 power_mw=95.035 period_ns=0.941 setup_slack_ns=0.029723 hold_slack_ns=0.006603 timed_endpoints=1.4748e+05 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS osd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top with the ECO (``signoff run signoff/gemshorn_eco.toml -j 4 --release``), 4,759 s::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  frozen       6 of 6 items passed, 153 s
   PASS  design       14 of 14 items passed, 159 s
   PASS  grid         7 of 7 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 626 s
   PASS  crossings    8 of 8 items passed, 670 s
   PASS  rtl          6 of 6 items passed, 811 s
   PASS  electrical   19 of 19 items passed, 819 s
   PASS  parasitics   3 of 3 items passed, 821 s
   PASS  slack        63 of 63 items passed, 828 s
   PASS  corners      14 of 14 items passed, 828 s
   PASS  macros       11 of 11 items passed, 881 s
   PASS  lvs          7 of 7 items passed, 922 s
   PASS  coverage     3 of 3 items passed, 1011 s
   PASS  power        5 of 5 items passed, 1048 s
   PASS  routing      6 of 6 items passed, 1147 s
   PASS  bench        17 of 17 items passed, 1148 s
   PASS  ir           2 of 2 items passed, 1382 s
   PASS  gatesim      24 of 24 items passed, 1966 s
   PASS  constrained  26 of 26 items passed, 2439 s
   PASS  clocks       21 of 21 items passed, 2439 s
   PASS  exceptions   3 of 3 items passed, 2440 s
   PASS  sdc          31 of 31 items passed, 2440 s
   PASS  mutants      2 of 2 items passed, 3032 s
   PASS  drc          3 of 3 items passed, 4750 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_event_cycles=437 bench_bist_cycles=1300 synth_cells=32143 die_area_um2=1.6374e+05 core_area_um2=14693 cell_area_um2=7919.9 wire_length_um=4.5333e+05 power_mw=423.13 period_ns=0.941 setup_slack_ns=0.026631 hold_slack_ns=0.007562 timed_endpoints=72562 exceptions=17 excepted_endpoints=304 max_delays_ns=10.941
   SIGNOFF PASS gemshorn_eco: 31 passed; not applicable: antenna, rebuilt, faults

Run R4: make release-grade of 9f93d59, release 2.0's grade chain
----------------------------------------------------------------

The grade's chain of ``make release`` from a clean clone with an empty build folder (run record "Release 2.0").
It rebuilt G2 and GT5 to the same DEF, and both sign-offs gave the figures of SG4 and SGT3.

Partition (``signoff run signoff/osd_part_1125.toml -j 4 --release``), 4,656 s::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  grid         7 of 7 items passed, 227 s
   PASS  lvs          7 of 7 items passed, 550 s
   PASS  crossings    4 of 4 items passed, 561 s
   PASS  rtl          6 of 6 items passed, 1331 s
   PASS  equiv        6 of 6 items passed, 1804 s
   PASS  coverage     3 of 3 items passed, 1808 s
   PASS  parasitics   3 of 3 items passed, 2069 s
   PASS  electrical   19 of 19 items passed, 2069 s
   PASS  slack        54 of 54 items passed, 2077 s
   PASS  corners      14 of 14 items passed, 2077 s
   PASS  macros       11 of 11 items passed, 2347 s
   PASS  bench        15 of 15 items passed, 2420 s
   PASS  power        3 of 3 items passed, 2555 s
   PASS  exceptions   3 of 3 items passed, 3665 s
   PASS  constrained  26 of 26 items passed, 3666 s
   PASS  clocks       15 of 15 items passed, 3667 s
   PASS  sdc          29 of 29 items passed, 3667 s
   PASS  routing      6 of 6 items passed, 3696 s
   PASS  ir           2 of 2 items passed, 3827 s
   PASS  gatesim      24 of 24 items passed, 4298 s
   PASS  drc          3 of 3 items passed, 4350 s
   PASS  mutants      2 of 2 items passed, 4558 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_event_cycles=441 bench_bist_cycles=1300 synth_cells=98330 die_area_um2=35849 core_area_um2=35849 cell_area_um2=19000 wire_length_um=7.7699e+05 power_mw=98.651 period_ns=0.888 setup_slack_ns=0.031217 hold_slack_ns=0.007582 timed_endpoints=1.4748e+05 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS osd_part_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``signoff run signoff/gemshorn_1125.toml -j 4 --release``), 4,904 s::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  crossings    8 of 8 items passed, 668 s
   PASS  rtl          6 of 6 items passed, 724 s
   PASS  routing      6 of 6 items passed, 822 s
   PASS  lvs          7 of 7 items passed, 884 s
   PASS  bench        17 of 17 items passed, 1081 s
   PASS  parasitics   3 of 3 items passed, 1131 s
   PASS  electrical   19 of 19 items passed, 1131 s
   PASS  slack        63 of 63 items passed, 1134 s
   PASS  corners      14 of 14 items passed, 1134 s
   PASS  macros       11 of 11 items passed, 1212 s
   PASS  power        5 of 5 items passed, 1220 s
   PASS  coverage     3 of 3 items passed, 1503 s
   PASS  ir           2 of 2 items passed, 1666 s
   PASS  exceptions   3 of 3 items passed, 2232 s
   PASS  clocks       21 of 21 items passed, 2232 s
   PASS  constrained  26 of 26 items passed, 2232 s
   PASS  sdc          31 of 31 items passed, 2233 s
   PASS  gatesim      24 of 24 items passed, 2326 s
   PASS  mutants      2 of 2 items passed, 3109 s
   PASS  drc          3 of 3 items passed, 4853 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_event_cycles=441 bench_bist_cycles=1300 synth_cells=31906 die_area_um2=1.6374e+05 core_area_um2=89217 cell_area_um2=7918.7 wire_length_um=4.7809e+05 power_mw=440.53 period_ns=0.888 setup_slack_ns=0.018987 hold_slack_ns=0.006896 timed_endpoints=72562 exceptions=17 excepted_endpoints=304 max_delays_ns=10.888
   SIGNOFF PASS gemshorn_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Runs SG4 and SGT3: the 1.125 GHz grade under the release bars
--------------------------------------------------------------

Whole runs of the grade's levels on their layouts G2 and GT5, each with ``--release`` after a ``--record`` run
that passed (SG3 on d2b9a86, SGT1 on b1cc219). The top's levels check read SG3's report.

Partition (``signoff run signoff/osd_part_1125.toml -j 4 --release``, b1cc219), 4,546 s::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 67 s
   PASS  structure    6 of 6 items passed, 94 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  crossings    4 of 4 items passed, 764 s
   PASS  rtl          6 of 6 items passed, 780 s
   PASS  bench        15 of 15 items passed, 782 s
   PASS  lvs          7 of 7 items passed, 818 s
   PASS  electrical   19 of 19 items passed, 1650 s
   PASS  parasitics   3 of 3 items passed, 1658 s
   PASS  slack        54 of 54 items passed, 1664 s
   PASS  corners      14 of 14 items passed, 1664 s
   PASS  macros       11 of 11 items passed, 2243 s
   PASS  power        3 of 3 items passed, 2342 s
   PASS  coverage     3 of 3 items passed, 2365 s
   PASS  exceptions   3 of 3 items passed, 3209 s
   PASS  constrained  26 of 26 items passed, 3210 s
   PASS  clocks       15 of 15 items passed, 3210 s
   PASS  sdc          29 of 29 items passed, 3210 s
   PASS  routing      6 of 6 items passed, 3501 s
   PASS  ir           2 of 2 items passed, 3762 s
   PASS  gatesim      24 of 24 items passed, 4116 s
   PASS  drc          3 of 3 items passed, 4292 s
   PASS  mutants      2 of 2 items passed, 4533 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_event_cycles=441 bench_bist_cycles=1300 synth_cells=98330 die_area_um2=35849 core_area_um2=35849 cell_area_um2=19000 wire_length_um=7.7699e+05 power_mw=98.651 period_ns=0.888 setup_slack_ns=0.031217 hold_slack_ns=0.007582 timed_endpoints=1.4748e+05 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS osd_part_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``signoff run signoff/gemshorn_1125.toml -j 6 --release``, 8706eb2), 3,705 s::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  crossings    8 of 8 items passed, 98 s
   PASS  macros       11 of 11 items passed, 655 s
   PASS  rtl          6 of 6 items passed, 691 s
   PASS  equiv        6 of 6 items passed, 699 s
   PASS  parasitics   3 of 3 items passed, 771 s
   PASS  electrical   19 of 19 items passed, 772 s
   PASS  slack        63 of 63 items passed, 778 s
   PASS  corners      14 of 14 items passed, 778 s
   PASS  routing      6 of 6 items passed, 832 s
   PASS  bench        17 of 17 items passed, 835 s
   PASS  power        5 of 5 items passed, 911 s
   PASS  coverage     3 of 3 items passed, 955 s
   PASS  lvs          7 of 7 items passed, 1023 s
   PASS  ir           2 of 2 items passed, 1123 s
   PASS  gatesim      24 of 24 items passed, 1405 s
   PASS  exceptions   3 of 3 items passed, 1972 s
   PASS  constrained  26 of 26 items passed, 1973 s
   PASS  clocks       21 of 21 items passed, 1973 s
   PASS  sdc          31 of 31 items passed, 1973 s
   PASS  mutants      2 of 2 items passed, 2278 s
   PASS  drc          3 of 3 items passed, 3697 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_event_cycles=441 bench_bist_cycles=1300 synth_cells=31906 die_area_um2=1.6374e+05 core_area_um2=89217 cell_area_um2=7918.7 wire_length_um=4.7809e+05 power_mw=440.53 period_ns=0.888 setup_slack_ns=0.018987 hold_slack_ns=0.006896 timed_endpoints=72562 exceptions=17 excepted_endpoints=304 max_delays_ns=10.888
   SIGNOFF PASS gemshorn_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults

SGT2, the top's first release run on 8706eb2, had passed every check but DRC, record included, when the build
disk filled; SGT3 ran again with the same inputs.

Run R2: make release of f8979c3, release 1.1
---------------------------------------------

One ``make release`` of f8979c3 (6a5bc2d with S3's figures in ``runs/signoff.csv``) in S3's build folder,
163 minutes. Release 1.0's layouts and the ECO stage were up to date; the patched copy, its synthesis, the
hand-off views and every own check ran again, and each level's sign-off ran with the release bars, under which
nothing may be open and the main figures must lie within 2% of the record (the record check). All 20 steps
passed: ``signoff: 20 passed, 0 failed``. The lines below are the command's own output, in its order.

Partition, 3,813 s::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 83 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  placement    4 of 4 items passed, 146 s
   PASS  bench        14 of 14 items passed, 146 s
   PASS  crossings    4 of 4 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 494 s
   PASS  equiv        6 of 6 items passed, 562 s
   PASS  rtl          6 of 6 items passed, 669 s
   PASS  grid         7 of 7 items passed, 769 s
   PASS  parasitics   3 of 3 items passed, 1758 s
   PASS  electrical   19 of 19 items passed, 1758 s
   PASS  corners      14 of 14 items passed, 1762 s
   PASS  slack        54 of 54 items passed, 1762 s
   PASS  macros       11 of 11 items passed, 2572 s
   PASS  power        3 of 3 items passed, 2624 s
   PASS  ir           2 of 2 items passed, 3289 s
   PASS  routing      6 of 6 items passed, 3438 s
   PASS  gatesim      22 of 22 items passed, 3474 s
   PASS  drc          3 of 3 items passed, 3547 s
   PASS  exceptions   3 of 3 items passed, 3570 s
   PASS  constrained  26 of 26 items passed, 3572 s
   PASS  clocks       15 of 15 items passed, 3572 s
   PASS  sdc          29 of 29 items passed, 3572 s
   PASS  mutants      2 of 2 items passed, 3797 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS osd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top with the ECO (``signoff/gemshorn_eco.toml``), 4,461 s::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  frozen       6 of 6 items passed, 152 s
   PASS  macros       11 of 11 items passed, 407 s
   PASS  equiv        6 of 6 items passed, 586 s
   PASS  bench        17 of 17 items passed, 627 s
   PASS  parasitics   3 of 3 items passed, 653 s
   PASS  electrical   19 of 19 items passed, 654 s
   PASS  slack        63 of 63 items passed, 663 s
   PASS  corners      14 of 14 items passed, 664 s
   PASS  crossings    8 of 8 items passed, 671 s
   PASS  routing      6 of 6 items passed, 786 s
   PASS  coverage     3 of 3 items passed, 810 s
   PASS  lvs          7 of 7 items passed, 963 s
   PASS  rtl          6 of 6 items passed, 1121 s
   PASS  power        5 of 5 items passed, 1393 s
   PASS  ir           2 of 2 items passed, 1635 s
   PASS  gatesim      24 of 24 items passed, 2118 s
   PASS  constrained  26 of 26 items passed, 2337 s
   PASS  exceptions   3 of 3 items passed, 2338 s
   PASS  clocks       21 of 21 items passed, 2338 s
   PASS  sdc          31 of 31 items passed, 2338 s
   PASS  mutants      2 of 2 items passed, 2839 s
   PASS  drc          3 of 3 items passed, 4447 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gemshorn_eco: 31 passed; not applicable: antenna, rebuilt, faults

Run S3: make signoff of 6a5bc2d, release 1.1 recorded
------------------------------------------------------

One ``make signoff`` of 6a5bc2d from a clean clone with an empty build folder, 172 minutes. It rebuilt release
1.0's partition and top, applied the release 1.1 ECO to the top, wrote and checked the hand-off views, ran every
own check on the ECO'd top and signed off the partition and the ECO'd top with ``--record``, which wrote their
figures to ``runs/signoff.csv``. All 20 steps passed: ``signoff: 20 passed, 0 failed``. The lines below are taken
from each run's ``report.json``, one line a check, in the order in which the checks finished, with the verdict
line as printed.

Partition, 3,748 s::

   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 76 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  crossings    4 of 4 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  bench        14 of 14 items passed, 364 s
   PASS  placement    4 of 4 items passed, 380 s
   PASS  lvs          7 of 7 items passed, 444 s
   PASS  equiv        6 of 6 items passed, 504 s
   PASS  rtl          6 of 6 items passed, 608 s
   PASS  grid         7 of 7 items passed, 776 s
   PASS  macros       11 of 11 items passed, 1217 s
   PASS  parasitics   3 of 3 items passed, 1588 s
   PASS  electrical   19 of 19 items passed, 1588 s
   PASS  corners      14 of 14 items passed, 1594 s
   PASS  slack        54 of 54 items passed, 1594 s
   PASS  power        3 of 3 items passed, 2526 s
   PASS  gatesim      22 of 22 items passed, 3163 s
   PASS  routing      6 of 6 items passed, 3325 s
   PASS  ir           2 of 2 items passed, 3343 s
   PASS  drc          3 of 3 items passed, 3530 s
   PASS  exceptions   3 of 3 items passed, 3557 s
   PASS  constrained  26 of 26 items passed, 3559 s
   PASS  clocks       15 of 15 items passed, 3559 s
   PASS  sdc          29 of 29 items passed, 3559 s
   PASS  mutants      2 of 2 items passed, 3748 s
   SIGNOFF PASS osd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top with the ECO (``signoff/gemshorn_eco.toml``), 4,106 s::

   N/A   antenna      the kit has no antenna rules
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  crossings    8 of 8 items passed, 99 s
   PASS  design       14 of 14 items passed, 133 s
   PASS  frozen       6 of 6 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  bench        17 of 17 items passed, 643 s
   PASS  parasitics   3 of 3 items passed, 698 s
   PASS  electrical   19 of 19 items passed, 699 s
   PASS  corners      14 of 14 items passed, 703 s
   PASS  slack        63 of 63 items passed, 703 s
   PASS  rtl          6 of 6 items passed, 750 s
   PASS  macros       11 of 11 items passed, 750 s
   PASS  routing      6 of 6 items passed, 775 s
   PASS  coverage     3 of 3 items passed, 861 s
   PASS  lvs          7 of 7 items passed, 954 s
   PASS  power        5 of 5 items passed, 1161 s
   PASS  ir           2 of 2 items passed, 1357 s
   PASS  gatesim      24 of 24 items passed, 1836 s
   PASS  exceptions   3 of 3 items passed, 2126 s
   PASS  constrained  26 of 26 items passed, 2126 s
   PASS  clocks       21 of 21 items passed, 2126 s
   PASS  sdc          31 of 31 items passed, 2127 s
   PASS  mutants      2 of 2 items passed, 2607 s
   PASS  drc          3 of 3 items passed, 4106 s
   SIGNOFF PASS gemshorn_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Items of the ECO's own checks in the top's report::

   frozen   ports: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes
   frozen   placement: 0 changes (frozen.except allows 22 changes); listed: 0 frozen.except names that match no change
   goals    cells_added 151 (at most 159); nets_rerouted 313 (at most 320)
   figures  cells_added=151 cells_removed=22 cells_resized=0 cells_moved=0 nets_rerouted=313
   slack    setup_slack_ns=0.026631 hold_slack_ns=0.007562
   electrical slew/func/SS: 0 pins over; worst eco__42446_/B 0.271 ns (at most 0.32)
   ir       drop/VDD 1.6004 % (at most 2.5); drop/VSS 1.8811 % (at most 2.5)
   drc      the deck ran on 340 of the die's 1700 windows; 353651 markers lie in 16 rules that stock blocks break too

Run R1: make release of 4357ee0, release 1.0
--------------------------------------------

One ``make release`` of 4357ee0 from a clean clone with an empty build folder, 135 minutes. It runs the same steps
as ``make signoff`` and gives each level's sign-off the release bars, under which nothing may be open and the
run's main figures must lie within 2% of the committed ``runs/signoff.csv`` (the record check). The design and
flow files are those of 0585162, and the rebuild repeated run S2 exactly: the routed DEF, netlist and SPEF of both
levels have the same SHA-256 sums as S2's, the GDS compare equal shape for shape (their bytes differ in the time
stamps), every figure in both reports equals S2's but the RTL simulation time, and the logs of the project's own
checks differ only in run times and paths. All 19 steps passed: ``signoff: 19 passed, 0 failed``.

Partition (P7 rebuilt), 3,030 s::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 80 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  bench        14 of 14 items passed, 155 s
   PASS  crossings    4 of 4 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  placement    4 of 4 items passed, 360 s
   PASS  grid         7 of 7 items passed, 402 s
   PASS  lvs          7 of 7 items passed, 436 s
   PASS  rtl          6 of 6 items passed, 644 s
   PASS  equiv        6 of 6 items passed, 782 s
   PASS  parasitics   3 of 3 items passed, 1330 s
   PASS  electrical   19 of 19 items passed, 1330 s
   PASS  slack        54 of 54 items passed, 1336 s
   PASS  corners      14 of 14 items passed, 1336 s
   PASS  macros       11 of 11 items passed, 2078 s
   PASS  gatesim      22 of 22 items passed, 2305 s
   PASS  power        3 of 3 items passed, 2333 s
   PASS  routing      6 of 6 items passed, 2631 s
   PASS  drc          3 of 3 items passed, 2791 s
   PASS  ir           2 of 2 items passed, 2820 s
   PASS  exceptions   3 of 3 items passed, 2940 s
   PASS  constrained  26 of 26 items passed, 2941 s
   PASS  clocks       15 of 15 items passed, 2942 s
   PASS  sdc          29 of 29 items passed, 2942 s
   PASS  mutants      2 of 2 items passed, 3018 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS osd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (T22 rebuilt), 3,349 s::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 20 s
   PASS  placement    4 of 4 items passed, 20 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  crossings    8 of 8 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  rtl          6 of 6 items passed, 499 s
   PASS  parasitics   3 of 3 items passed, 574 s
   PASS  electrical   19 of 19 items passed, 575 s
   PASS  slack        63 of 63 items passed, 577 s
   PASS  corners      14 of 14 items passed, 578 s
   PASS  coverage     3 of 3 items passed, 608 s
   PASS  macros       11 of 11 items passed, 609 s
   PASS  lvs          7 of 7 items passed, 692 s
   PASS  power        5 of 5 items passed, 839 s
   PASS  bench        16 of 16 items passed, 933 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  routing      6 of 6 items passed, 1239 s
   PASS  gatesim      22 of 22 items passed, 1295 s
   PASS  exceptions   3 of 3 items passed, 1804 s
   PASS  constrained  26 of 26 items passed, 1804 s
   PASS  clocks       21 of 21 items passed, 1804 s
   PASS  sdc          31 of 31 items passed, 1805 s
   PASS  mutants      2 of 2 items passed, 2056 s
   PASS  drc          3 of 3 items passed, 3349 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gemshorn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off command's notes say what these runs left out, and they stand as written:

- DRC runs on a sample of windows, 72 of the partition's 360 and 340 of the top's 1,700; ``--seed`` draws
  others. Markers in the rules that stock blocks also break (12 rules in the partition, 16 at the top) are not
  judged.

  Further DRC-only draws on R1's streams, each with its own ``--out``, passed as well:

  .. list-table::
     :header-rows: 1

     * - level
       - seed
       - windows
       - result
       - stock markers, not judged
     * - osd_part
       - 11, 12, 13, 14
       - 72 of 360 each
       - PASS, 3 of 3 items each
       - 56,229; 55,571; 52,623; 56,253
     * - gemshorn
       - 11, 12
       - 340 of 1,700 each
       - PASS, 3 of 3 items each
       - 351,333; 352,322

  The draws are random and overlap, so the die is still not covered in full.
- ASAP7 has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device. The
  register files are black boxes, taken as their LEF pins, in LVS and DRC, and the partitions are traced to
  their pins at the top.
- Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0, so nothing is proved in shift.
  The project's own scan simulation shifts through all 72 chains.
- Power comes from a run without cell delays, so glitch power is left out, and the register files' power is
  the figure per macro of the specification, so power and IR drop are estimates.
- The top is timed with the partition's Liberty views, not flat; the project's own flat timing covers both
  levels together.

Run S2: make signoff of 0585162, SIGNOFF PASS at both levels
------------------------------------------------------------

One ``make signoff`` of 0585162 from a clean clone with an empty build folder. The partition (P7) was rebuilt
identical to its layout run; the top (T22) routed with one gcell edge of overflow and no router violation. The
hand-off views and all 17 of the project's own checks passed on the first attempt: flat timing func SS setup
+13.8 ps, SS hold +19.1 ps, FF hold +6.9 ps, shift FF hold +3.8 ps, across the partition edges setup +96.8 ps
and hold +25.4 ps; idle power 5.3% (8.36 of 158.22 mW); BIST 1,300 cycles with every flag set and clear as
injected.

Partition (P7)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 28 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 73 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  bench        14 of 14 items passed, 139 s
   PASS  placement    4 of 4 items passed, 169 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  crossings    4 of 4 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 431 s
   PASS  equiv        6 of 6 items passed, 778 s
   PASS  rtl          6 of 6 items passed, 806 s
   PASS  electrical   19 of 19 items passed, 1544 s
   PASS  parasitics   3 of 3 items passed, 1546 s
   PASS  corners      14 of 14 items passed, 1549 s
   PASS  slack        54 of 54 items passed, 1550 s
   PASS  power        3 of 3 items passed, 1807 s
   PASS  macros       11 of 11 items passed, 1959 s
   PASS  gatesim      22 of 22 items passed, 2212 s
   PASS  routing      6 of 6 items passed, 2606 s
   PASS  ir           2 of 2 items passed, 2709 s
   PASS  drc          3 of 3 items passed, 2800 s
   PASS  exceptions   3 of 3 items passed, 2897 s
   PASS  constrained  26 of 26 items passed, 2898 s
   PASS  clocks       15 of 15 items passed, 2898 s
   PASS  sdc          29 of 29 items passed, 2899 s
   PASS  mutants      2 of 2 items passed, 3006 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS osd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures as in S1: setup +29.7 ps (SS), hold +6.6 ps (FF), static drop 0.33% (VDD) and 0.38% (VSS), 98,327 cells.

Top (T22), 3,264 s::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    4 of 4 items passed, 22 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 416 s
   PASS  crossings    8 of 8 items passed, 492 s
   PASS  parasitics   3 of 3 items passed, 507 s
   PASS  electrical   19 of 19 items passed, 509 s
   PASS  slack        63 of 63 items passed, 510 s
   PASS  corners      14 of 14 items passed, 510 s
   PASS  bench        16 of 16 items passed, 540 s
   PASS  rtl          6 of 6 items passed, 606 s
   PASS  lvs          7 of 7 items passed, 679 s
   PASS  macros       11 of 11 items passed, 717 s
   PASS  coverage     3 of 3 items passed, 772 s
   PASS  routing      6 of 6 items passed, 797 s
   PASS  power        5 of 5 items passed, 942 s
   PASS  ir           2 of 2 items passed, 1065 s
   PASS  gatesim      22 of 22 items passed, 1250 s
   PASS  constrained  26 of 26 items passed, 1698 s
   PASS  clocks       21 of 21 items passed, 1698 s
   PASS  exceptions   3 of 3 items passed, 1698 s
   PASS  sdc          31 of 31 items passed, 1698 s
   PASS  mutants      2 of 2 items passed, 2026 s
   PASS  drc          3 of 3 items passed, 3264 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gemshorn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup slack +26.6 ps (SS), hold +10.1 ps (FF), 63 of 63 slack items; worst slew on the test-control
trees 176 ps at SS in every mode; no DRC marker beyond the stock classes; lines 99.7%, branches 99.5%, mutants
caught 96.7%; mean clock arrival at the registers at SS 736 ps (``clk_core``), 740 ps (``clk_reg``), 848 ps
(``clk_scan``, shift), skew 135 ps, port skew 84 ps; static drop 1.60% (VDD) and 1.88% (VSS); power 423.1 mW at
TT in the workload (an estimate); router violations 0; 425,287 cells at all levels. ``make signoff`` ended with
19 steps passed and none failed, in 131 minutes.

Run S1: make signoff of 9769b96
-------------------------------

One ``make signoff`` of 9769b96 from a clean clone with an empty build folder, on 15 cores, 126 minutes. Both
levels were rebuilt to GDS; their DEF files equal those of P6 and T21 byte for byte. The hand-off views and all
17 of the project's own checks passed (the scan chain description check first failed on a make variable that
referred to itself, was fixed in 36dda32 and passed on the same build). Each level then had a whole sign-off run
with ``-j 5 --record``.

Partition (P6), 2,745 s::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 26 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 57 s
   PASS  placement    4 of 4 items passed, 106 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  bench        14 of 14 items passed, 120 s
   PASS  crossings    4 of 4 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 427 s
   PASS  grid         7 of 7 items passed, 469 s
   PASS  rtl          6 of 6 items passed, 561 s
   PASS  parasitics   3 of 3 items passed, 1398 s
   PASS  electrical   19 of 19 items passed, 1398 s
   PASS  slack        54 of 54 items passed, 1402 s
   PASS  corners      14 of 14 items passed, 1402 s
   PASS  macros       11 of 11 items passed, 1434 s
   PASS  power        3 of 3 items passed, 1527 s
   PASS  gatesim      22 of 22 items passed, 2260 s
   PASS  routing      6 of 6 items passed, 2337 s
   PASS  ir           2 of 2 items passed, 2494 s
   PASS  drc          3 of 3 items passed, 2497 s
   PASS  exceptions   3 of 3 items passed, 2706 s
   PASS  clocks       15 of 15 items passed, 2707 s
   PASS  constrained  26 of 26 items passed, 2708 s
   PASS  sdc          29 of 29 items passed, 2708 s
   PASS  mutants      2 of 2 items passed, 2734 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS osd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup slack +29.7 ps (SS), hold +6.6 ps (FF), 54 of 54 slack items; lines 100%, branches 99.4%,
mutants caught 93.3% (control 95.0%); clock latency 393 ps, skew 48 ps, port skew 21 ps at SS; static drop 0.33%
(VDD) and 0.38% (VSS); power 95.0 mW at TT in the workload, 72.8 mW of it the register files' (an estimate from
their abstract views); router and DRC violations 0; 98,327 cells.

Top (T21), 3,160 s::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  crossings    8 of 8 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  bench        16 of 16 items passed, 443 s
   PASS  parasitics   3 of 3 items passed, 538 s
   FAIL  electrical   18 of 19 items passed, 539 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n
   PASS  slack        63 of 63 items passed, 541 s
   PASS  corners      14 of 14 items passed, 541 s
   PASS  macros       11 of 11 items passed, 554 s
   PASS  rtl          6 of 6 items passed, 630 s
   PASS  coverage     3 of 3 items passed, 636 s
   PASS  lvs          7 of 7 items passed, 658 s
   PASS  routing      6 of 6 items passed, 742 s
   PASS  power        5 of 5 items passed, 850 s
   PASS  ir           2 of 2 items passed, 1019 s
   PASS  gatesim      22 of 22 items passed, 1265 s
   PASS  constrained  26 of 26 items passed, 1846 s
   PASS  exceptions   3 of 3 items passed, 1846 s
   PASS  clocks       21 of 21 items passed, 1846 s
   PASS  sdc          31 of 31 items passed, 1846 s
   PASS  mutants      2 of 2 items passed, 2082 s
   FAIL  drc          3 of 4 items passed, 3160 s
           fail rule/M4.W.3: 82 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (21.13, 115.78) in gemshorn, (21.34, 1
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gemshorn (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup slack +32.0 ps (SS), hold +7.8 ps (FF), 63 of 63 slack items; worst slew on the test-control trees
190 ps at SS in every mode; lines 99.7%, branches 99.5%, mutants caught 96.7%; mean clock arrival at the
registers at SS 736 ps (``clk_core``), 740 ps (``clk_reg``), 843 ps (``clk_scan``, shift), skew 135 ps, port skew
80 ps; static drop 1.60% (VDD) and 1.88% (VSS); power 423.1 mW at TT in the workload, the partitions' and register
files' included (an estimate); router violations 0; 425,287 cells at all levels.

The two misses are in the run record "Closure of the top": 82 markers of M4.W.3 on generated vias at the scratch
banks' pin edges, inside the partitions (3,629 in T8), and ``rst_core_n`` left without its port buffer by the
repair. Both are fixed in 0585162.

Earlier runs
------------

Partition, P5
~~~~~~~~~~~~~

Layout of 55eec1e, run with the configuration of 8792c28 (``signoff run signoff/osd_part.toml -j 3``), 5,182 s
on 8 cores.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   OPEN  size         1 of 2 items passed, 33 s
           fail cells: 98327 cells (at most 75000), buffers and ties aside; 50000 planned [open: 96,563 cells after synthesis (run P3) against 75,000 
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 79 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  grid         7 of 7 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 378 s
   PASS  placement    4 of 4 items passed, 532 s
   PASS  equiv        6 of 6 items passed, 612 s
   PASS  crossings    4 of 4 items passed, 618 s
   PASS  rtl          6 of 6 items passed, 1596 s
   PASS  coverage     3 of 3 items passed, 2121 s
   PASS  bench        14 of 14 items passed, 2122 s
   PASS  power        3 of 3 items passed, 2495 s
   PASS  parasitics   3 of 3 items passed, 2567 s
   PASS  electrical   19 of 19 items passed, 2567 s
   PASS  slack        54 of 54 items passed, 2575 s
   PASS  corners      14 of 14 items passed, 2575 s
   PASS  macros       11 of 11 items passed, 2701 s
   PASS  routing      6 of 6 items passed, 3503 s
   PASS  ir           2 of 2 items passed, 4172 s
   PASS  gatesim      22 of 22 items passed, 4352 s
   PASS  drc          3 of 3 items passed, 4758 s
   PASS  exceptions   3 of 3 items passed, 5068 s
   PASS  constrained  26 of 26 items passed, 5070 s
   PASS  clocks       15 of 15 items passed, 5070 s
   PASS  sdc          29 of 29 items passed, 5070 s
   PASS  mutants      2 of 2 items passed, 5182 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for osd_part: run once with --record, and commit it
   SIGNOFF FAIL osd_part (not signed off): 26 passed; failed: record; open: size; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures of that run: lines 100%, branches 99.1%, mutants caught 93.3% (control 95.0%); setup slack +36.3 ps
(func and bist, SS), hold slack +6.4 ps (FF); clock latency 393 ps, skew 49 ps, port skew 21 ps at SS; power
95.0 mW at TT in the workload, of which 72.8 mW is the register files' (an estimate from their abstract
views); static drop 0.35%; router and DRC violations 0.

The size miss is listed in ``signoff/pending``. The record check fails because no run with ``--record`` has
written the partition's row in ``runs/signoff.csv`` yet.

Top, T8
~~~~~~~

Layout of dbfa826 (``signoff run signoff/gemshorn.toml -j 3 --record``), on 12 cores.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  crossings    8 of 8 items passed, 311 s
   PASS  equiv        6 of 6 items passed, 631 s
   PASS  rtl          6 of 6 items passed, 859 s
   PASS  lvs          7 of 7 items passed, 984 s
   PASS  parasitics   3 of 3 items passed, 1199 s
   FAIL  electrical   16 of 19 items passed, 1200 s
           fail slew/func/SS: 43 pins over; worst scan_en_buffer_0_460/A 0.4512 ns (at most 0.32), scan_en_buffer_0_278/A 0.451 ns (at most 0.32)
           fail slew/bist/SS: 43 pins over; worst scan_en_buffer_0_460/A 0.4512 ns (at most 0.32), scan_en_buffer_0_278/A 0.451 ns (at most 0.32)
           fail slew/shift/SS: 43 pins over; worst scan_en_buffer_0_460/A 0.4512 ns (at most 0.32), scan_en_buffer_0_278/A 0.451 ns (at most 0.32)
   PASS  slack        63 of 63 items passed, 1202 s
   PASS  corners      14 of 14 items passed, 1202 s
   PASS  coverage     3 of 3 items passed, 1448 s
   PASS  macros       11 of 11 items passed, 1554 s
   PASS  routing      6 of 6 items passed, 1594 s
   PASS  bench        16 of 16 items passed, 1650 s
   PASS  power        5 of 5 items passed, 1685 s
   PASS  ir           2 of 2 items passed, 1925 s
   PASS  gatesim      22 of 22 items passed, 2876 s
   PASS  exceptions   3 of 3 items passed, 4045 s
   PASS  constrained  26 of 26 items passed, 4045 s
   PASS  clocks       21 of 21 items passed, 4045 s
   PASS  sdc          31 of 31 items passed, 4046 s
   PASS  mutants      2 of 2 items passed, 4887 s
   FAIL  drc          3 of 4 items passed, 7105 s
           fail rule/M4.W.3: 3629 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (323.42, 378.24) in gemshorn, (32
   OPEN  levels       0 of 1 items passed, 0 s
           fail osd_part: build/signoff/osd_part/report.json says FAIL [open: the partition's own run is not PASS (its size is open), so the top's lev
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gemshorn (not signed off): 26 passed; failed: drc, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Figures of that run: setup slack +33.6 ps (SS), hold slack +8.8 ps (FF), 63 of 63 slack items; lines 99.7%,
branches 99.5%, mutants caught 96.7%; clock latency 922 ps, skew 227 ps, port skew 150 ps; power 422.8 mW at TT
in the workload, the partitions' and register files' included (an estimate from their abstract views); static
drop 2.07%; router violations 0; 425,311 cells at all levels.

The DRC miss (rule M4.W.3, 3,629 markers, the first near (323.4, 378.2) over ``u_part2``'s cell banks) was not
diagnosed before this state landed, and the slew miss is in the run record "Top clock tree, routing and flat
timing". Both are listed in ``signoff/pending``. The run wrote the top's row of ``runs/signoff.csv``.
