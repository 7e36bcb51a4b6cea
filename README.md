# GEMSHORN-OSD

GEMSHORN-OSD is the overlapping-shower deconvolution unit of an endcap calorimeter trigger. It takes one event every 477 core cycles on four 64-bit cell streams (one per quadrant), finds up to eight 3x3 local-maximum seeds per quadrant across quadrant borders, fits overlapping 5x5 shower templates with four multiplicative NNLS updates, splits each cell's energy among the clusters and sends the sorted clusters on one 64-bit stream. It is built in ASAP7 at 941 ps (1.0625 GHz) as a top level, `gemshorn`, with the spine logic and four instances of one hardened partition, `osd_part`, and 52 SRAM macros. Memory BIST (March C-) and scan run across both levels. A second grade of the same design runs at 888 ps (1.125 GHz).

<img src="runs/osd_part_13-routed.png" width="120" alt="osd_part_13 routed"> <img src="runs/gemshorn_13-routed.png" width="160" alt="gemshorn_13 routed">

Routed partition (left, 149.7 x 239.5 um) and top (right, 333.4 x 491.1 um, the spine in the middle and the partitions as blocks) of release 1.3, as laid out in runs R13-T1 and R13-T2 and again, byte for byte, in run R22-L1.

**State: release 2.2. Every level gave SIGNOFF PASS in its own whole run and the sustained event rate is met in both grades, but the design is not signed off until one `make signoff` run passes at every level.** Release 2.2 holds two grades of the block, both built from release 1.3's sources: release 1.3 at 941 ps (the partition `osd_part_13` and the top `gemshorn_13`) and the 1.125 GHz grade at 888 ps (`osd_part_1125` and `gemshorn_1125`, section "Speed grade 1.125 GHz"). Release 1.3 is release 1.2 with one repair in the partition's slot planner, which now deals each tile's cells heaviest first to the least-loaded lanes; release 1.2 fell behind the required event rate for dense pile-ups, at up to 505 cycles an event (run record "Release 2.2"; integration notes, "Changes in release 1.3 and 2.2"). Those runs are R13-S1 and R13-S3 for release 1.3's partition and top, and R22-S2 and R22-S3 for the grade's. The project's own checks pass on both grades (runs R13-C1 and R22-C1), and so does the sustained rate check, with every sequence taken within a cycle of its offer at 477 and 449 cycles (run R22-E1). The hand-off views of all four levels are built and checked (runs R22-H1, R22-H2). `make signoff` has not run as one command on this commit, no level of release 2.2 has run under the release bars, and no stuck-at patterns have been made for it (open items).

| release | commit | levels | core clock | made by | main figures |
|---|---|---|---|---|---|
| 1.0 | 09ff5e7 | `osd_part`, `gemshorn` | 941 ps | R1 | setup +29.7 / +26.6 ps, hold +6.6 / +10.1 ps (partition / top); 437 event cycles, 1,300 BIST cycles |
| 1.1 | 1b49910 | `osd_part`, `gemshorn_eco` | 941 ps | R2 | ERRORS bits 13:10 added by ECO; top setup +26.6 ps, hold +7.6 ps; 95.0 / 423.1 mW, drop 0.38% / 1.88% (est.) |
| 2.0 | the commit that records R3 and R4 | release 1.1's, `osd_part_1125`, `gemshorn_1125` | 941 and 888 ps | R3, R4 | grade setup +31.2 / +19.0 ps, hold +7.6 / +6.9 ps, 441 of 449 event cycles |
| 2.1 | the commit that records R12-S1 to R12-S4 | `osd_part`, `gemshorn_12`, `osd_part_1125`, `gemshorn_1125` | 941 and 888 ps | R12-S1 to R12-S4 | three spine repairs; sustained rate missed for dense pile-ups in both grades (R13-E1) |
| 2.2 | the commit that records R22-S2 and R22-S3 | `osd_part_13`, `gemshorn_13`, `osd_part_1125`, `gemshorn_1125` | 941 and 888 ps | R13-S1, R13-S3, R22-S2, R22-S3 | the planner's repair; sustained rate met on all 54 sequences at 477 and 449 cycles; top setup +42.2 ps, hold +4.0 ps (941 ps); grade top setup +30.5 ps, hold +8.1 ps, drop 1.99% (est.) |

