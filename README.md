# GEMSHORN-OSD

GEMSHORN-OSD is the overlapping-shower deconvolution unit of an endcap calorimeter trigger. It takes one event every 477 core cycles on four 64-bit cell streams (one per quadrant), finds up to eight 3x3 local-maximum seeds per quadrant across quadrant borders, fits overlapping 5x5 shower templates with four multiplicative NNLS updates, splits each cell's energy among the clusters and sends the sorted clusters on one 64-bit stream. It is built in ASAP7 at 941 ps (1.0625 GHz) as a top level, `gemshorn`, with the spine logic and four instances of one hardened partition, `osd_part`, and 52 SRAM macros. Memory BIST (March C-) and scan run across both levels.

<img src="runs/osd_part-routed.png" width="120" alt="osd_part routed"> <img src="runs/gemshorn-routed.png" width="160" alt="gemshorn routed">

Routed partition (left, 149.7 x 239.5 um) and top with the release 1.1 ECO (right, 333.4 x 491.1 um, the spine in the middle and the partitions as blocks), as rebuilt in run R2.

**State: release 2.0, signed off at every level.** Release 2.0 holds two grades of the block: release 1.1 at 941 ps (the partition `osd_part` and the ECO'd top `gemshorn_eco`) and the 1.125 GHz grade at 888 ps (`osd_part_1125` and `gemshorn_1125`, section "Speed grade 1.125 GHz" below; integration notes, "Changes in release 2.0"). Runs R3 and R4 are the two chains of `make release` on commit 9f93d59, each from a clean clone with an empty build folder, started together in one session. R3 (`make release-1.1`) rebuilt release 1.0's partition and top to GDS, applied the release 1.1 ECO, built and checked the hand-off views and passed every own check; R4 (`make release-grade`) did the same for the grade. All four levels gave SIGNOFF PASS under the release bars, each within the record of `runs/signoff.csv` (run record "Release 2.0"). Every layout equals its last signed-off build, byte for byte in DEF and in GDS once the write dates are cleared, and every sign-off figure of R3 equals R2's but the mutant score, which the bench changes of run F1 raised. Release 2.0 is the commit that records R3 and R4; only documents and run records have changed since 9f93d59.

| release | commit | levels | core clock | made by | main figures |
|---|---|---|---|---|---|
| 1.0 | 09ff5e7 | `osd_part`, `gemshorn` | 941 ps | R1 | setup +29.7 / +26.6 ps, hold +6.6 / +10.1 ps (partition / top); 437 event cycles, 1,300 BIST cycles |
| 1.1 | 1b49910 | `osd_part`, `gemshorn_eco` | 941 ps | R2 | ERRORS bits 13:10 added by ECO; top setup +26.6 ps, hold +7.6 ps; 95.0 / 423.1 mW, drop 0.38% / 1.88% (est.) |
| 2.0 | the commit that records R3 and R4 | release 1.1's, `osd_part_1125`, `gemshorn_1125` | 941 and 888 ps | R3, R4 | release 1.1's figures again (R3); grade setup +31.2 / +19.0 ps, hold +7.6 / +6.9 ps, 98.7 / 440.5 mW, drop 0.39% / 1.96% (est.), 441 of 449 event cycles, 1,300 BIST cycles (R4) |
| 2.1 | not yet made | release 2.0's, with stuck-at test patterns | 941 and 888 ps | none yet | patterns and coverage made (runs D5, D6); the release run of both chains with the pattern steps has not run |

Release 2.1 adds stuck-at test patterns for both configurations, made by the project's own pattern generator and fault grader (`dft/`, run record "Scan test patterns"). The patterns, fault lists and coverage reports are built by `make eco-patterns` and `make grade-patterns` and are steps of both release chains; release 2.1 itself, one commit on which both chains pass with them, has not been made yet.

Release 1.1 is release 1.0 with one functional ECO on the routed top: ERRORS bits 13:10 flag a seed-list overflow on each quadrant, and the ID reads 0x05D0_0101 (interface note, register map; integration notes, "Changes in release 1.1"). Release 1.0's sources and scripts are unchanged and `make` still builds its databases; the ECO is a source patch in `eco/`, applied to a copy, and a scripted stage on release 1.0's routed top (run record "Release 1.1"). Releases are named by their commits, and the repository holds no tag.

## Targets and results

The table gives release 1.1, as signed off in run R2 and again, with every figure equal, in run R3 on release 2.0's commit. Every figure that rests on the SRAM macros comes from their abstract views and is an estimate (marked "est."). "R2 sign-off" is the sign-off command's report in run R2, "R2 check" the project's own check in it; "R4 sign-off" and "R4 check" below are the same for run R4. "F1 sign-off" is run F1, sign-off's function checks (design, bench, mutants, coverage, with `--record`) of commit b4a49cd at both levels and both releases, after the bench answered the mutant survivors; the designs of releases 1.0 and 1.1 are unchanged by it. The partition is release 1.0's, and its figures equal R1's.

| target | limit | result | run |
|---|---|---|---|
| sign-off, partition `osd_part` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed under the release bars | R2 sign-off |
| sign-off, top with the ECO, `gemshorn_eco` | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed under the release bars, frozen against release 1.0 | R2 sign-off |
| ECO: ports, pins, pin order, outline, placement | unchanged from release 1.0 | unchanged; 22 cells of the replaced cones removed, each listed | R2 sign-off, frozen |
| ECO: cells added | at most 159, counted from the patch | 151 | R2 sign-off, goals |
| ECO: nets rerouted | at most 320, counted from the patch | 313 | R2 sign-off, goals |
| core clock, partition, extracted parasitics, every mode | 941 ps; setup at SS, hold at FF, 5% OCV | setup +29.7 ps, hold +6.6 ps; 54 of 54 slack items in func, BIST and shift at SS, TT and FF | R2 sign-off |
| core clock, top, extracted parasitics, every mode | same | setup +26.6 ps, hold +7.6 ps (release 1.0: +10.1 ps; the worst is a new scan link); 63 of 63 slack items; clock arrival at the registers 737 ps (SS) | R2 sign-off |
| flat timing across both levels, func, BIST and shift, SS and FF | met | func SS setup +13.9 ps, SS hold +19.1 ps, FF hold +6.9 ps; shift FF hold +3.9 ps (est.) | R2 check |
| slew, capacitance, fanout, top | Liberty and 320 ps | slew: worst 271 ps at SS, on an input of an ECO gate (release 1.0: 176 ps); capacitance and port buffers pass | R2 sign-off |
| DRC, both streams | no class beyond a stock block's | none beyond the stock classes at either level | R2 sign-off |
| static IR drop, partition | 0.5% per rail | 0.33% (VDD), 0.38% (VSS) (est.) | R2 sign-off |
| static IR drop, top | 2.5% per rail | 1.60% (VDD), 1.88% (VSS) (est.) | R2 sign-off |
| static IR drop, sum of the levels | 3% per rail | 1.93% (VDD), 2.26% (VSS) (est.) | R2 sign-off |
| throughput (`event_cycles`, RTL bench) | at most 477 | 437 | R2 sign-off, bench |
| BIST, all 52 macros, RTL bench | under 2,000 cycles | 1,300 | R2 sign-off, bench |
| BIST on the routed netlists | under 2,000 cycles, fault caught | 1,300, injected fault caught | R2 check |
| every BIST fail flag set and clear, routed netlists | read-back equals the injected set | two runs of 26 faulted macros each, exact, 1,300 cycles each (est.) | R2 check |
| no BIST logic on the macros' pin paths | buffers and the forwarding mux only | 52 of 52 macros | R2 check |
| scan: 16 chains per partition, 8 in the spine | shift through every chain | 72 of 72 on the routed netlists; chains of 1,427 to 1,428 flops (partitions) and 1,346 to 1,347 (spine, one new register each) | R2 check |
| scan chain description | every chain and flop | 72 chains, 102,132 flops, equal to the netlist trace | R2 check |
| four-state reset | no control output unknown | none unknown at either level | R2 check |
| idle standard-cell power | at most 15% of workload | 5.3% (8.38 of 158.24 mW at TT) | R2 check |
| latency, input port to bank write | at most 5 cycles | 4 | R2 check |
| SLVT share | at most 35% | 0% at each level | R2 check |
| coverage of the bench | 90% of lines and branches | partition lines 100%, branches 99.4%; top lines 99.7%, branches 99.5% | F1 sign-off |
| mutants caught | sign-off's mutants check | partition 96.7% (control 95.0%); top 100% (control 90.0%) at release 1.0 and 1.1; the four survivors change no port or register under any input that the interface note allows (run record "Mutant survivors"); the designs of both releases are unchanged by these bench changes | F1 sign-off, commit b4a49cd |
| partition cells | 200,000 (corrected from the planned 25,000, see the specification's "Size") | 98,327 (sign-off's count of the synthesized netlist); 112,864 placed | R2 sign-off |
| top-level cells (spine) | 30,000 planned (45,000 ceiling) | 32,133 (size check passes); 46,310 placed | R2 sign-off, R2 check |
| partition outline | near 1.6:1, 53% start; at most 35,900 um2 | 149.688 x 239.490 um = 35,849 um2, 1.600 | R2 sign-off |
| top outline | at most 163,800 um2 | 333.396 x 491.130 um = 163,741 um2 | R2 sign-off |
| routing layers | partition M1 to M6; top signals to M7, supply to M9 | as required | R2 sign-off |
| channel between partitions | at most 12 um | 8.14 um | R2 check |
| hand-off views | built and checked | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, scan chain description of each level; every check passes | R2, `make eco-handoff` |
| stuck-at test coverage, collapsed faults: spine / partitions / whole block | at least 98% (goal) | 97.811% / 97.996% / 97.979%: missed; every clock gate is open in capture, so the logic of its enable is never observed (open items) | D5 |
| stuck-at fault coverage, same faults | reported | 91.68% / 91.64% / 91.65% | D5 |
| test patterns | at most 4,000 (goal) | 1,493 after a chain test, 21.4 ms of test at 100 MHz shift | D5 |
| pattern generation, 8 threads | at most 1 hour and 8 GB (goal) | 12.4 min on 4 cores (10.7 min on 8, D3), 2.7 GB; runs D3, D4 and D5 gave the same pattern files byte for byte | D5, D3, D4 |
| pattern simulation on the routed netlists | no mismatch (goal) | serial: chain test and 8 patterns, 903,876 bits at the ports, 0 mismatches; direct: all 1,493 patterns, 149,605,689 bits, 0 mismatches | D9 |
| grader against fault injection | every detected fault mismatches on its pattern, no other one does | 50 detected faults of the partition, chosen by a named seed, each mismatches on its named pattern; the 20 faults of other classes did not finish (open items) | D9 |

### Open items

- The ECO left the top's worst slew at 271 ps at SS, on an input of one of its gates (limit 320 ps; release 1.0: 176 ps), because the stage adds no repair buffers to the new nets.
- Four of the eight scan links that the ECO added are long (21 to 153 um of added wire), since the four new error flops sit together and each goes into a different spine chain. Each long link has a buffer at each end.
- The top bench cannot tell from the ports whether an overflow found in the cycle of its clear stays set; the register block's unit bench checks that priority exactly.
- Four mutants survive sign-off's mutants check: at the top the reset value of quadrant 1's closing-pass word and the count-down of partition 0's clock-gate work flag, in the partition the numerator write outside the drain and the reset of lane 7's reciprocal steps. Each changes only state that is reloaded before it is read, or only power, so no test can reach it; the reasons are in the run record "Mutant survivors" (run F1, commit b4a49cd), where only the row buffer's has a proof. The bench changes of that run leave the RTL of releases 1.0 and 1.1 unchanged.
- The BIST reopening time and the register handshake at other clock ratios, now in the interface note, were found and checked by simulation only; the ratio is checked at 6 ns and not across resets.
- Only lane 5 of each partition, in one pile-up event, fills a lane's value queue to the point where its reservation matters.
- The top's global route ends with one gcell edge one track over the adjusted capacity, and the partition's with 6; detailed routing clears them with no violation, against the flow's rule of none (run record "Closure of the top").
- The top's M9 supply pins overhang the die by 9 nm at the north and south ends. Mending that changes release 1.0's grid, which the ECO must not touch.
- Every SRAM-based figure rests on the register files' abstract, typical-only views and is an estimate; their cells are empty in the GDS.
- Sign-off's DRC runs the deck on a sample of windows: 72 of the partition's 360 and 340 of the top's 1,700. ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.
- The stuck-at test coverage misses its goal of 98% in both configurations (release 1.1: 97.979%, run D5; grade: 97.983%, run D6), after three attempts at the generator (run record "Scan test patterns"). In the denominator, 41,468 collapsed faults (1.59%) are blocked by the test constants, 40,955 of them on the way to a clock gate's enable, which `test_mode` overrides in capture; 9,379 (0.36%) are blocked by a register file's unknown output, and 1,828 (0.07%) are clock-gate test enables stuck low that the chain test leaves undecided. Graded with every gate's test enable on `scan_en` instead, as analysis only, the same generator reaches 99.569% (run D7). No design change is part of the patterns.
- The fault-injection check of the grader ran only in part: the 50 detected faults of each configuration's partition all agree (runs D9, D10), but release 1.1's 20 faults of other classes did not finish in the session, and the grade's were not run. The pattern steps of `make eco-patterns` and `make grade-patterns` have not run as single commands, nor in a release chain.
- The patterns test stuck-at faults only. Transition and other at-speed faults are not tested, since the capture runs on `clk_scan` at 10 ns, and the register files are tested by the BIST alone.
- The grader follows a clock-gate test enable stuck low through the chain test only, not through the patterns' own loads and captures; where the chain test does not show the fault it is left undecided (aborted), although simulation shows most such faults detected.
- The drop analysis is static only; dynamic drop and current density are judged by no check.
- The constraints source their budgets' reference pin from the sign-off command's SDC helper; a chip team without it must name a register clock pin of its own (integration notes, "Known limitations").

## Speed grade 1.125 GHz (release 2.0)

<img src="runs/osd_part_1125-routed.png" width="120" alt="osd_part_1125 routed"> <img src="runs/gemshorn_1125-routed.png" width="160" alt="gemshorn_1125 routed">

The grade lays out release 1.1's sources afresh at 888 ps as the levels `osd_part_1125` and `gemshorn_1125` (runs G2 and GT5 in `runs/runs.rst`, the clocks entering through the west channel), with release 1.1's outlines and partition pin order and no RTL change (run record "Speed grade 1.125 GHz"). Both grade levels first passed sign-off on these layouts in whole `--record` runs (SG3, SGT1) and under the release bars (SG4, SGT3), on commits that differed only in recorded figures. The bench's workload interval bound is 444 cycles for the grade (`+event_bound`, its 441 at 0.888 ns plus three), since the interval depends on the core period through the bench's start-up alone; `make interval-sweep` gives 436 to 444 cycles at 0.880 to 0.896 ns, within the grade's limit of 449. **Run R4, `make release-grade` of commit 9f93d59 from a clean clone with an empty build folder, rebuilt both grade levels to the same layouts, passed all 22 steps before sign-off (layouts, checksums, hand-off views and their checks, floorplan and routed checks, the 13 own checks) and gave SIGNOFF PASS under the release bars for both levels, with SG4's and SGT3's figures (run record "Release 2.0").** The table's figures are R4's.

| target | limit | result | run |
|---|---|---|---|
| sign-off, `osd_part_1125` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed under the release bars, record 16 of 16 | R4 sign-off |
| sign-off, `gemshorn_1125` | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed under the release bars, record 17 of 17 | R4 sign-off |
| partition setup / hold, extracted, every mode | 888 ps; SS setup, FF hold | +31.2 ps / +7.6 ps | R4 sign-off |
| top setup / hold, extracted, every mode | same | +19.0 ps / +6.9 ps; 63 of 63 slack items | R4 sign-off |
| flat timing across both levels, func, BIST, shift | met | func SS setup +11.4 ps, FF hold +7.1 ps; every mode passes | R4 check |
| throughput (`event_cycles`, RTL bench at 0.888 ns) | at most 449 | 441; 436 to 444 over 0.880 to 0.896 ns | R4 sign-off; interval sweep |
| BIST, RTL bench and routed netlists at 0.888 ns | under 2,000 cycles | 1,300, flags read back | R4 sign-off; R4 check |
| coverage, lines / branches | 90% | partition 100% / 99.4%; top 99.8% / 99.6% | R4 sign-off |
| mutants caught | sign-off's mutants check | partition 96.7% (control 95.0%); top 100% (control 90.0%) | R4 sign-off |
| static IR drop, partition / top / sum | 0.5% / 2.5% / 3% per rail | 0.39% / 1.96% / 2.35% (worst rail, VSS; est.) | R4 sign-off |
| clock arrival at the spine's registers, SS | shorter than release 1.1's (741.7 ps by the same script) | 505.7 ps mean, 56.3 ps skew over all registers; partition 288.4 ps from its pin | R4 check |
| SLVT share | at most 35% at each level and in all | spine 1.04%, partition 0.49%, whole 0.54% | R4 check |
| idle standard-cell power | at most 15% of workload | 5.6% | R4 check |
| latency, input port to bank write | at most 5 cycles | 4 | R4 check |
| scan shift through all 72 chains | every chain | 72 of 72 on the routed netlists (top in 198 s) | R4 check |
| hand-off views | built and checked | every check of both levels passes | R4 (`make grade-handoff`) |
| top's M9 supply pins | inside the die | inside (release 1.0 overhangs 9 nm) | R4 (GT5 rebuilt) |
| stuck-at test coverage, collapsed: spine / partitions / whole block | at least 98% (goal) | 97.770% / 98.004% / 97.983%: missed for the spine and the whole block, for the same cause as release 1.1's | D6 |
| stuck-at fault coverage, same faults | reported | 91.648% / 91.877% / 91.857% | D6 |
| test patterns | at most 4,000 (goal) | 1,470 after a chain test, 21.06 ms (2,106,428 cycles) of test at 100 MHz shift | D6 |
| pattern generation, 8 threads | at most 1 hour and 8 GB (goal) | 24.7 min on 4 cores, 2.9 GB | D6 |
| pattern simulation on the routed netlists | no mismatch (goal) | serial: chain test and 8 patterns, 903,756 bits at the ports, 0 mismatches; direct: all 1,470 patterns, 147,297,690 bits, 0 mismatches | D10 |
| grader against fault injection | every detected fault mismatches on its pattern, no other one does | 50 detected faults of the partition, chosen by a named seed, each mismatches on its named pattern; faults of other classes not run (open items) | D10 |

### Open items of the grade

- The SLVT plan's swaps are mostly undone by the sizing after the tree, which cannot pick the barred flavour: 548 of the partition's 4,983 remain.
- The grade's bump feed points (`signoff/gemshorn_1125.power.toml`) are release 1.1's, equal to the grade's grid stage output.
- Every grade run starts its events at one phase of the cluster sorter's nine-cycle stall window; only the period sweep moves that phase, and it gives at most 444 cycles.
- The top's scan check once lost its log in mid-run, most likely to a second run on the same folder; the cause was not found, and the check now refuses a second run on its folder.

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's self-checks, regenerates the test cases and compares them, runs the `signoff` function checks (lock, design, bench, mutants, coverage) at both levels and the unit benches of the BIST controller and register handshake, applies the release 1.1 patch to a copy of the sources and runs that copy's model checks, case comparison, unit benches and the function checks of the ECO's sign-off configuration, takes the partition through placement with its floorplan check and an equivalence check of its netlist against the RTL, places the top with its own floorplan check, compares the committed bump feed points with the top's grid, and runs the early sign-off of both levels. It does the same for the 1.125 GHz grade (function checks, placement of both levels, floorplan and equivalence checks, bump feed points, early sign-off), on cores of its own. Last, it runs the unit tests of the stuck-at pattern generator and grader (`tests/unit/dft/run.sh`) on hand-made cases and on a full-scan copy of the seed finder synthesized from the RTL, with their bad inputs. Its last line is `ci: N passed, N failed`.

    make signoff                                   # releases 1.0/1.1 and the 1.125 GHz grade side by side: GDS, own checks, sign-off of four levels
    make grade-checks                              # the grade's own checks on its built netlists
    make grade-handoff                             # hand-off views of both grade levels, with their checks
    make interval-sweep                            # RTL workload run at 0.880 to 0.896 ns against the grade's interval limit
    make final-osd_part_1125 gemshorn_1125-final   # the grade's partition and top to GDS
    make survivor-proof survivor-harness           # the rerunnable evidence behind the mutant survivors
    make release                                   # the same with the release bars, from a clean clone
    make release-1.1                               # its first chain alone: releases 1.0 and 1.1, two sign-offs (about 3 h)
    make release-grade                             # its second chain alone: the 1.125 GHz grade, two sign-offs (3 to 3.5 h)
    make eco-handoff                               # hand-off views of the partition and the ECO'd top
    make eco-patterns                              # release 1.1's stuck-at patterns, fault list and coverage, with their simulation and checks
    make grade-patterns                            # the same for the 1.125 GHz grade
    make handoff                                   # hand-off views of release 1.0's levels
    make final-osd_part netlist-osd_part           # partition: synthesis to GDS and routed netlist
    make gemshorn-final gemshorn-netlist           # release 1.0's top: partition views, synthesis to GDS and routed netlist
    make eco-src eco-synth eco-derive              # release 1.1: patched copy, its synthesis, the derived cell changes
    make eco-final eco-netlist                     # release 1.1: the ECO stage on release 1.0's routed top, GDS and netlist
    make check-routed-osd_part check-routed-gemshorn check-routed-gemshorn_eco
    make unit-control                              # unit benches of the BIST controller and register handshake
    signoff run signoff/gemshorn_eco.toml          # sign-off of a level (osd_part, gemshorn, gemshorn_eco)

`build/` should be a link to a folder outside the checkout. `make signoff`, `make release` and its two chains refuse to start when it has less than 55 GB free (28 GB for `release-1.1`, 27 GB for `release-grade`), and run one sign-off at a time on the machine, since a partition's takes up to 33 GB of memory. Each stage saves its database and DEF there and reruns only when the content of its inputs changes.

### Checks on the final netlists

The sign-off command does not measure these; the project's own scripts do, on the routed netlists of both levels. `make signoff` runs them from the patched copy of the sources, on the ECO'd top. Each has a self-test that must fail on broken inputs.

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
| hand-off views against layout and flat timing | LEF pins and size, Liberty arcs within 1 or 5 ps, SDC slack | `make handoff` |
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
| `flow/` | layout stages by level, and the release 1.1 ECO stage (`flow/gemshorn_eco/`) |
| `eco/` | the release 1.1 source patch and the description of the patched design |
| `dft/` | the stuck-at pattern generator and fault grader, the STIL writer and reader, the pattern simulation |
| `tools/` | the make include and scripts that name the team's tools |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations and locked limits; the open items stand in `tb/pending` |
| `runs/` | the table of runs and a record of each run that decided something |
