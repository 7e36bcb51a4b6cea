# GEMSHORN-OSD

GEMSHORN-OSD is the overlapping-shower deconvolution unit of an endcap calorimeter trigger. It takes one event every 477 core cycles on four 64-bit cell streams (one per quadrant), finds up to eight 3x3 local-maximum seeds per quadrant across quadrant borders, fits overlapping 5x5 shower templates with four multiplicative NNLS updates, splits each cell's energy among the clusters and sends the sorted clusters on one 64-bit stream. It is built in ASAP7 at 941 ps (1.0625 GHz) as a top level, `gemshorn`, with the spine logic and four instances of one hardened partition, `osd_part`, and 52 SRAM macros. Memory BIST (March C-) and scan run across both levels.

**State: not signed off.** Both levels are routed to GDS at 941 ps, and flat timing across both levels passes in every mode at SS and FF. The partition's whole sign-off run leaves its cell count open and its run record unwritten. The top's whole sign-off run of T8 passes 26 checks and fails two: the slew limit on its test-control trees, and DRC rule M4.W.3 (3,629 markers, not yet diagnosed); its levels check follows the partition (run record "Sign-off excerpts"). Every open item is in `signoff/pending`. RTL freeze: commit 286b9ec; later RTL changes need a reason from a report, a review or a failing test.

<img src="runs/osd_part-routed.png" width="160" alt="osd_part routed"> <img src="runs/gemshorn-routed.png" width="200" alt="gemshorn routed">

Routed partition (left, 149.7 x 239.5 um, macro columns on the east edge) and top (right, 333.4 x 491.1 um, spine in the middle, the partitions as blocks), runs P5 and T8.

## Targets and results

Figures name the run in `runs/runs.rst` and the commit that made them. Every figure that rests on the SRAM macros comes from their abstract views and is an estimate.

| target | limit | result | run, commit |
|---|---|---|---|
| core clock, partition, sign-off with extracted parasitics | 941 ps, SS setup, FF hold | setup +36.3 ps, hold +6.4 ps; slack 54 of 54 items, all modes | P5 sign-off, 55eec1e |
| core clock, top, routed | 941 ps | SS setup +21.0 ps, FF hold +9.2 ps (router's extraction); sign-off slack 63 of 63 items | T8, dbfa826 |
| slew at the test controls, top | 320 ps at SS | 451 ps on 43 pins of the scan_en and test_mode trees (open) | T8 sign-off |
| DRC, top stream | no class beyond a stock block's | 3,629 markers of M4.W.3 (open) | T8 sign-off |
| coverage of the bench, top | 90% of lines and branches | lines 99.7%, branches 99.5% | T8 sign-off |
| flat timing across both levels, every mode, SS and FF | met | met: func SS setup +21.0 ps, hold +16.2 ps; FF hold +7.5 ps; shift SS hold +16.2 ps | T8, dbfa826 |
| throughput (`event_cycles`, RTL bench) | at most 477 | 437 | sign-off bench, 824446b |
| coverage of the bench, partition | 90% of lines and branches | lines 100%, branches 99.1% | P5 sign-off |
| mutants caught, partition | sign-off's mutants check | passes: 93.3% caught (control 95.0%); survivors are listed in the testbench's notes | P5 sign-off |
| BIST, all 52 macros, RTL bench | under 2,000 cycles | 1,300 | sign-off bench, 824446b |
| BIST on the routed netlists | under 2,000 cycles, fault caught | 1,300, per-macro flags read back, injected fault caught | netlist run, T8 |
| scan shift through all 72 chains, routed netlists | every chain | 72 of 72 (partition chains 1,427 to 1,428 flops, spine 1,345 to 1,346) | netlist run, T8 |
| four-state reset, routed netlists | no control output unknown | none unknown | netlist run, T8 |
| latency, input port to bank write | at most 5 cycles | 4 (structural count on the routed netlists) | T8 |
| idle standard-cell power | at most 15% of workload | 5.2% (8.17 of 158.05 mW, TT) | netlist run, T8 |
| static IR drop, partition | 0.5% | 0.35% (VSS), 0.28% (VDD) | P5 sign-off |
| static IR drop, top | 2.5% | 2.07% (VSS), 1.89% (VDD) | T8 sign-off |
| partition cells | 200,000 limit (corrected from the planned 25,000, see the specification's "Size") | 98,327 (sign-off count of the synthesized netlist) | P5 sign-off |
| top-level cells (spine) | 30,000 planned (45,000 ceiling) | 32,013 synthesized (size check passes); 45,850 placed with tree and repair | T8 sign-off |
| SLVT share | at most 35% | 0% at each level | T8 |
| partition outline | near 1.6:1, 53% start | 1.600, 58.3% routed (fill aside) | P5 |
| partition routing layers | M1 to M6 | M1 to M6, supply pins on M6 | P5 |
| channel between partitions | at most 12 um | 8.14 um | T8 |
| top routing layers | signals to M7, supply to M9 | same; bumps at most 40 um apart on each rail | T8 |

Outlines: partition 149.688 x 239.490 um (35,849 um2); top 333.396 x 491.130 um (163,741 um2).

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's self-checks, regenerates the test cases and compares them, runs the `signoff` function checks (lock, design, bench, mutants, coverage) at both levels and the unit benches of the BIST controller and register handshake, takes the partition through placement with its floorplan check and an equivalence check of its netlist against the RTL, places the top with its own floorplan check, compares the committed bump feed points with the top's grid, and runs the early sign-off of both levels. Its last line is `ci: N passed, N failed`.

    make signoff                                   # both levels to GDS, sign-off of each, the checks below
    make handoff                                   # GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of each level
    make final-osd_part netlist-osd_part           # partition: synthesis to GDS and routed netlist
    make gemshorn-final gemshorn-netlist           # top: partition views, synthesis to GDS and routed netlist
    make check-routed-osd_part check-routed-gemshorn
    make unit-control                              # unit benches of the BIST controller and register handshake
    signoff run signoff/osd_part.toml              # sign-off of a level

`build/` should be a link to a folder outside the checkout. Each stage saves its database and DEF there and reruns only when the content of its inputs changes.

### Checks on the final netlists

The sign-off command does not measure these; the project's own scripts do, on the routed netlists of both levels. Each has a self-test that must fail on broken inputs.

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
| `flow/` | layout stages by level |
| `tools/` | the make include and scripts that name the team's tools |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
