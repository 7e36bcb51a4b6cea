# GEMSHORN-OSD

GEMSHORN-OSD is the overlapping-shower deconvolution unit of an endcap calorimeter trigger. It is built to take one event every 477 core cycles on four 64-bit cell streams (one per quadrant), finds up to eight 3x3 local-maximum seeds per quadrant across quadrant borders, fits overlapping 5x5 shower templates with four multiplicative NNLS updates, splits each cell's energy among the clusters and sends the sorted clusters on one 64-bit stream. It is built in ASAP7 at 941 ps (1.0625 GHz) as a top level, `gemshorn`, with the spine logic and four instances of one hardened partition, `osd_part`, and 52 SRAM macros. Memory BIST (March C-) and scan run across both levels.

<img src="runs/osd_part-routed.png" width="120" alt="osd_part routed"> <img src="runs/gemshorn-routed.png" width="160" alt="gemshorn routed">

Routed partition (left, 149.7 x 239.5 um) and release 1.2's top (right, 333.4 x 491.1 um, the spine in the middle and the partitions as blocks), as laid out in run R12-T4.

**State: release 2.1, signed off at every level, with the sustained event rate missed for some event mixes; release 1.3's candidate repairs the rate at 941 ps.** All four levels gave SIGNOFF PASS (runs R12-S1 to R12-S4): release 1.0's partition under the release bars, the grade's partition and both new tops in whole runs that record their figures. The project's own checks pass on both configurations (R12-C4, R12-C5). The requirement of one event every 477 cycles (449 in the grade) is not met for every legal event mix: dense pile-ups found by a search cost up to 505 cycles an event in both grades, because the partition's slot planner deals cells to its lanes without regard to their pair counts (run R13-E1; run record "Sustained event rate"; open items). Release 1.3's candidate, with the planner repaired, keeps up with every sequence of that run and is laid out at 941 ps, where both its levels gave SIGNOFF PASS in whole runs (R13-S1, R13-S3) and its own checks pass (R13-C1); it has no hand-off views or patterns yet (section "Release 1.3 candidate (941 ps)"). Release 2.1 holds two grades of the block, both built from release 1.2's sources: release 1.2 at 941 ps (release 1.0's partition `osd_part` and the top `gemshorn_12`, laid out afresh) and the 1.125 GHz grade at 888 ps (`osd_part_1125` and `gemshorn_1125`, section "Speed grade 1.125 GHz" below). Release 1.2 is release 1.1 with three repairs in the spine: a register request carried out across a core reset with the fields of its take edge, a seed threshold write applied from the next row end with events back to back, and `cellN_ready` low from the second edge of a core reset (run record "Release 1.2"; integration notes, "Changes in release 1.2"). The repairs are a source patch beside release 1.1's in `eco/`, applied to a copy of the sources; both tops are laid out again from it, and neither partition changes.

| release | commit | levels | core clock | made by | main figures |
|---|---|---|---|---|---|
| 1.0 | 09ff5e7 | `osd_part`, `gemshorn` | 941 ps | R1 | setup +29.7 / +26.6 ps, hold +6.6 / +10.1 ps (partition / top); 437 event cycles, 1,300 BIST cycles |
| 1.1 | 1b49910 | `osd_part`, `gemshorn_eco` | 941 ps | R2 | ERRORS bits 13:10 added by ECO; top setup +26.6 ps, hold +7.6 ps; 95.0 / 423.1 mW, drop 0.38% / 1.88% (est.) |
| 2.0 | the commit that records R3 and R4 | release 1.1's, `osd_part_1125`, `gemshorn_1125` | 941 and 888 ps | R3, R4 | release 1.1's figures again (R3); grade setup +31.2 / +19.0 ps, hold +7.6 / +6.9 ps, 98.7 / 440.5 mW, drop 0.39% / 1.96% (est.), 441 of 449 event cycles, 1,300 BIST cycles (R4) |
| 2.1 | the commit that records R12-S1 to R12-S4 | `osd_part`, `gemshorn_12`, `osd_part_1125`, `gemshorn_1125` | 941 and 888 ps | R12-S1 to R12-S4 | three spine repairs; top setup +56.6 ps, hold +6.7 ps, 423.9 mW, drop 1.90% (est.), 437 event cycles (release 1.2); grade top setup +25.1 ps, hold +2.3 ps, 440.7 mW, drop 1.99% (est.), 441 event cycles; partitions as in release 2.0 |