Release 1.1 was release 1.0 with one functional ECO on the routed top (ERRORS bits 13:10, ID 0x05D0_0101). Release 1.2 added three spine repairs as a second source patch, and release 1.3 a third, in the partition. The three patches stand in `eco/` and are applied in order to a copy of the sources (`make eco13-src`), from which every delivered level is built. Release 1.0's sources are unchanged, and `make gemshorn-final` still builds its top. The scripts of release 1.2's levels, release 2.1's grade layouts and release 1.1's ECO stage stay in the tree but are no longer built or run in CI; they run at commit 544a01c (release 1.1's ECO stage at 07f3738). Releases are named by their commits, and the repository holds no tag.

## Targets and results

The table gives release 1.3 at 941 ps. Every figure that rests on the SRAM macros comes from their abstract views and is an estimate (marked "est."). "R13-S1 sign-off" is the sign-off command's report in that run, "R13-C1 check" the project's own check; the runs are in `runs/runs.rst` and the run records "Release 1.3 candidate" and "Release 2.2". The layouts that these runs judged are those that the delivered scripts rebuild (run R22-L1).

| target | limit | result | run |
|---|---|---|---|
| sign-off, partition `osd_part_13` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed in a whole run that records its figures | R13-S1 sign-off |
| sign-off, top `gemshorn_13` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed in a whole run that records its figures; the partition's run read as PASS | R13-S3 sign-off |
| core clock, partition, extracted parasitics, every mode | 941 ps; setup at SS, hold at FF, 5% OCV | setup +33.9 ps, hold +4.5 ps; 54 of 54 slack items in func, BIST and shift at SS, TT and FF | R13-S1 sign-off |
| core clock, top, extracted parasitics, every mode | same | setup +42.2 ps, hold +4.0 ps; 63 of 63 slack items | R13-S3 sign-off |
| flat timing across both levels, func, BIST and shift, SS and FF | met | func SS setup +25.3 ps, SS hold +13.9 ps, FF hold +3.2 ps; shift SS hold +13.9 ps, FF hold +3.2 ps (est.) | R13-C1 check |
| slew, capacitance, fanout | Liberty and 320 ps | 19 of 19 items pass at each level | R13-S1, R13-S3 sign-off |
| DRC, both streams | no class beyond a stock block's | none beyond the stock classes at either level | R13-S1, R13-S3 sign-off |
| static IR drop, partition | 0.5% per rail | 0.374% worst rail (est.) | R13-S1 sign-off |
| static IR drop, top | 2.5% per rail | 1.88% worst rail (est.); with the partition's 0.37%, 2.25% of the 3% for both levels | R13-S3 sign-off |
| sustained rate, events offered every 477 cycles (RTL) | every event taken within a cycle of its offer, every legal event mix | 54 of 54 sequences keep up: pile-ups at every row and column phase, mixed, lattice and searched pile-ups, random templates; busiest lane 25 to 27 pairs | R22-E1 check |
| throughput (`event_cycles`, RTL bench, workload case) | at most 477 | 428 | R13-S3 sign-off, bench |
| BIST, all 52 macros, RTL bench | under 2,000 cycles | 1,300 | R13-S3 sign-off, bench |
| BIST on the routed netlists | under 2,000 cycles, fault caught, every flag set and clear | 1,300, injected fault caught, flags read back exactly | R13-C1 check |
| no BIST logic on the macros' pin paths | buffers and the forwarding mux only | 52 of 52 macros | R13-C1 check |
| scan: 16 chains per partition, 8 in the spine | shift through every chain | 72 of 72 on the routed netlists; chains of 1,426 flops (partitions) and 1,346 to 1,347 (spine), 102,037 flops | R13-C1 check |
| scan chain description | every chain and flop | equal to the netlist trace | R13-C1 check |
| four-state reset | no control output unknown | none unknown at either level | R13-C1 check |
| idle standard-cell power | at most 15% of workload | 5.4% (8.48 of 156.26 mW at TT) | R13-C1 check |
| latency, input port to bank write | at most 5 cycles | 4 | R13-C1 check |
| SLVT share | at most 35% | 0% at each level | R13-C1 check |
| coverage of the bench | 90% of lines and branches | partition lines 100%, branches 99.4%; top lines 99.7%, branches 99.5% | R13-S1, R13-S3 sign-off |
| mutants caught | sign-off's mutants check | partition 90% (control 95%); top 100% (control 85%); survivors in the open items | R13-S1, R13-S3 sign-off |
| partition cells | 200,000 (corrected from the planned 25,000, see the specification's "Size") | 100,860 (sign-off's count); 114,611 placed | R13-S1 sign-off |
| top-level cells (spine) | 30,000 planned (45,000 ceiling) | 32,151 (sign-off's count); 43,614 placed | R13-S3 sign-off |
| partition outline | near 1.6:1, 53% start; at most 35,900 um2 | 149.688 x 239.490 um = 35,849 um2, 1.600 | R13-S1 sign-off |
| top outline | at most 163,800 um2 | 333.396 x 491.130 um = 163,741 um2 | R13-S3 sign-off |
| routing layers | partition M1 to M6; top signals to M7, supply to M9 | as required | R13-S1, R13-S3 sign-off |
| channel between partitions | at most 12 um | 8.14 um | R13-T2, routed floorplan check |
| power in the workload, TT | none set | partition 94.3 mW, top 420.4 mW (est.) | R13-S1, R13-S3 sign-off |
| hand-off views | built and checked | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, scan chain description of each level; every check passes | R22-H1 (`make gemshorn_13-handoff`) |

## Speed grade 1.125 GHz

<img src="runs/osd_part_1125-routed.png" width="120" alt="osd_part_1125 routed"> <img src="runs/gemshorn_1125-routed.png" width="160" alt="gemshorn_1125 routed">

The grade lays out release 1.3's sources at 888 ps as the levels `osd_part_1125` and `gemshorn_1125`, with the clocks entering through the west channel, release 1.1's outlines and partition pin order, an SLVT swap by path and two delay cells on register-port paths (runs R22-G1 and R22-G2; run record "Speed grade 1.125 GHz" for its scripts). The bench's workload interval bound is 435 cycles for the grade (`+event_bound`, its 432 at 0.888 ns plus three), since the interval depends on the core period through the bench's start-up alone. The table's figures are those of the whole sign-off runs R22-S2 and R22-S3, which record their figures, and of the grade's own checks in run R22-C1.

| target | limit | result | run |
|---|---|---|---|
| sign-off, `osd_part_1125` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed in a whole run that records its figures (R22-S1, the first run, failed on its mutants draw) | R22-S2 sign-off |
| sign-off, `gemshorn_1125` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed in a whole run that records its figures; the partition's run R22-S2 read as PASS | R22-S3 sign-off |
| partition setup / hold, extracted, every mode | 888 ps; SS setup, FF hold | +26.6 ps / +6.1 ps; 54 of 54 slack items | R22-S2 sign-off |
| top setup / hold, extracted, every mode | same | +30.5 ps / +8.1 ps; 63 of 63 slack items; 437.7 mW (est.) | R22-S3 sign-off |
| flat timing across both levels, func, BIST, shift | met | func SS setup +20.2 ps, SS hold +20.1 ps, FF hold +6.4 ps; shift SS hold +14.5 ps, FF hold +6.4 ps (est.) | R22-C1 check |
| sustained rate, events offered every 449 cycles (RTL) | every event taken within a cycle of its offer, every legal event mix | 54 of 54 sequences keep up, the searched pile-ups included | R22-E1 check |
| throughput (`event_cycles`, RTL bench at 0.888 ns) | at most 449 | 432 (the workload case only, as at 941 ps) | R22-S3 sign-off |
| BIST, RTL bench and routed netlists at 0.888 ns | under 2,000 cycles | 1,300, injected fault caught, flags read back exactly, 52 of 52 macros without logic on their pin paths | R22-S3 sign-off; R22-C1 check |
| coverage, lines / branches | 90% | partition 100% / 99.4%; top 99.8% / 99.6% | R22-S2, R22-S3 sign-off |
| mutants caught | sign-off's mutants check | partition 86.7% (control 95%); top 100% (control 85%); survivors in the open items | R22-S2, R22-S3 sign-off |
| static IR drop, partition / top | 0.5% / 2.5% per rail | 0.39% / 1.99%, 2.38% in all (worst rail; est.) | R22-S2, R22-S3 sign-off |
| clock arrival at the top's registers, SS | none set | 543.6 ps mean, 66.6 ps skew over all registers; partition 305.9 ps from its pin | R22-C1 check |
| SLVT share | at most 35% at each level and in all | spine 1.19%, partition 0.40%, whole 0.47% | R22-C1 check |
| idle standard-cell power | at most 15% of workload | 5.2% (8.64 of 164.56 mW at TT) | R22-C1 check |
| latency, input port to bank write | at most 5 cycles | 4 | R22-C1 check |
| scan shift through all 72 chains; chain description; four-state reset | every chain; every flop; none unknown | 72 of 72, 102,037 flops, description equal to the trace; none unknown | R22-C1 check |
| partition cells | 200,000 | 101,293 (sign-off's count); 114,661 placed | R22-S2 sign-off |
| hand-off views | built and checked | every check of both levels passes | R22-H2 (`make grade-handoff`) |

## Open items

- `make signoff` and `make release` have not run as one command on release 2.2. Each of their steps ran alone, with its chain's command and settings (run record "Release 2.2"). No level of release 2.2 has run under the release bars, and the four whole runs record their figures instead.
- Release 1.3's sign-off runs R13-S1 and R13-S3 were made at commit 9b585ff, on the layouts that the delivered scripts rebuild byte for byte (run R22-L1); the comment lines of the two levels' sign-off configurations and constraints have changed since.
- The sustained rate is measured in RTL simulation on 54 event sequences, dense pile-ups found by a search among them (run R22-E1). The search is not exhaustive (on the present planner it found nothing above 412 cycles back to back, run R13-E4), and the planner's bound of 32 pairs on the busiest lane does not by itself prove the rate, so no figure holds for every event mix (specification, "Sustained rate").
- The 941 ps levels keep the bench's own interval bound of 440 cycles, under which R13-S1 and R13-S3 ran. That is 12 cycles over release 1.3's 428, where the grade's bound is its figure plus three, so a fault that costs fewer cycles than that margin in both the workload and the pile-up run passes the 941 ps bench.
- The testbench's `event_cycles` is measured on the workload case only, between each stream's own first beats and from an idle block, so it holds latency as well as rate (specification, "Cycle budget").
- No stuck-at patterns have been made for release 2.2 (`make gemshorn_13-patterns`, `make grade-patterns`). Release 2.0's patterns (runs D5, D6) missed the 98% goal of stuck-at test coverage in both configurations (97.979% and 97.983%), after three attempts at the generator, mostly because every clock gate's enable logic is blocked by `test_mode` in capture (run record "Scan test patterns"); graded with the test enables on `scan_en`, as analysis only, the generator reached 99.569% (run D7). The fault-injection check of the grader ran only in part (runs D9, D10), and the grader leaves a clock-gate test enable stuck low undecided where the chain test does not show it. The patterns test stuck-at faults only; transition faults are not tested, and the register files are tested by the BIST alone.
- The ID register reads 0x05D0_0101 in releases 1.1, 1.2 and 1.3, so software cannot tell them apart by it.
- Mutant survivors of release 1.3's sign-off: at the partition (R13-S1), bit 2 of an XOR in lane 2's carry-save tree (`part_csa_tree.sv` line 72) and bit 8 of the sum-or-carry term of lane 6's reciprocal step (`part_reciprocal.sv` line 159), besides run F1's numerator write outside the drain and lane 7's reciprocal reset; at the top (R13-S3, control), run F1's row-buffer flush word and partition port 0's linger count, and quadrant 1's seed-select parity compare stuck at 1 (`spine_seed_select.sv` line 79), which would put a border unit's last-column seed of one event into the next event's list when both arrive in one cycle with a single interior seed. Only run F1's have a written reason (run record "Mutant survivors", where only the row buffer's has a proof); the three others have not been analysed and no test has been added for them. The grade partition's first sign-off (R22-S1) failed on its mutants draw, 83.3% against 85%: of its two new survivors, the drain-order key now fails the grade's bench bound, tightened to 435 cycles (run record "Release 2.2"), and lane 5's value-queue reservation stuck off only costs 9 to 18 cycles in some rate sequences, which no check of the mutants run sees; no test has been added for it. The grade's passing runs drew the same four partition survivors and lane 5's reservation (R22-S2), and the same three top survivors (R22-S3).
- The delay cells of the routing stage go on a listed set of register pins (30 at release 1.3's top, 2 at the grade's), found from the flat timing of earlier layouts (runs R12-C2, R12-C3). A layout that moves those paths must be checked again. Flat hold keeps margins of +3.2 ps at FF in release 1.3 (R13-C1) and +6.4 ps in the grade (R22-C1).
- Several statements of the interface and integration notes added in release 1.2 (the register port in the first cycles of its reset, the BIST start while a stream discards a long event's tail, the order of a template write and an event's first beat, the counters across a BIST run, stopped clocks, the register handshake at any ratio outside the resets) rest on RTL simulation outside the project's testbench, which does not check them. The handshake at other clock ratios is checked at 6 ns and not across resets.
- The top bench cannot tell from the ports whether an overflow found in the cycle of its clear stays set; the register block's unit bench checks that priority exactly.
- No testbench run would overflow a lane's value queue without the queue's reservation, so a fault in the reservation can go unseen (testbench notes, "Limits").
- Global routing ends with a few gcell edges one track over the adjusted capacity (release 1.3's partition 3, its top 1, the grade's partition 1), which detailed routing clears with no violation, against the flow's rule of none (run record "Closure of the top").
- Release 1.3's top keeps release 1.0's grid script, whose M9 supply pins overhang the die by 9 nm at the north and south ends, and release 1.0's bump feed points. The grade's bump feed points are release 1.1's, equal to its grid stage's output, which CI compares.
- Every grade run starts its events at one phase of the cluster sorter's nine-cycle stall window; only `make interval-sweep` moves that phase, and on release 1.3's sources it gives 425 to 433 cycles at 0.880 to 0.896 ns (run R22-I1), within the grade's 449.
- The grade's SLVT plan swaps cells by path, and the sizing after the tree, which cannot pick the barred flavour, undoes most of the swaps: 456 SLVT cells remain in the partition and 541 in the spine (R22-C1).
- Every SRAM-based figure rests on the register files' abstract, typical-only views and is an estimate; their cells are empty in the GDS.
- Sign-off's DRC runs the deck on a sample of windows: 72 of the partition's 360 and 340 of the top's 1,700. ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.
- The drop analysis is static only; dynamic drop and current density are judged by no check.
- The constraints source their budgets' reference pin from the sign-off command's SDC helper; a chip team without it must name a register clock pin of its own (integration notes, "Known limitations").
- Any make that reaches the patched copy of the sources makes it anew when a copied file has changed, and deletes the folder that a check or sign-off may be reading; keep such makes from running beside them. A scan check lost its log this way in run R12-C4.

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's self-checks and regenerates the test cases and compares them. It then applies the patches of releases 1.1, 1.2 and 1.3 to a copy of the sources and runs that copy's model checks, case comparison and unit benches of the BIST controller and register handshake, and the `signoff` function checks (lock, design, bench, mutants, coverage) of all four delivered levels. It takes release 1.3's partition through placement with its floorplan check and an equivalence check of its netlist against the RTL, places release 1.3's top with its own floorplan check, compares the committed bump feed points with the top's grid, and runs the early sign-off of both levels. It does the same for the 1.125 GHz grade on cores of its own. Last, it runs the unit tests of the stuck-at pattern generator and grader (`tests/unit/dft/run.sh`) on hand-made cases and on a full-scan copy of the seed finder synthesized from the RTL, with their bad inputs. Its last line is `ci: N passed, N failed`.

    make signoff                                   # both grades side by side: GDS, hand-off views, own checks, rate check, sign-off of four levels
    make signoff-1.3 signoff-grade                 # either grade's chain alone
    make release                                   # the same with the release bars, from a clean clone
    make release-1.3 release-grade                 # either chain alone with the release bars (3 to 3.5 h each)
    make eco13-src                                 # the copy of the sources with the patches of releases 1.1, 1.2 and 1.3
    make final-osd_part_13 netlist-osd_part_13     # release 1.3's partition: synthesis to GDS and routed netlist
    make gemshorn_13-final gemshorn_13-netlist     # release 1.3's top: partition views, synthesis to GDS and routed netlist
    make final-osd_part_1125 gemshorn_1125-final   # the grade's partition and top to GDS
    make gemshorn_13-handoff grade-handoff         # hand-off views of both levels of each grade, with their checks
    make gemshorn_13-patterns grade-patterns       # stuck-at patterns, fault list and coverage of each grade (not yet run)
    make grade-checks                              # the grade's own checks on its built netlists
    make event-rate                                # sustained event rate in RTL simulation, events offered every 477 and 449 cycles (2 min)
    make event-rate-search                         # hill-climbing search for the costliest pile-up, after make event-rate (about 20 min on 12 cores)
    make interval-sweep                            # RTL workload run at 0.880 to 0.896 ns against the grade's interval limit
    make pictures-1.3 pictures-1125                # the layout pictures of both grades
    make check-routed-osd_part_13 check-routed-gemshorn_13
    make survivor-proof survivor-harness           # the rerunnable evidence behind the mutant survivors of run F1
    make unit-control                              # unit benches of the BIST controller and register handshake
    signoff run signoff/gemshorn_13.toml           # sign-off of a level (osd_part_13, gemshorn_13, osd_part_1125, gemshorn_1125)

`build/` should be a link to a folder outside the checkout. `make signoff`, `make release` and their chains refuse to start when it has less than 55 GB free (28 GB for release 1.3's chain alone, 27 GB for the grade's), and run one sign-off at a time on the machine, since a partition's takes up to 33 GB of memory. Each stage saves its database and DEF there and reruns only when the content of its inputs changes. A make that reaches the patched copy makes it anew when a copied file has changed, so no such make may run beside a sign-off or check that reads the copy.

### Checks on the final netlists

The sign-off command does not measure these; the project's own scripts do, on the routed netlists of both levels. `make signoff` runs them from the patched copy of the sources, on both grades. Each has a self-test that must fail on broken inputs.

| check | limit | script |
|---|---|---|
| flat timing, both levels, every mode, SS and FF | met | `make -f scripts/checks.mk flat-timing` |
| SLVT cells, each level and total | at most 35% | `make -f scripts/checks.mk slvt-share` |
| input port to bank write | at most 5 cycles | `make -f scripts/checks.mk bank-latency` |
| scan shift through all 72 chains | every chain | `tests/netlist/scan/run.sh` |
| four-state reset | no control output unknown | `tests/netlist/reset/run.sh` |
| BIST on the netlists | under 2,000 cycles, fault caught | `tests/netlist/bist/run.sh` |
| every BIST fail flag, set and clear, faults in the macro models | read-back equals the injected set, under 2,000 cycles | `tests/netlist/bist/flags.sh` |
| no BIST logic on the register files' pin paths, all 52 | buffers (and the scratch loop's forwarding mux) only | `tests/netlist/structure/run.sh` |
| scan chain description against the netlist trace | every chain and flop | `tests/netlist/scan_chains/run.sh` |
| hand-off views against layout and flat timing | LEF pins and size, Liberty arcs within 1 or 5 ps, SDC slack | `make gemshorn_13-handoff`, `make grade-handoff` |
| idle standard-cell power | at most 15% of workload | `tests/netlist/power/run.sh` |
| sustained event rate, RTL | every event taken within a cycle of its offer at 477 and 449 cycles | `tests/rate/rate.sh` (`make event-rate`) |
| utilization, pin sides, macro orientation, channels, chains | the specification's floorplan | `scripts/check_floorplan.tcl`, `scripts/check_top_floorplan.tcl` |

## Tools

- `signoff` is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off.
- Synthesis, layout, simulation and equivalence use the team's tools, named only in `tools/` (see `tools/README.rst` for versions and which tool runs each step).
- Open tools: Verilator (the benches), Yosys, OpenROAD (layout pictures), Python 3 (the reference model).
- The pattern generator is C++17 (g++) with the CaDiCaL SAT solver from Debian's `libcadical-dev`; its Python scripts use NumPy.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, integration notes, design review |
| `rtl/` | SystemVerilog of release 1.0: `lib/` wrappers, `part/` the partition, `spine/` the spine and the top |
| `eco/` | the source patches of releases 1.1, 1.2 and 1.3 and the description of release 1.1's patched design |
| `sim/macros/` | simulation models of the three register-file macros |
| `model/` | the bit-accurate reference model and the case generators |
| `tests/` | generated test cases, the rate, interval and netlist checks, unit benches |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, release 1.3's levels (`flow/release_1_3.mk`), the grade (`flow/grade_1125.mk`), and the scripts of release 1.2 and the release 1.1 ECO stage, no longer built |
| `dft/` | the stuck-at pattern generator and fault grader, the STIL writer and reader, the pattern simulation |
| `tools/` | the make include and scripts that name the team's tools |
| `scripts/` | the project's own checks, the sign-off chains and the CI script |
| `signoff/` | sign-off configurations and locked limits; open items of the project's own checks stand in `tb/pending` |
| `runs/` | the table of runs and a record of each run that decided something |
