#!/usr/bin/env bash
# Runs every continuous-integration step, keeps going after a failure and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# A step writes its log and then its verdict file; the summary reads the verdicts.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "pass  $name ($((SECONDS - start)) s)" | tee "$out/$name.verdict"
    else
        echo "FAIL  $name ($((SECONDS - start)) s), log $out/$name.log" | tee "$out/$name.verdict"
        tail -15 "$out/$name.log" | sed 's/^/      /'
    fi
}

# signoff exits 0 on PASS, OPEN (every miss listed as pending) and PARTIAL (checks left out by --only or
# --early), and 1 on FAIL, so its exit code is the step's verdict.

# MODEL
step model_checks python3 model/test_model.py
step cases_current bash -c 'python3 model/gen_cases.py --out build/ci/cases && diff -r -q build/ci/cases tests/cases'

# DELIVERED SOURCES
# The patches of releases 1.1, 1.2 and 1.3 applied to a copy of the sources, which every delivered level builds
# from, with the copy's model, cases and unit benches.
step eco_sources make eco13-src
step eco_model bash -c 'cd build/eco13/src && python3 model/test_model.py && python3 model/gen_cases.py --out ../../ci/eco_cases && diff -r -q ../../ci/eco_cases tests/cases'
step eco_control_units bash -c 'cd build/eco13/src && UNIT_CONTROL_OUT=build/unit_control_eco tests/unit/control/run.sh' &

# FUNCTION, beside the flow
# Coverage joined at the RTL freeze; it runs the bench once more with coverage counters, the longest step.
step osd_part_13_function signoff run signoff/osd_part_13.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/signoff_osd_part_13_function &
step gemshorn_13_function signoff run signoff/gemshorn_13.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/signoff_gemshorn_13_function &

# SPEED GRADE 1.125 GHZ FUNCTION
# The same bench at 888 ps, through both grade levels.
step osd_part_1125_function signoff run signoff/osd_part_1125.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/signoff_osd_part_1125_function &
step gemshorn_1125_function signoff run signoff/gemshorn_1125.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/signoff_gemshorn_1125_function &

# SPEED GRADE PLACEMENT, beside the release's
# The grade's levels take cores 8 to 14, synthesis included, and the release's levels keep to cores 0 to 7.
# The grade's top is placed against the placed grade partition, whose views then come without parasitics.
grade_cores='FLOW_CPUS=8-14 FLOW_THREADS=7 GEMSHORN_CPUS=8-14 GEMSHORN_THREADS=7 SYNTH_THREADS=7'
placed_grade_partition='GRADE_PARTITION_DB=build/osd_part_1125/5_scan_stitch.odb GRADE_PARTITION_SPEF='
grade_layout() {
    step osd_part_1125_place taskset -c 8-14 make place-osd_part_1125 $grade_cores
    step osd_part_1125_floorplan_check make check-floorplan-osd_part_1125 $grade_cores
    step osd_part_1125_equivalence taskset -c 8-14 make equivalence-osd_part_1125
    step gemshorn_1125_place taskset -c 8-14 make gemshorn_1125-report $placed_grade_partition $grade_cores
    step gemshorn_1125_floorplan_check make check-floorplan-gemshorn_1125 $placed_grade_partition $grade_cores
    step gemshorn_1125_power_sources make check-power-sources-gemshorn_1125 $placed_grade_partition $grade_cores
    step osd_part_1125_early signoff run signoff/osd_part_1125.toml --early build/osd_part_1125/5_scan_stitch.def -j 4 --out build/ci/signoff_osd_part_1125_early &
    step gemshorn_1125_early signoff run signoff/gemshorn_1125.toml --early build/gemshorn_1125/5_scan_stitch.def -j 4 --out build/ci/signoff_gemshorn_1125_early &
    wait
}
grade_layout &

# PARTITION FLOW THROUGH PLACEMENT
step osd_part_13_place make place-osd_part_13
step osd_part_13_floorplan_check make check-floorplan-osd_part_13
step osd_part_13_equivalence make equivalence-osd_part_13

# RELEASE 1.3 TOP PLACEMENT, then both early sign-off runs
placed_partition='R13_PARTITION_DB=build/osd_part_13/5_scan_stitch.odb R13_PARTITION_SPEF= GEMSHORN_CPUS=0-7'
step gemshorn_13_place make gemshorn_13-report $placed_partition
step gemshorn_13_floorplan_check make check-floorplan-gemshorn_13 $placed_partition
step gemshorn_13_power_sources make check-power-sources-gemshorn_13 $placed_partition
step osd_part_13_early signoff run signoff/osd_part_13.toml --early build/osd_part_13/5_scan_stitch.def -j 4 --out build/ci/signoff_osd_part_13_early &
step gemshorn_13_early signoff run signoff/gemshorn_13.toml --early build/gemshorn_13/5_scan_stitch.def -j 4 --out build/ci/signoff_gemshorn_13_early &
wait

# PATTERN GENERATOR
# Unit tests of the stuck-at pattern generator and grader on hand-made cases and on a full-scan copy of the seed
# finder, synthesized from the RTL here, on the cores that the flow has left free.
step pattern_generator env DFT_UNIT_CPUS=0-7 DFT_UNIT_BUILD=build/ci/dft_unit tests/unit/dft/run.sh

passed=$(grep -l '^pass' "$out"/*.verdict | wc -l)
failed=$(grep -L '^pass' "$out"/*.verdict | wc -l)
grep -h '^FAIL' "$out"/*.verdict
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