Release 1.1 was release 1.0 with one functional ECO on the routed top (ERRORS bits 13:10, ID 0x05D0_0101). Its patch is still applied, and release 1.2's after it; the ECO stage itself (`flow/gemshorn_eco/`, `signoff/gemshorn_eco.toml`) stays in the tree but is no longer built or run in CI, since release 1.2 lays the top out again. It runs at commit 07f3738. Release 1.0's sources are unchanged, and `make gemshorn-final` builds its top with the two layout options of release 1.2 off; at commit 07f3738, before those options were added, it rebuilt to release 1.0's DEF byte for byte, and it has not been rebuilt since. Releases are named by their commits, and the repository holds no tag.

Stuck-at test patterns were made and graded for release 2.0's two configurations by the project's own generator (`dft/`, run record "Scan test patterns", runs D5 and D6). Release 2.1's tops have new netlists, so those patterns do not apply to them. For release 1.2 the generator has run (run D11: 1,943 patterns, 97.982% test coverage) and the serial simulation of the chain test and eight patterns gave no mismatch, but the direct simulation of every pattern and the other checks of `make gemshorn_12-patterns` have not run; the grade's patterns have not been made.

## Targets and results

The table gives release 1.2, as signed off in runs R12-S1 (the partition, under the release bars) and R12-S2 (the top, a whole run that records its figures), with the project's own checks of run R12-C4 on the same netlists. Every figure that rests on the SRAM macros comes from their abstract views and is an estimate (marked "est."). "R12-S1 sign-off" is the sign-off command's report in that run, "R12-C4 check" the project's own check; the runs are in `runs/runs.rst` and the run record "Release 1.2". The partition is release 1.0's, rebuilt byte for byte, and its figures equal R1's.

| target | limit | result | run |
|---|---|---|---|
| sign-off, partition `osd_part` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed under the release bars, record 16 of 16 | R12-S1 sign-off |
| sign-off, top `gemshorn_12` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed in a whole run that records its figures | R12-S2 sign-off |
| core clock, partition, extracted parasitics, every mode | 941 ps; setup at SS, hold at FF, 5% OCV | setup +29.7 ps, hold +6.6 ps; 54 of 54 slack items in func, BIST and shift at SS, TT and FF | R12-S1 sign-off |
| core clock, top, extracted parasitics, every mode | same | setup +56.6 ps, hold +6.7 ps; 63 of 63 slack items; clock arrival at the registers 760 ps (SS) | R12-S2 sign-off |
| flat timing across both levels, func, BIST and shift, SS and FF | met | func SS setup +21.8 ps, SS hold +10.8 ps, FF hold +2.3 ps; shift SS hold +5.0 ps, FF hold +0.5 ps (est.) | R12-C4 check |
| slew, capacitance, fanout, top | Liberty and 320 ps | 19 of 19 items pass | R12-S2 sign-off |
| DRC, both streams | no class beyond a stock block's | none beyond the stock classes at either level | R12-S1, R12-S2 sign-off |
| static IR drop, partition | 0.5% per rail | 0.375% worst rail (est.) | R12-S1 sign-off |
| static IR drop, top | 2.5% per rail | 1.90% worst rail (est.); with the partition's 0.38%, 2.27% of the 3% for both levels | R12-S2 sign-off |
| throughput (`event_cycles`, RTL bench, workload case) | at most 477 | 437; the workload case only, latency included (specification, "Cycle budget") | R12-S2 sign-off, bench |
| sustained rate, events offered every 477 cycles (RTL) | every event taken within a cycle of its offer, every legal event mix | not met: 12 of 54 sequences fall behind, the searched pile-ups, costing 478 to 505 cycles an event; pile-ups of fixed patterns at every row and column phase keep up | R13-E1 check |
| BIST, all 52 macros, RTL bench | under 2,000 cycles | 1,300 | R12-S2 sign-off, bench |
| BIST on the routed netlists | under 2,000 cycles, fault caught | 1,300, injected fault caught | R12-C4 check |
| every BIST fail flag set and clear, routed netlists | read-back equals the injected set | two runs of 26 faulted macros each, exact, 1,300 cycles each (est.) | R12-C4 check |
| no BIST logic on the macros' pin paths | buffers and the forwarding mux only | 52 of 52 macros | R12-C4 check |
| scan: 16 chains per partition, 8 in the spine | shift through every chain | 72 of 72 on the routed netlists; chains of 1,427 to 1,428 flops (partitions) and 1,346 to 1,347 (spine) | R12-C4 check |
| scan chain description | every chain and flop | 72 chains, 102,133 flops, equal to the netlist trace | R12-C4 check |
| four-state reset | no control output unknown | none unknown at either level | R12-C4 check |
| idle standard-cell power | at most 15% of workload | 5.8% (9.16 of 159.12 mW at TT) | R12-C4 check |
| latency, input port to bank write | at most 5 cycles | 4 | R12-C4 check |
| SLVT share | at most 35% | 0% at each level | R12-C4 check |
| coverage of the bench | 90% of lines and branches | partition lines 100%, branches 99.4%; top lines 99.7%, branches 99.5% | R12-S1, R12-S2 sign-off |
| mutants caught | sign-off's mutants check | partition 96.7% (control 95.0%); top 100% (control 90.0%); the partition's two survivors are those of run F1 (open items) | R12-S1, R12-S2 sign-off |
| partition cells | 200,000 (corrected from the planned 25,000, see the specification's "Size") | 98,448 (sign-off's count of the synthesized netlist); 112,864 placed | R12-S1 sign-off |
| top-level cells (spine) | 30,000 planned (45,000 ceiling) | 32,069 (size check passes); 47,493 placed | R12-S2 sign-off, R12-C4 check |
| partition outline | near 1.6:1, 53% start; at most 35,900 um2 | 149.688 x 239.490 um = 35,849 um2, 1.600 | R12-S1 sign-off |
| top outline | at most 163,800 um2 | 333.396 x 491.130 um = 163,741 um2 | R12-S2 sign-off |
| routing layers | partition M1 to M6; top signals to M7, supply to M9 | as required | R12-S1, R12-S2 sign-off |
| channel between partitions | at most 12 um | 8.14 um | R12-T4, routed floorplan check |
| hand-off views | built and checked | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, scan chain description of each level; every check passes | R12-H1 (`make handoff` on the top of R12-T4) |

