Runs
====

One row a run that decided something. Placed timing is at SS (0.63 V, 100 C) with ideal clocks, 5% derates and 28 ps of setup uncertainty, after legalization and scan stitching, and without timing repair. Routed timing is the router's own extraction, setup at SS and hold at FF, in the functional mode. Overflow counts gcell edges after global routing with repair, before detailed routing; DRC is the detailed router's violation count. Hold, overflow and DRC are "n/a" before those stages.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - outline (um)
     - record
   * - P1
     - osd_part
     - 53074bf
     - placed, stitched
     - 152,722
     - -54.9
     - -1,704.5
     - n/a
     - n/a
     - n/a
     - 177.3 x 283.8
     - first_synthesis
   * - T1
     - gemshorn
     - 53074bf
     - placed, stitched
     - 53,548
     - -102.5
     - -1,344.3
     - n/a
     - n/a
     - n/a
     - 390.6 x 582.9
     - first_synthesis
   * - P2
     - osd_part
     - 6dca165
     - placed, stitched
     - 121,646
     - -25.5
     - -436.9
     - n/a
     - n/a
     - n/a
     - 169.9 x 271.9
     - clock_gating
   * - P3
     - osd_part
     - f594f3a
     - placed, stitched
     - 96,563
     - -24.1
     - -112.2
     - n/a
     - n/a
     - n/a
     - 149.2 x 238.7
     - partition_area
   * - T2
     - gemshorn
     - 70119fe less its two last spine fixes
     - placed, stitched
     - 32,197
     - -52.1
     - -52.1
     - n/a
     - n/a
     - n/a
     - 332.4 x 489.5
     - top_placement
   * - T3
     - gemshorn
     - 70119fe
     - placed, stitched
     - 32,197
     - +10.3
     - 0
     - n/a
     - n/a
     - n/a
     - 332.4 x 489.5
     - top_placement
   * - P4
     - osd_part
     - 9ac557c
     - routed, GDS, sign-off of the static drop
     - 112,526
     - +15.7
     - 0
     - +7.5
     - 4
     - 0
     - 149.7 x 239.5
     - partition_signoff
   * - P5
     - osd_part
     - 55eec1e
     - routed, GDS, whole sign-off
     - 112,655
     - +23.7
     - 0
     - +7.5
     - 10
     - 0
     - 149.7 x 239.5
     - partition_signoff
   * - T4
     - gemshorn
     - 824446b with the pin placement of 8792c28
     - placed, stitched
     - 32,197 (spine)
     - -71.6
     - -71.6
     - n/a
     - n/a
     - n/a
     - 333.4 x 491.1
     - top_route
   * - T5
     - gemshorn
     - 8792c28
     - routed, GDS; flat timing failed in shift
     - 44,554
     - +11.9 flat
     - 0
     - +5.9 flat
     - 79
     - 0
     - 333.4 x 491.1
     - top_route
   * - T6
     - gemshorn
     - a0f27c3
     - routed, GDS, flat timing passed
     - 46,065
     - +34.4
     - 0
     - +8.0
     - 76
     - 0
     - 333.4 x 491.1
     - top_route
   * - T7
     - gemshorn
     - ce7d587
     - routed, GDS, flat timing; sign-off failed ir and electrical
     - 45,982
     - +15.7
     - 0
     - +8.3
     - 53
     - 0
     - 333.4 x 491.1
     - top_route
   * - T8
     - gemshorn
     - dbfa826
     - routed, GDS, flat timing, whole sign-off
     - 45,850
     - +21.0
     - 0
     - +9.2
     - 659
     - 0
     - 333.4 x 491.1
     - top_route
   * - T9
     - gemshorn
     - dbfa826 with a 4-wide scan_en tree on strong buffers (not kept)
     - routed; sign-off's electrical check only
     - 45,687
     - +5.0
     - 0
     - +10.3
     - n/a
     - 0
     - 333.4 x 491.1
     - top_route
   * - T10
     - gemshorn
     - dbfa826 with buffers at the test control ports (not kept)
     - routed
     - 47,854
     - -109.1
     - -109.1
     - +8.9
     - n/a
     - 0
     - 333.4 x 491.1
     - top_route
   * - P6
     - osd_part
     - 78763a2
     - routed, GDS
     - 112,876
     - +21.8
     - 0
     - +6.9
     - 6
     - 0
     - 149.7 x 239.5
     - top_closure
   * - T11
     - gemshorn
     - 78763a2 with static test control trees
     - routed
     - 46,985
     - -128.4
     - -481.8
     - +7.5
     - 995
     - 0
     - 333.4 x 491.1
     - top_closure
   * - T12
     - gemshorn
     - T11 with chains ordered by clock gate (not kept)
     - routed
     - n/a
     - +12.9
     - 0
     - +8.4
     - 1,246
     - 0
     - 333.4 x 491.1
     - top_closure
   * - T13
     - gemshorn
     - T11 with light straps on the south row buffers (not kept)
     - routed
     - 46,237
     - -3.2
     - -3.2
     - +6.7
     - 715
     - 0
     - 333.4 x 491.1
     - top_closure
   * - T14
     - gemshorn
     - T12 and T13 (not kept)
     - routed
     - 45,204
     - -25.1
     - -64.2
     - +8.7
     - 1,223
     - 0
     - 333.4 x 491.1
     - top_closure
   * - T15
     - gemshorn
     - T11 with the row buffer pairs staggered
     - routed
     - 45,699
     - +10.4
     - 0
     - +10.0
     - 4
     - 0
     - 333.4 x 491.1
     - top_closure
   * - T16
     - gemshorn
     - T15 with test_mode's tree after the clock tree
     - routed
     - 45,724
     - -5.1
     - -5.1
     - +9.9
     - 1
     - 0
     - 333.4 x 491.1
     - top_closure
   * - T17
     - gemshorn
     - T16 with the scan outputs' functional budget at the whole cycle
     - routed
     - 47,148
     - +11.9
     - 0
     - +6.6
     - 4
     - 0
     - 333.4 x 491.1
     - top_closure
   * - T18
     - gemshorn
     - T17 with the row buffers' pins facing the axis
     - routed
     - 45,910
     - +28.9
     - 0
     - +8.6
     - 1
     - 0
     - 333.4 x 491.1
     - top_closure
   * - T19
     - gemshorn
     - eabf806
     - routed, GDS
     - 45,761
     - +26.2
     - 0
     - +10.5
     - 0
     - 0
     - 333.4 x 491.1
     - top_closure
   * - T20
     - gemshorn
     - T19 with the scan outputs at 94 ps outside (not kept)
     - routed, GDS
     - 44,485
     - +27.8
     - 0
     - +7.7
     - 2
     - 0
     - 333.4 x 491.1
     - top_closure
   * - T21
     - gemshorn
     - 9769b96
     - routed, GDS
     - 45,503
     - +19.9
     - 0
     - +8.1
     - 0
     - 0
     - 333.4 x 491.1
     - top_closure
   * - P7
     - osd_part
     - 0585162
     - routed, GDS
     - 112,876
     - +21.8
     - 0
     - +6.9
     - 6
     - 0
     - 149.7 x 239.5
     - top_closure
   * - S1
     - both
     - 9769b96 (P6, T21), make signoff from a clean clone
     - GDS, own checks, whole sign-off of each level
     - 112,864; 45,495
     - +29.7; +32.0 (sign-off, SS)
     - 0
     - +6.6; +7.8 (sign-off, FF)
     - 6; 0
     - 0; 0
     - 149.7 x 239.5; 333.4 x 491.1
     - top_closure, signoff_excerpts
   * - T22
     - gemshorn
     - 0585162 (on P7), in run S2
     - routed, GDS
     - 46,189
     - +10.7
     - 0
     - +10.9
     - 1
     - 0
     - 333.4 x 491.1
     - top_closure
   * - T23
     - gemshorn
     - T22 with the pin-edge blockages 3 um longer (not kept)
     - routed
     - 43,470
     - +6.6
     - 0
     - +3.3
     - 6
     - 0
     - 333.4 x 491.1
     - top_closure
   * - S2
     - both
     - 0585162 (P7, T22), make signoff from a clean clone
     - GDS, own checks, whole sign-off of each level: SIGNOFF PASS at both
     - 112,864; 46,181
     - +29.7; +26.6 (sign-off, SS)
     - 0
     - +6.6; +10.1 (sign-off, FF)
     - 6; 1
     - 0; 0
     - 149.7 x 239.5; 333.4 x 491.1
     - signoff_excerpts, top_closure
   * - R1
     - both
     - 4357ee0 (P7, T22 rebuilt), make release from a clean clone
     - GDS, own checks, whole sign-off of each level under the release bars: SIGNOFF PASS at both, release 1.0
     - 112,864; 46,181
     - +29.7; +26.6 (sign-off, SS)
     - 0
     - +6.6; +10.1 (sign-off, FF)
     - 6; 1
     - 0; 0
     - 149.7 x 239.5; 333.4 x 491.1
     - signoff_excerpts
   * - E1
     - gemshorn (ECO)
     - 6a5bc2d (release 1.0 rebuilt, patch applied)
     - ECO stage on the routed top, GDS, own checks; frozen, equivalence and timing checks of sign-off
     - 46,310
     - +10.7 (router); +26.6 (sign-off, SS)
     - 0
     - +7.5 (router); +7.6 (sign-off, FF)
     - n/a (incremental)
     - 0
     - 333.4 x 491.1
     - eco_release_1_1
   * - S3
     - both
     - 6a5bc2d (P7, T22 rebuilt, ECO), make signoff from a clean clone
     - GDS, own checks on the ECO'd top, whole sign-off of the partition and the ECO'd top: SIGNOFF PASS at both
     - 112,864; 46,310
     - +29.7; +26.6 (sign-off, SS)
     - 0
     - +6.6; +7.6 (sign-off, FF)
     - 6; n/a (incremental)
     - 0; 0
     - 149.7 x 239.5; 333.4 x 491.1
     - eco_release_1_1, signoff_excerpts
   * - R2
     - both
     - f8979c3 (S3's build folder), make release
     - own checks on the ECO'd top, whole sign-off of the partition and the ECO'd top under the release bars: SIGNOFF PASS at both, release 1.1
     - 112,864; 46,310
     - +29.7; +26.6 (sign-off, SS)
     - 0
     - +6.6; +7.6 (sign-off, FF)
     - 6; n/a (incremental)
     - 0; 0
     - 149.7 x 239.5; 333.4 x 491.1
     - eco_release_1_1, signoff_excerpts
   * - F1
     - both, releases 1.0 and 1.1
     - b4a49cd
     - sign-off's function checks (design, bench, mutants, coverage) with the new bench, recorded; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutant_survivors
   * - G1
     - osd_part_1125
     - bedddb9
     - routed
     - 113,190
     - +16.1
     - 0
     - +5.9
     - 13
     - 0
     - 149.7 x 239.5
     - grade_1125
   * - G2
     - osd_part_1125
     - 613f177
     - routed, GDS
     - 111,962
     - +23.3
     - 0
     - +8.3
     - 5
     - 0
     - 149.7 x 239.5
     - grade_1125
   * - GT1
     - gemshorn_1125
     - 613f177 less the channel's port rows
     - routed, GDS
     - 44,733
     - +28.2
     - 0
     - +8.7
     - 1
     - 0
     - 333.4 x 491.1
     - grade_1125
   * - GT2
     - gemshorn_1125
     - a8e7333 (not kept)
     - routed, GDS
     - 47,049
     - +20.6
     - 0
     - +9.9
     - 87
     - 0
     - 333.4 x 491.1
     - grade_1125
   * - GT4
     - gemshorn_1125
     - 4e7aaff less the M9 cut
     - routed, GDS
     - 46,285
     - +11.4
     - 0
     - +7.1
     - 66
     - 0
     - 333.4 x 491.1
     - grade_1125
   * - GT5
     - gemshorn_1125
     - 4e7aaff
     - routed, GDS, own checks (make grade-checks)
     - 46,285
     - +11.4; +11.4 flat
     - 0
     - +7.1; +7.1 flat
     - 66
     - 0
     - 333.4 x 491.1
     - grade_1125
   * - SG2
     - osd_part_1125
     - bca93da (G2)
     - whole sign-off: SIGNOFF OPEN on the locked bench's bound
     - 111,962
     - +31.2 (sign-off, SS)
     - 0
     - +7.6 (sign-off, FF)
     - 5
     - 0
     - 149.7 x 239.5
     - grade_1125
   * - SG3
     - osd_part_1125
     - d2b9a86 (G2)
     - whole sign-off with ``--record``: SIGNOFF PASS, 28 checks
     - 111,962
     - +31.2 (sign-off, SS)
     - 0
     - +7.6 (sign-off, FF)
     - 5
     - 0
     - 149.7 x 239.5
     - grade_1125
   * - SGT1
     - gemshorn_1125
     - b1cc219 (GT5, G2)
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 checks
     - 46,285
     - +19.0 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 66
     - 0
     - 333.4 x 491.1
     - grade_1125
   * - SG4
     - osd_part_1125
     - b1cc219 (G2)
     - whole sign-off with ``--release``: SIGNOFF PASS, 29 checks, record 16 of 16
     - 111,962
     - +31.2 (sign-off, SS)
     - 0
     - +7.6 (sign-off, FF)
     - 5
     - 0
     - 149.7 x 239.5
     - grade_1125
   * - SGT2
     - gemshorn_1125
     - 8706eb2 (GT5, G2)
     - whole sign-off with ``--release``: no verdict, the build disk filled during DRC
     - 46,285
     - +19.0 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 66
     - n/a
     - 333.4 x 491.1
     - grade_1125
   * - SGT3
     - gemshorn_1125
     - 8706eb2 (GT5, G2)
     - whole sign-off with ``--release``: SIGNOFF PASS, 30 checks, record 17 of 17
     - 46,285
     - +19.0 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 66
     - 0
     - 333.4 x 491.1
     - grade_1125
   * - R3
     - osd_part, gemshorn, gemshorn_eco
     - 9f93d59 (P7, T22 rebuilt, ECO), ``make release-1.1`` from a clean clone
     - GDS, hand-off views, own checks, whole sign-off of the partition and the ECO'd top under the release bars: SIGNOFF PASS at both, release 2.0's first chain
     - 112,864; 46,310
     - +29.7; +26.6 (sign-off, SS)
     - 0
     - +6.6; +7.6 (sign-off, FF)
     - 6; n/a (incremental)
     - 0; 0
     - 149.7 x 239.5; 333.4 x 491.1
     - release_2_0, signoff_excerpts
   * - R4
     - osd_part_1125, gemshorn_1125
     - 9f93d59 (G2, GT5 rebuilt), ``make release-grade`` from a clean clone
     - GDS, hand-off views, own checks, whole sign-off of both levels under the release bars: SIGNOFF PASS at both, release 2.0's grade chain
     - 111,962; 46,285
     - +31.2; +19.0 (sign-off, SS)
     - 0
     - +7.6; +6.9 (sign-off, FF)
     - 5; 66
     - 0; 0
     - 149.7 x 239.5; 333.4 x 491.1
     - release_2_0, signoff_excerpts
   * - D1
     - gemshorn_eco with four osd_part
     - before 4b006c1, first version of the pattern generator
     - stuck-at patterns of release 1.1: 2,482, test coverage 97.06% (attempt 1)
     - 2,786,966 collapsed faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 333.4 x 491.1
     - scan_test_patterns
   * - D2
     - gemshorn_eco with four osd_part
     - before 4b006c1
     - 1,475 patterns, 97.56% (attempt 2: second solver round, proofs with every input free first)
     - 2,786,966
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 333.4 x 491.1
     - scan_test_patterns
   * - D3, D4
     - gemshorn_eco with four osd_part
     - f3034de less its fault-list causes
     - 1,493 patterns, 97.979% (attempt 3: redundancy by the cell's truth table, test enables through the chain test); D4 repeated D3 byte for byte
     - 2,786,966
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 333.4 x 491.1
     - scan_test_patterns
   * - D5
     - gemshorn_eco with four osd_part; osd_part alone
     - 4966da4, the generator's make stages
     - release 1.1's patterns, fault list and coverage from the hand-off views: 1,493 patterns (the same files as D3), 97.979%; the partition alone 948 patterns, 97.997%
     - 2,786,966; 635,079
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 333.4 x 491.1
     - scan_test_patterns
   * - D6
     - gemshorn_1125 with four osd_part_1125; osd_part_1125 alone
     - 4966da4, the generator's make stages
     - the grade's patterns: 1,470 patterns, 97.983%; the partition alone 977 patterns, 98.005%
     - 2,791,620; 635,822
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 333.4 x 491.1
     - scan_test_patterns
   * - D7, D8
     - both configurations, clock-gate test enables on ``scan_en``
     - f3034de
     - analysis only: 2,692 and 2,203 patterns, 99.569% and 99.582%
     - 2,786,966; 2,791,620
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 333.4 x 491.1
     - scan_test_patterns
   * - D9, D10
     - both configurations, hand-off netlists
     - 249500d to fc098af
     - pattern simulation on the top through its ports: 0 mismatches, serially in 9 slots of each configuration and directly in every pattern of both; the partition's bad STIL files caught (3 of 3); fault injection: 50 of 50 detected faults of each partition agree, the faults of other classes not finished or not run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 333.4 x 491.1
     - scan_test_patterns
   * - R12-B1
     - gemshorn, RTL bench
     - 6de9091 and later
     - the three repair parts fail on release 1.1's spine and pass on release 1.2's; every run passes at 941 and 888 ps (workload 437 and 441 cycles)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2
   * - R12-T1
     - gemshorn_12
     - 06ba005 without the synchronizer region
     - routed, GDS: the reset synchronizer placed 146 um from its pin, ``rst_core_n`` to its bypass mux misses its one-period bound
     - 45,722
     - -14.9
     - -14.9
     - +10.6
     - 0
     - 0
     - 333.4 x 491.1
     - release_1_2
   * - R12-T2
     - gemshorn_12
     - 06ba005
     - routed, GDS, with the reset synchronizers in a region at their pins; own checks: flat timing fails, shift FF hold -0.4 ps on one input port path (R12-C1)
     - 47,471
     - +47.3
     - 0
     - +10.9
     - 0
     - 0
     - 333.4 x 491.1
     - release_1_2
   * - R12-T3
     - gemshorn_12
     - 06ba005 with a hold margin of 8 ps
     - routed, GDS; flat timing still fails, shift FF hold -1.4 ps (R12-C2), so the margin was taken back
     - 47,467
     - +54.0
     - 0
     - +11.2
     - 0
     - 0
     - 333.4 x 491.1
     - release_1_2
   * - R12-G1
     - gemshorn_1125
     - 06ba005
     - routed, GDS, from release 1.2's sources with the grade's scripts
     - 45,971
     - +28.1
     - 0
     - +9.5
     - 0
     - 0
     - 333.4 x 491.1
     - release_1_2
   * - R12-T4
     - gemshorn_12
     - e5ee920
     - routed, GDS, with a delay cell on 30 listed input port paths; flat timing passes (shift FF hold +0.5 ps)
     - 47,501
     - +47.1
     - 0
     - +10.9
     - 0
     - 0
     - 333.4 x 491.1
     - release_1_2
   * - R12-G2
     - gemshorn_1125
     - e5ee920
     - routed, GDS, with a delay cell on 2 listed register-port paths; flat timing passes (shift SS hold +2.3 ps)
     - 45,973
     - +27.7
     - 0
     - +10.1
     - 0
     - 0
     - 333.4 x 491.1
     - release_1_2
   * - R12-C1
     - gemshorn_12 (R12-T2), osd_part
     - 06ba005
     - own checks: flat timing fails, shift FF hold -0.4 ps on ``cell0_data[34]``; scan shift, reset, BIST, BIST flags, BIST structure, chain description, idle power, clock tree and SLVT share pass
     - n/a
     - +21.8 flat
     - 0
     - -0.4 flat
     - n/a
     - n/a
     - 333.4 x 491.1
     - release_1_2
   * - R12-C2
     - gemshorn_12 (R12-T3), osd_part
     - 06ba005 with a hold margin of 8 ps
     - flat timing fails, shift FF hold -1.4 ps; 30 input port paths under 5 ps listed for a delay cell
     - n/a
     - +21.8 flat
     - 0
     - -1.4 flat
     - n/a
     - n/a
     - 333.4 x 491.1
     - release_1_2
   * - R12-C3
     - gemshorn_1125 (R12-G1), osd_part_1125
     - 06ba005
     - own checks: 10 of 11 pass; flat timing fails, shift SS hold -6.7 ps on ``reg_wdata[0]`` and -0.4 ps on ``reg_addr[7]``
     - n/a
     - +23.3 flat
     - 0
     - -6.7 flat
     - n/a
     - n/a
     - 333.4 x 491.1
     - release_1_2
   * - R12-C4
     - gemshorn_12 (R12-T4), osd_part
     - e5ee920
     - own checks: 11 of 11 pass (the scan check lost its log once and passed when run again)
     - n/a
     - +21.8 flat
     - 0
     - +0.5 flat
     - n/a
     - n/a
     - 333.4 x 491.1
     - release_1_2
   * - R12-C5
     - gemshorn_1125 (R12-G2), osd_part_1125
     - e5ee920
     - own checks: 11 of 11 pass
     - n/a
     - +23.3 flat
     - 0
     - +2.3 flat
     - n/a
     - n/a
     - 333.4 x 491.1
     - release_1_2
   * - R12-H1, R12-H2
     - both configurations, hand-off views
     - e5ee920
     - hand-off views of release 1.2 (R12-T4) and of the grade (R12-G2) built and checked: PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 333.4 x 491.1
     - release_1_2
   * - R12-S1
     - osd_part
     - 07f3738 (layout byte for byte release 2.0's)
     - whole sign-off under the release bars: SIGNOFF PASS, 29 checks, record 16 of 16
     - 98,448 (synthesized)
     - +29.7 (sign-off, SS)
     - 0
     - +6.6 (sign-off, FF)
     - 6
     - 0
     - 149.7 x 239.5
     - release_1_2, signoff_excerpts
   * - R12-S2
     - gemshorn_12
     - e5ee920 (layout R12-T4)
     - whole sign-off, figures recorded: SIGNOFF PASS, 29 checks
     - 32,069 (synthesized); 47,493
     - +56.6 (sign-off, SS)
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - 0
     - 333.4 x 491.1
     - release_1_2, signoff_excerpts
   * - R12-S3
     - osd_part_1125
     - e5ee920 (layout byte for byte release 2.0's)
     - whole sign-off, figures recorded: SIGNOFF PASS, 28 checks
     - 98,330 (synthesized)
     - +31.2 (sign-off, SS)
     - 0
     - +7.6 (sign-off, FF)
     - 5
     - 0
     - 149.7 x 239.5
     - release_1_2, signoff_excerpts
   * - R12-S4
     - gemshorn_1125
     - e5ee920 (layout R12-G2)
     - whole sign-off, figures recorded: SIGNOFF PASS, 29 checks
     - 32,200 (synthesized); 45,965
     - +25.1 (sign-off, SS)
     - 0
     - +2.3 (sign-off, FF)
     - 0
     - 0
     - 333.4 x 491.1
     - release_1_2, signoff_excerpts
   * - D11
     - release 1.2, hand-off netlists of R12-H1
     - e5ee920
     - pattern generation: 1,943 patterns, test coverage 97.982%, fault coverage 91.649%, 27.83 ms; serial simulation of the chain test and 8 patterns, 0 mismatches; direct simulation and injection not run
     - 2,787,815 collapsed faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 333.4 x 491.1
     - scan_test_patterns
   * - R13-E2
     - release 1.2 RTL (both grades), rate bench
     - db134a2 (repeated there)
     - search for the costliest pile-up: two rounds of twelve hill-climbing searches of 500 steps; first round's finals 448 to 493 cycles back to back, second's 493 to 520
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - event_rate
   * - R13-E1
     - release 1.2 RTL (both grades), rate bench
     - 1e07a7f
     - sustained rate, 54 sequences offered every 477 and 449 cycles: 42 keep up at both, the 12 searched pile-ups fall behind at both (cost 478 to 505 cycles an event, lag up to 407 and 827); every cluster beat equals the model's; fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - event_rate
   * - R13-E3
     - release 1.3 candidate RTL (planner repair), rate bench
     - 1e07a7f
     - sustained rate, the same 54 sequences: every one keeps up at 477 and 449 cycles, busiest lane 25 to 27 pairs, longest back-to-back interval 432; passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - event_rate
   * - R13-E4
     - release 1.3 candidate RTL, rate bench
     - 1e07a7f
     - search for the costliest pile-up, two rounds of twelve: finals 403 to 412 cycles back to back (release 1.2: 520)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - event_rate
   * - R13-F1
     - release 1.3 candidate, top, RTL
     - 1e07a7f
     - function checks (lock, design, bench, mutants, coverage): SIGNOFF PARTIAL, 5 of 5 pass; workload 428 cycles; mutants 30 of 30, control 17 of 20 (three spine survivors, not analysed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - event_rate
   * - R13-T1
     - osd_part_13
     - 9b585ff
     - routed, GDS, in release 1.0's outline; 3 min 55 s on 8 cores
     - 101,078 (synthesized); 114,623
     - +25.3
     - 0
     - +6.7
     - 3
     - 0
     - 149.7 x 239.5
     - release_1_3
   * - R13-T2
     - gemshorn_13
     - 9b585ff
     - routed, GDS, around R13-T1 with release 1.2's top scripts and delay-cell list; 7 min 35 s
     - 43,622
     - +36.7
     - 0
     - +3.2
     - 1
     - 0
     - 333.4 x 491.1
     - release_1_3
   * - R13-C1
     - osd_part_13 under gemshorn_13
     - 9b585ff
     - own checks, 11 of 11 pass: flat timing func SS setup +25.3 ps, FF hold +3.2 ps, shift FF hold +3.2 ps; scan 72 of 72; BIST 1,300 cycles; idle 5.4%
     - n/a
     - +25.3 (flat, SS)
     - 0
     - +3.2 (flat, FF)
     - n/a
     - n/a
     - 333.4 x 491.1
     - release_1_3
   * - R13-S1
     - osd_part_13
     - 9b585ff (layout R13-T1)
     - whole sign-off, figures recorded: SIGNOFF PASS, 28 checks; mutants 27 of 30 (2 proved equivalent), control 19 of 20
     - 100,860 (sign-off's count)
     - +33.9 (sign-off, SS)
     - 0
     - +4.5 (sign-off)
     - 3
     - 0
     - 149.7 x 239.5
     - release_1_3, signoff_excerpts
   * - R13-S2
     - gemshorn_13
     - 9b585ff (layout R13-T2)
     - whole sign-off begun beside R13-S1: power and ir in ERROR, with no partition report yet to read; slack 63 of 63; stopped in DRC
     - 43,622
     - passed
     - 0
     - passed
     - 1
     - n/a
     - 333.4 x 491.1
     - release_1_3
   * - R13-S3
     - gemshorn_13
     - 9b585ff (layout R13-T2)
     - whole sign-off alone, figures recorded: SIGNOFF PASS, 29 checks; levels reads R13-S1 as PASS; drop 1.88% (est.)
     - 32,161 (synthesized); 43,614
     - +42.2 (sign-off, SS)
     - 0
     - +4.0 (sign-off, FF)
     - 1
     - 0
     - 333.4 x 491.1
     - release_1_3, signoff_excerpts
   * - R22-E1
     - release 1.3 RTL (both grades), rate bench
     - a910b3f
     - sustained rate on the delivered sources, 54 sequences offered every 477 and 449 cycles: all keep up at both (lag 0), busiest lane 25 to 27 pairs, longest back-to-back interval 432; both bad inputs fail; passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_2_2
   * - R22-L1
     - osd_part_13, gemshorn_13
     - a910b3f
     - routed, GDS, netlists, rebuilt by the delivered scripts: DEF, netlists and SPEF byte for byte those of R13-T1 and R13-T2, GDS the same apart from the top's time stamp
     - 101,078 (synthesized); 114,623 / 43,622
     - +25.3 / +36.7
     - 0
     - +6.7 / +3.2
     - 3 / 1
     - 0
     - 149.7 x 239.5 / 333.4 x 491.1
     - release_2_2
   * - R22-G1
     - osd_part_1125
     - a910b3f
     - routed, GDS, from release 1.3's sources with the grade's scripts; 3 min 45 s on 8 cores; a second run gave the same DEF and GDS
     - 101,522 (synthesized); 114,673
     - +20.2
     - 0
     - +6.4
     - 1
     - 0
     - 149.7 x 239.5
     - release_2_2
   * - R22-G2
     - gemshorn_1125
     - a910b3f
     - routed, GDS, around R22-G1 with the grade's top scripts and two delay cells on listed register-port paths
     - 32,449 (synthesized); 45,434
     - +26.2
     - 0
     - +8.3
     - 0
     - 0
     - 333.4 x 491.1
     - release_2_2
   * - R22-H1
     - gemshorn_13, osd_part_13 (R22-L1)
     - a910b3f
     - hand-off views of both levels, every check passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_2_2
   * - R22-H2
     - gemshorn_1125, osd_part_1125 (R22-G1, R22-G2)
     - a910b3f
     - hand-off views of both levels, every check passes; routed floorplan checks pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_2_2
   * - R22-C1
     - gemshorn_1125, osd_part_1125 (R22-G1, R22-G2)
     - a910b3f
     - own checks, 11 of 11 pass: flat timing func SS setup +20.2 ps, FF hold +6.4 ps, shift SS hold +14.5 ps; idle 5.2%; 72 of 72 chains
     - n/a
     - +20.2 flat
     - 0
     - +6.4 flat
     - n/a
     - n/a
     - 333.4 x 491.1
     - release_2_2
   * - R22-I1
     - release 1.3 RTL, bench at 0.880 to 0.896 ns
     - a910b3f and this record's sweep script
     - workload interval 425 to 433 cycles, 432 at 0.888 ns; every bad +event_bound stops the bench; passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_2_2
   * - R22-S1
     - osd_part_1125
     - a910b3f (layout R22-G1)
     - whole sign-off, figures recorded: SIGNOFF FAIL, mutants 83.3% (25 of 30, 2 equivalent) against 85%; 27 checks passed
     - 101,510 (sign-off's count)
     - +26.6 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 1
     - 0
     - 149.7 x 239.5
     - release_2_2
   * - R22-M1
     - release 1.3 RTL with R22-S1's survivors 11 and 28 applied
     - a910b3f
     - bench runs of the grade and rate check: survivor 11 costs 9 cycles (workload 441, passes under the bound 444, fails under 435); survivor 28 passes every run, 9 to 18 cycles longer in ten rate sequences
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_2_2
   * - R22-S2
     - osd_part_1125
     - 6a33c9a (layout R22-G1)
     - whole sign-off, figures recorded: SIGNOFF PASS, 28 checks; mutants 86.7% (26 of 30, 2 equivalent), control 95%; drop 0.39% (est.)
     - 101,293 (sign-off's count); 114,661
     - +26.6 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 1
     - 0
     - 149.7 x 239.5
     - release_2_2, signoff_excerpts
   * - R22-CI
     - all four levels, clean clone
     - 6a33c9a
     - CI: 25 steps passed; the grade top's function checks killed by the run's own memory limit in mutants, then passed alone (SIGNOFF PARTIAL, 4 checks)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_2_2
   * - R22-S3
     - gemshorn_1125
     - 6a33c9a (layout R22-G2)
     - whole sign-off alone, figures recorded: SIGNOFF PASS, 29 checks; levels reads R22-S2 as PASS; drop 1.99% (est.); bench 432 cycles
     - 32,431 (sign-off's count); 45,426
     - +30.5 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
     - 333.4 x 491.1
     - release_2_2, signoff_excerpts
   * - R22-CI2
     - all four levels, clean clone
     - c471ee6
     - CI alone, empty HOME: ci: 26 passed, 0 failed in 26 min; memory peak 36 GB
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_2_2
