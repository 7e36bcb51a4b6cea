Sign-off excerpts
=================

Short excerpts of the whole sign-off runs of each level, from the command's own output. The full reports are
written to ``build/signoff/LEVEL/report.json`` by ``make signoff`` and are not kept in the repository.

Partition, P5
-------------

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