### Open items

- The sustained event rate is not met for every legal event mix, in either grade. Offered every 477 cycles (449 in the grade), events of 2 x 4 and 4 x 2 pile-ups at every row and column phase, mixed and lattice pile-ups and a random template set are each taken within a cycle of their offer, but twelve dense pile-ups found by a hill-climbing search cost 478 to 505 cycles an event and fall behind (`make event-rate`, run R13-E1, which therefore fails and stands in `tb/pending` with one row for each grade; the search is run R13-E2). The partition's slot planner deals a tile's cells to the lanes in position order, one a lane, without regard to each cell's pair count, so the busiest lane takes up to 40 pairs against a mean of 25, at about nine cycles an event for each pair above the mean. The search is not exhaustive, so no bound on the cost is known. The repair, a deal of each group's heaviest cells to the least-loaded lanes on current loads, which bounds the busiest lane at 32 pairs, is prepared as release 1.3's candidate patch (`eco/release-1.3.patch`): in RTL simulation every one of the 54 sequences keeps up at both periods (run R13-E3), and the testbench and sign-off's function checks pass on it (run R13-F1). At 941 ps it is laid out and signed off as release 1.3's candidate (section "Release 1.3 candidate (941 ps)"); the 1.125 GHz grade has not been laid out from it (run record "Sustained event rate").
- The testbench's `event_cycles` is measured on the workload case only, between each stream's own first beats and from an idle block, so it holds latency as well as rate; the same interval reaches 558 cycles for the searched pile-ups (specification, "Cycle budget").
- Several statements of the interface and integration notes added in release 1.2 (the register port in the first cycles of its reset, the BIST start while a stream discards a long event's tail, the order of a template write and an event's first beat, the counters across a BIST run, stopped clocks, the register handshake at any ratio outside the resets) rest on RTL simulation outside the project's testbench, which does not check them.
- Release 1.2 keeps the ID of release 1.1 (0x05D0_0101), so software cannot tell the two apart by it.
- The delay cells of the routing stage go on a listed set of register pins (30 in release 1.2's top, 2 in the grade's), found from the flat timing of one layout (runs R12-C2, R12-C3). A layout that moves those paths must be checked again, and the flat shift-mode hold margins left are small: +0.5 ps at FF in release 1.2 and +2.3 ps at SS in the grade.
- The top bench cannot tell from the ports whether an overflow found in the cycle of its clear stays set; the register block's unit bench checks that priority exactly.
- Sign-off's mutants check on release 1.3's candidate (run R13-F1) drew three control mutants of the spine that survive. Two are run F1's, the row buffer's flush word and partition port 0's linger count (run record "Mutant survivors"). The third, quadrant 1's seed-select parity compare stuck at 1 (`spine_seed_select.sv` line 79), is new: it would put a border unit's last-column seed of one event into the next event's list when both arrive in one cycle with a single interior seed. The spine is release 1.2's, so it stands in release 1.2 too, whose own draw (R12-S2) did not pick it. It has not been analysed further, and no test has been added for it.
- The candidate partition's sign-off (R13-S1) drew two more survivors in arithmetic that release 1.0's partition shares: bit 2 of an XOR in the reciprocal unit's carry-save tree of lane 2 (`part_csa_tree.sv` line 72) and bit 8 of the sum-or-carry term in lane 6's reciprocal step (`part_reciprocal.sv` line 159). Their other two survivors are run F1's. Neither new one has been analysed, and no test has been added.
- Two mutants of the partition survive sign-off's mutants check in runs R12-S1 and R12-S3: the numerator write outside the drain and the reset of lane 7's reciprocal steps. Run F1 saw them and two at the top (the reset value of quadrant 1's closing-pass word and the count-down of partition 0's clock-gate work flag), which the top's draw of R12-S2 did not pick. Each changes only state that is reloaded before it is read, or only power, so no test can reach it; the reasons are in the run record "Mutant survivors" (run F1, commit b4a49cd), where only the row buffer's has a proof.
- The BIST reopening time and the register handshake at other clock ratios, now in the interface note, were found and checked by simulation only; the ratio is checked at 6 ns and not across resets.
- Only lane 5 of each partition, in one pile-up event, fills a lane's value queue to the point where its reservation matters.
- The top's global route ends with one gcell edge one track over the adjusted capacity, and the partition's with 6; detailed routing clears them with no violation, against the flow's rule of none (run record "Closure of the top").
- Release 1.2's top keeps release 1.0's grid script, whose M9 supply pins overhang the die by 9 nm at the north and south ends; the grade's grid option that ends them at the die edge was left out, so that release 1.2 keeps release 1.0's grid and bump feed points.
- Every SRAM-based figure rests on the register files' abstract, typical-only views and is an estimate; their cells are empty in the GDS.
- Sign-off's DRC runs the deck on a sample of windows: 72 of the partition's 360 and 340 of the top's 1,700. ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.
- Release 2.1's stuck-at patterns are not finished: those of runs D5 and D6 were made for release 2.0's netlists; for release 1.2 the generator and the serial simulation of nine slots have run (D11, 97.982% test coverage, 1,943 patterns, 0 mismatches), but not the direct simulation, self-test or injection, and for the grade nothing. `make gemshorn_12-patterns` and `make grade-patterns` have not run. For release 2.0, the stuck-at test coverage missed its goal of 98% in both configurations (release 1.1: 97.979%, run D5; grade: 97.983%, run D6), after three attempts at the generator (run record "Scan test patterns"). In the denominator, 41,468 collapsed faults (1.59%) are blocked by the test constants, 40,955 of them on the way to a clock gate's enable, which `test_mode` overrides in capture; 9,379 (0.36%) are blocked by a register file's unknown output, and 1,828 (0.07%) are clock-gate test enables stuck low that the chain test leaves undecided. Graded with every gate's test enable on `scan_en` instead, as analysis only, the same generator reaches 99.569% (run D7). No design change is part of the patterns.
- The fault-injection check of the grader ran only in part: the 50 detected faults of each configuration's partition all agree (runs D9, D10), but release 1.1's 20 faults of other classes did not finish in the session, and the grade's were not run. The pattern steps have not run as single commands, nor in a release chain.
- The patterns test stuck-at faults only. Transition and other at-speed faults are not tested, since the capture runs on `clk_scan` at 10 ns, and the register files are tested by the BIST alone.
- The grader follows a clock-gate test enable stuck low through the chain test only, not through the patterns' own loads and captures; where the chain test does not show the fault it is left undecided (aborted), although simulation shows most such faults detected.
- The drop analysis is static only; dynamic drop and current density are judged by no check.
- The constraints source their budgets' reference pin from the sign-off command's SDC helper; a chip team without it must name a register clock pin of its own (integration notes, "Known limitations").

