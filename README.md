# GEMSHORN-OSD

GEMSHORN-OSD is the overlapping-shower deconvolution unit of an endcap calorimeter trigger. It takes one event every 477 core cycles on four 64-bit cell streams (one per quadrant), finds up to eight 3x3 local-maximum seeds per quadrant across quadrant borders, fits overlapping 5x5 shower templates with four multiplicative NNLS updates, splits each cell's energy among the clusters and sends the sorted clusters on one 64-bit stream. It is built in ASAP7 at 941 ps (1.0625 GHz) as a top level, `gemshorn`, with the spine logic and four instances of one hardened partition, `osd_part`, and 52 SRAM macros. Memory BIST (March C-) and scan run across both levels.

**State: not signed off.** Both levels are synthesized at full size and placed at 941 ps within 5% of the period at the slow corner. Clock trees, routing, GDS and the full sign-off runs are the next work. Every open item is in `signoff/pending`.

<img src="runs/osd_part-placed.png" width="160" alt="osd_part placed"> <img src="runs/gemshorn-placed.png" width="220" alt="gemshorn placed">

Placed partition (left, 149.2 x 238.7 um, macro columns on the east edge) and top (right, 332.4 x 489.5 um, spine in the middle, partitions as blocks), runs P3 and T3.

## Targets and results

Figures name the run in `runs/runs.rst` and the commit that made them. Every figure that rests on the SRAM macros comes from their abstract views and is an estimate.

| target | limit | result | run, commit |
|---|---|---|---|
| core clock, placed, SS, partition | 941 ps | WNS -24.1 ps (within 5%) | P3, f594f3a |
| core clock, placed, SS, top | 941 ps | WNS +10.3 ps | T3, 70119fe |
| core clock, signed off with extracted parasitics, SS and FF | 941 ps | not run | |
| flat timing across both levels | met | not run | |
| throughput (`event_cycles`, RTL bench) | at most 477 | 437 | sign-off bench, 70119fe |
| BIST, all 52 macros (RTL bench) | under 2,000 cycles | 1,300 | sign-off bench, 70119fe |
| BIST shown in netlist simulation | required | not run | |
| latency, input port to bank write | at most 5 cycles | 4 by design, not measured | |
| partition cells | 50,000 planned (75,000 ceiling) | 96,563 | P3, f594f3a |
| top-level cells (spine) | 30,000 planned (45,000 ceiling) | 32,197 | T3, 70119fe |
| SLVT share | at most 35% | 0% (no SLVT library in synthesis) | P3, T3 |
| partition outline | near 1.6:1, 53% start | 1.600, 54.8% placed | P3 |
| partition routing layers | M1 to M6 | M1 to M6, supply pins on M6 | P3 |
| channel between partitions | at most 12 um | 8.15 um | T3 |
| scan chains | 16 per partition, 8 in the spine | 16 of 1,427 to 1,428; 8 of 1,345 to 1,346 | P3, T3 |
| static IR drop | 0.5% partition, 2.5% top | not run | |
| idle power | at most 15% of workload | not run | |

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's self-checks, regenerates the test cases and compares them, runs the `signoff` function checks (lock, design, bench, mutants) at both levels and the unit benches of the BIST controller and register handshake, takes the partition through placement with its floorplan check and an equivalence check of its netlist against the RTL, places the top with its own floorplan check, and runs the early sign-off of both levels. Its last line is `ci: N passed, N failed`. On this machine it takes about 20 minutes.

Other targets:

    make place-osd_part check-floorplan-osd_part   # partition: synthesis to stitched placement
    make gemshorn-report check-floorplan-gemshorn  # top: partition views, synthesis, placement, per-mode timing
    make unit-control                              # unit benches of the BIST controller and register handshake
    python3 model/test_model.py                    # the reference model's self-checks
    signoff run signoff/osd_part.toml              # sign-off of a level (after routing)

`build/` should be a link to a folder outside the checkout. Each stage saves its database and DEF there and reruns only when the content of its inputs changes.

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
