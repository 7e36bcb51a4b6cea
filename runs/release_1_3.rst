Release 1.3 candidate: the planner's repair laid out at 941 ps
===============================================================

Run R13-E1 showed that release 1.2 misses the sustained event rate for dense pile-ups, because the slot planner
deals a tile's cells to the lanes without regard to their pair counts (run record "Sustained event rate"). The
candidate patch (``eco/release-1.3.patch``) ranks the cells by falling pair count and takes the lane order from
the current loads. This record lays it out at 941 ps and signs it off: the partition as the new level
``osd_part_13`` in release 1.0's outline and with release 1.0's constraints, and release 1.2's top, with its
scripts, options and delay-cell list, around it as ``gemshorn_13``. The 1.125 GHz grade is not rebuilt.

Layout
------

Both levels ran with ``make final-osd_part_13 gemshorn_13-final`` and the netlists at commit 9b585ff. The
partition took 3 min 55 s on 8 cores from synthesis to GDS, the top 7 min 35 s. The router's own figures, setup at
SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - setup (ps)
     - hold (ps)
     - overflow, DRC
   * - ``osd_part_13`` (release 1.0's ``osd_part``)
     - 114,623 (112,876)
     - +25.3 (+21.8)
     - +6.7 (+6.9)
     - 3, 0
   * - ``gemshorn_13`` (release 1.2's ``gemshorn_12``, R12-T4)
     - 43,622 (47,501)
     - +36.7 (+47.1)
     - +3.2 (+10.9)
     - 1, 0

Synthesis counts 101,078 cells for the candidate partition and puts its latest path from a lane load register to
a clock gate's enable; with the outline held at 149.688 x 239.490 um, placed utilization is 55.4% (release 1.0:
54.8%). The top's hold margin at FF is lower than release 1.2's, and flat timing gives the same +3.2 ps.

Own checks
----------

The chain's own checks ran as separate commands, from the candidate's copy of the sources, beside the partition's
sign-off, each with the same command and settings as in ``candidate_chain`` (``scripts/signoff.sh``). All eleven pass (run R13-C1):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, BIST and shift, SS and FF
     - func SS setup +25.3 ps, SS hold +13.9 ps, FF hold +3.2 ps; shift SS hold +13.9 ps, FF hold +3.2 ps (est.)
   * - clock tree
     - registers at 687.1 ps mean, 53.1 ps skew at SS from the top's clock port
   * - scan shift, 72 chains
     - 72 of 72 on the routed netlists, 102,037 scan flops
   * - four-state reset
     - no control output unknown at either level
   * - BIST on the routed netlists, fail flags, structure
     - 1,300 cycles, injected fault caught; every flag set and clear; 52 of 52 macros
   * - scan chain description
     - equal to the netlist trace
   * - idle standard-cell power
     - 5.4% (8.48 of 156.26 mW at TT)
   * - latency, SLVT share
     - 4 cycles; 0%
   * - sustained rate (``make event-rate-1.3``)
     - every one of the 54 sequences keeps up at 477 and 449 cycles

Sign-off
--------

R13-S1, the partition's whole run (``signoff run signoff/osd_part_13.toml -j 4 --record``), gave SIGNOFF PASS
with 28 checks:

.. code-block:: text

   slack setup/func/SS 0.033884 ns (at least 0), u_planner.coverage[48]$_DFFE_PP_/QN to u_planner.issue_rank[25]$_DFFE_PP_/D
   slack hold/func/FF 0.004463 ns (at least 0), cell_data[9] to cell_data_q[9]$_DFF_P_/D
   ir drop/VSS 0.37443 % (at most 0.5), 2.62 mV at g_lane[3].u_lane.u_scratch.u_regfile.g_32x46.u_macro
   mutants all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS osd_part_13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path now ends in the planner's new cell ranks, +33.9 ps against release 1.0's +29.7 ps. Hold at
FF is +4.5 ps on an input port path (release 1.0: +6.6 ps). Of the four mutant survivors, the numerator write
outside the drain and lane 7's reciprocal reset are run F1's; bit 2 of an XOR in lane 2's carry-save tree
(``part_csa_tree.sv`` line 72) and bit 8 of the sum-or-carry term of lane 6's reciprocal step
(``part_reciprocal.sv`` line 159) are new draws in arithmetic that release 1.0 shares, and have not been analysed.

R13-S2, the top's first whole run, began while R13-S1 was still running, so its power and ir checks found no
partition report to take the partition's power from and ended in ERROR. Its slack check passed 63 of 63 items.
The run was stopped in its DRC, and R13-S3 ran the top again alone (``signoff run signoff/gemshorn_13.toml -j 8
--record``):

.. code-block:: text

   slack setup/func/SS 0.042153 ns (at least 0), u_regs.event_out_seen$_SDFF_PP0_/QN to u_regs.events_out_count[31]$_SDFF_PP0_/D
   slack hold/func/FF 0.003953 ns (at least 0), g_quadrant[2].u_row_buffer.word_above[17]$_DFFE_PP_/QN to g_quadrant[2].u_row_buffer.word_cur[6]$_DFFE_PP_/SI
   ir 1.8777 % (at most 2.5), 13.1 mV at g_quadrant[3].u_row_buffer.u_macro.g_64x64.u_macro
   levels osd_part build/signoff/osd_part_13/report.json says PASS
   goals bench_event_cycles 428 (at most 477)
   SIGNOFF PASS gemshorn_13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +42.2 ps (release 1.2's R12-S2: +56.6 ps) and hold at FF +4.0 ps on a scan link in a row buffer (+6.7
ps). The drop is 1.88% at the row buffers, 2.25% with the partition's 0.37%, within the 3% of both levels. The
three control survivors are those of R13-F1 (run record "Sustained event rate").

Not checked
-----------

- The 1.125 GHz grade was not laid out from the candidate, so it still misses the rate.
- No hand-off views or stuck-at patterns were made for the candidate.
- The chain ``make signoff-1.3`` has not run as one command; its steps ran as listed above.
- The ID register still reads release 1.1's value.