## Release 1.3 candidate (941 ps)

<img src="runs/osd_part_13-routed.png" width="120" alt="osd_part_13 routed"> <img src="runs/gemshorn_13-routed.png" width="160" alt="gemshorn_13 routed">

Release 1.3's candidate repairs the sustained event rate: the partition's slot planner deals each group's heaviest cells to the least-loaded lanes on current loads (`eco/release-1.3.patch`, applied to a copy of release 1.2's sources). It is laid out at 941 ps as the partition `osd_part_13`, in release 1.0's outline and with its constraints, and release 1.2's top around it as `gemshorn_13` (run record "Release 1.3 candidate"). The 1.125 GHz grade is not rebuilt from it. No hand-off views or test patterns have been made for it.

| target | limit | result | run |
|---|---|---|---|
| sign-off, partition `osd_part_13` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed in a whole run that records its figures | R13-S1 sign-off |
| sign-off, top `gemshorn_13` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed in a whole run that records its figures; the partition's own run R13-S1 read as PASS | R13-S3 sign-off |
| core clock, partition, extracted, every mode | 941 ps; SS setup, FF hold | setup +33.9 ps, hold +4.5 ps | R13-S1 sign-off |
| core clock, top, extracted, every mode | same | setup +42.2 ps, hold +4.0 ps; 63 of 63 slack items; 420.4 mW (est.) | R13-S3 sign-off |
| flat timing across both levels, func, BIST, shift | met | func SS setup +25.3 ps, FF hold +3.2 ps; shift FF hold +3.2 ps (est.) | R13-C1 check |
| sustained rate, events offered every 477 cycles (RTL) | every event taken within a cycle of its offer | all 54 sequences of the rate run, the searched pile-ups included; busiest lane 25 to 27 pairs | R13-E3 check |
| throughput (`event_cycles`, RTL bench) | at most 477 | 428 | R13-S1 sign-off, bench |
| static IR drop, partition / top | 0.5% / 2.5% per rail | 0.37% / 1.88% (worst rail; est.) | R13-S1, R13-S3 sign-off |
| BIST on the routed netlists | under 2,000 cycles, fault caught | 1,300, flags read back, 52 of 52 macros without logic on their pin paths | R13-C1 check |
| scan shift, 72 chains, routed netlists | every chain | 72 of 72, 102,037 scan flops | R13-C1 check |
| four-state reset; idle power; latency; SLVT | none unknown; at most 15%; at most 5 cycles; at most 35% | none unknown; 5.4%; 4; 0% | R13-C1 check |
| partition cells | 200,000 | 100,860 (sign-off's count); 114,623 placed, utilization 55.4% | R13-S1 sign-off |

## Speed grade 1.125 GHz (release 2.1)

<img src="runs/osd_part_1125-routed.png" width="120" alt="osd_part_1125 routed"> <img src="runs/gemshorn_1125-routed.png" width="160" alt="gemshorn_1125 routed">

The grade lays out the patched sources afresh at 888 ps as the levels `osd_part_1125` and `gemshorn_1125`, the clocks entering through the west channel, with release 1.1's outlines and partition pin order (run record "Speed grade 1.125 GHz"). Release 2.1 builds it from release 1.2's sources: the partition comes out byte for byte as release 2.0's (run G2), and the top is laid out again with the grade's scripts and two delay cells on register-port paths (run R12-G2; run record "Release 1.2"). The bench's workload interval bound is 444 cycles for the grade (`+event_bound`, its 441 at 0.888 ns plus three), since the interval depends on the core period through the bench's start-up alone; `make interval-sweep` gave 436 to 444 cycles at 0.880 to 0.896 ns on release 1.1's sources, within the grade's limit of 449. The table's figures are those of the whole sign-off runs R12-S3 and R12-S4, which record their figures, and of the grade's own checks in run R12-C5.

| target | limit | result | run |
|---|---|---|---|
| sign-off, `osd_part_1125` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed in a whole run that records its figures | R12-S3 sign-off |
| sign-off, `gemshorn_1125` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed in a whole run that records its figures | R12-S4 sign-off |
| partition setup / hold, extracted, every mode | 888 ps; SS setup, FF hold | +31.2 ps / +7.6 ps | R12-S3 sign-off |
| top setup / hold, extracted, every mode | same | +25.1 ps / +2.3 ps; 63 of 63 slack items | R12-S4 sign-off |
| flat timing across both levels, func, BIST, shift | met | func SS setup +23.3 ps, FF hold +8.3 ps; shift SS hold +2.3 ps; every mode passes | R12-C5 check |
| throughput (`event_cycles`, RTL bench at 0.888 ns) | at most 449 | 441 (the workload case only, as at 941 ps) | R12-S4 sign-off |
| sustained rate, events offered every 449 cycles (RTL) | every event taken within a cycle of its offer, every legal event mix | not met: 12 of 54 sequences fall behind, the searched pile-ups, costing 478 to 505 cycles an event | R13-E1 check |
| BIST, RTL bench and routed netlists at 0.888 ns | under 2,000 cycles | 1,300, flags read back | R12-S4 sign-off; R12-C5 check |
| coverage, lines / branches | 90% | partition 100% / 99.4%; top 99.8% / 99.6% | R12-S3, R12-S4 sign-off |
| mutants caught | sign-off's mutants check | partition 96.7% (control 95.0%); top 100% (control 90.0%) | R12-S3, R12-S4 sign-off |
| static IR drop, partition / top | 0.5% / 2.5% per rail | 0.39% / 1.99%, 2.38% in all (worst rail; est.) | R12-S3, R12-S4 sign-off |
| clock arrival at the top's registers, SS | shorter than release 1.2's (736.5 ps by the same script) | 567.2 ps mean, 70.2 ps skew over all registers; partition 288.8 ps from its pin | R12-C5 check |
| SLVT share | at most 35% at each level and in all | spine 0.83%, partition 0.49%, whole 0.52% | R12-C5 check |
| idle standard-cell power | at most 15% of workload | 5.7% | R12-C5 check |
| latency, input port to bank write | at most 5 cycles | 4 | R12-C5 check |
| scan shift through all 72 chains | every chain | 72 of 72 on the routed netlists | R12-C5 check |
| hand-off views | built and checked | every check of both levels passes | R12-H2 (`make grade-handoff`) |
| top's M9 supply pins | inside the die | inside (release 1.0 overhangs 9 nm) | R12-G2 |

### Open items of the grade

- The grade's top passes hold at sign-off by 2.3 ps at FF (run R12-S4; release 2.0's layout: 6.9 ps).
- The SLVT plan's swaps are mostly undone by the sizing after the tree, which cannot pick the barred flavour: 548 of the partition's 4,983 remain.
- The grade's bump feed points (`signoff/gemshorn_1125.power.toml`) are release 1.1's, equal to the grade's grid stage output.
- Every grade run starts its events at one phase of the cluster sorter's nine-cycle stall window; only the period sweep moves that phase, and it gives at most 444 cycles.
- The top's scan check once lost its log in mid-run, and did so again in run R12-C4 on release 1.2's top: the check found no shift log when the simulation ended, though the log shows every chain passing. This time the cause was found: a layout make started beside it reached the patched copy's stamp through the grade partition's sources and made the copy anew, since a copied file had changed, so the folder that the check ran from was deleted under it. Any check or sign-off that runs from the patched copy is exposed to this; keep other makes that reach the copy from running beside it. The check was run again alone on the same netlists and passed.

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's self-checks, regenerates the test cases and compares them, runs the `signoff` function checks (lock, design, bench, mutants, coverage) of the partition and the unit benches of the BIST controller and register handshake, applies the patches of releases 1.1 and 1.2 to a copy of the sources and runs that copy's model checks, case comparison, unit benches and the function checks of release 1.2's top, takes the partition through placement with its floorplan check and an equivalence check of its netlist against the RTL, places release 1.2's top with its own floorplan check, compares the committed bump feed points with the top's grid, and runs the early sign-off of both levels. It does the same for the 1.125 GHz grade (function checks, placement of both levels, floorplan and equivalence checks, bump feed points, early sign-off), on cores of its own. Last, it runs the unit tests of the stuck-at pattern generator and grader (`tests/unit/dft/run.sh`) on hand-made cases and on a full-scan copy of the seed finder synthesized from the RTL, with their bad inputs. Its last line is `ci: N passed, N failed`.

    make signoff                                   # release 1.2 and the 1.125 GHz grade side by side: GDS, own checks, sign-off of four levels
    make grade-checks                              # the grade's own checks on its built netlists
    make grade-handoff                             # hand-off views of both grade levels, with their checks
    make interval-sweep                            # RTL workload run at 0.880 to 0.896 ns against the grade's interval limit
    make event-rate                                # sustained event rate in RTL simulation, events offered every 477 and 449 cycles (2 min)
    make event-rate-search                         # hill-climbing search for the costliest pile-up, after make event-rate (about 20 min on 12 cores)
    make event-rate-1.3                            # the same rate check on release 1.3's candidate patch (planner repair)
    make signoff-1.3                               # release 1.3's candidate at 941 ps: layout, own checks, rate check, sign-off of both levels
    make pictures-1.3 gemshorn_13-handoff          # its layout pictures; its hand-off views (not yet run)
    make final-osd_part_1125 gemshorn_1125-final   # the grade's partition and top to GDS
    make survivor-proof survivor-harness           # the rerunnable evidence behind the mutant survivors
    make release                                   # the same with the release bars, from a clean clone
    make release-1.2                               # its first chain alone: release 1.2, two sign-offs (about 3 h)
    make release-grade                             # its second chain alone: the 1.125 GHz grade, two sign-offs (3 to 3.5 h)
    make gemshorn_12-handoff                       # hand-off views of the partition and release 1.2's top
    make gemshorn_12-patterns                      # release 1.2's stuck-at patterns, fault list and coverage, with their simulation and checks
    make grade-patterns                            # the same for the 1.125 GHz grade
    make final-osd_part netlist-osd_part           # partition: synthesis to GDS and routed netlist
    make eco-src                                   # the copy of the sources with the patches of releases 1.1 and 1.2
    make gemshorn_12-final gemshorn_12-netlist     # release 1.2's top: partition views, synthesis to GDS and routed netlist
    make gemshorn-final gemshorn-netlist           # release 1.0's top, from the unpatched sources
    make check-routed-osd_part check-routed-gemshorn_12
    make unit-control                              # unit benches of the BIST controller and register handshake
    signoff run signoff/gemshorn_12.toml           # sign-off of a level (osd_part, gemshorn_12, osd_part_1125, gemshorn_1125)

