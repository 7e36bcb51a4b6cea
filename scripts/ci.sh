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

# FUNCTION, beside the flow
# Coverage joined at the RTL freeze; it runs the bench once more with coverage counters, the longest step.
step control_units make unit-control &
step osd_part_function signoff run signoff/osd_part.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/signoff_osd_part_function &
step gemshorn_function signoff run signoff/gemshorn.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/signoff_gemshorn_function &

# RELEASE 1.1 FUNCTION
# The ECO's patch applied to a copy of the sources, its model and cases, and the function checks of its
# sign-off configuration.
step eco_sources make eco-src
step eco_model bash -c 'cd build/eco/src && python3 model/test_model.py && python3 model/gen_cases.py --out ../../ci/eco_cases && diff -r -q ../../ci/eco_cases tests/cases'
step eco_control_units bash -c 'cd build/eco/src && UNIT_CONTROL_OUT=build/unit_control_eco tests/unit/control/run.sh' &
step gemshorn_eco_function signoff run signoff/gemshorn_eco.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/signoff_gemshorn_eco_function &

# PARTITION FLOW THROUGH PLACEMENT
step osd_part_place make place-osd_part
step osd_part_floorplan_check make check-floorplan-osd_part
step osd_part_equivalence make equivalence-osd_part

# TOP PLACEMENT, then both early sign-off runs
placed_partition='GEMSHORN_PARTITION_DB=build/osd_part/5_scan_stitch.odb GEMSHORN_PARTITION_SPEF='
step gemshorn_place make gemshorn-report $placed_partition
step gemshorn_floorplan_check make check-floorplan-gemshorn $placed_partition
step gemshorn_power_sources make check-power-sources $placed_partition
step osd_part_early signoff run signoff/osd_part.toml --early build/osd_part/5_scan_stitch.def -j 4 --out build/ci/signoff_osd_part_early &
step gemshorn_early signoff run signoff/gemshorn.toml --early build/gemshorn/5_scan_stitch.def -j 4 --out build/ci/signoff_gemshorn_early &
wait

passed=$(grep -l '^pass' "$out"/*.verdict | wc -l)
failed=$(grep -L '^pass' "$out"/*.verdict | wc -l)
grep -h '^FAIL' "$out"/*.verdict
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