`build/` should be a link to a folder outside the checkout. `make signoff`, `make release` and its two chains refuse to start when it has less than 55 GB free (28 GB for `release-1.1`, 27 GB for `release-grade`), and run one sign-off at a time on the machine, since a partition's takes up to 33 GB of memory. Each stage saves its database and DEF there and reruns only when the content of its inputs changes.

### Checks on the final netlists

The sign-off command does not measure these; the project's own scripts do, on the routed netlists of both levels. `make signoff` runs them from the patched copy of the sources, on release 1.2's top and on the grade. Each has a self-test that must fail on broken inputs.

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
| hand-off views against layout and flat timing | LEF pins and size, Liberty arcs within 1 or 5 ps, SDC slack | `make gemshorn_12-handoff` |
| idle standard-cell power | at most 15% of workload | `tests/netlist/power/run.sh` |
| utilization, pin sides, macro orientation, channels, chains | the specification's floorplan | `scripts/check_floorplan.tcl`, `scripts/check_top_floorplan.tcl` |

## Tools

- `signoff` is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off.
- Synthesis, layout, simulation and equivalence use the team's tools, named only in `tools/` (see `tools/README.rst` for versions and which tool runs each step).
- Open tools: Verilator (the bench), Yosys, OpenROAD (layout pictures), Python 3 (the reference model).
- The pattern generator is C++17 (g++) with the CaDiCaL SAT solver from Debian's `libcadical-dev`; its Python scripts use NumPy.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, integration notes, design review |
| `rtl/` | SystemVerilog: `lib/` wrappers, `part/` the partition, `spine/` the spine and the top |
| `sim/macros/` | simulation models of the three register-file macros |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, release 1.2's top (`flow/release_1_2.mk`), and the release 1.1 ECO stage (`flow/gemshorn_eco/`, no longer built) |
| `eco/` | the source patches of releases 1.1 and 1.2 and the description of release 1.1's patched design |
| `dft/` | the stuck-at pattern generator and fault grader, the STIL writer and reader, the pattern simulation |
| `tools/` | the make include and scripts that name the team's tools |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations and locked limits; the open items stand in `tb/pending` |
| `runs/` | the table of runs and a record of each run that decided something |
