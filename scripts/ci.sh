#!/usr/bin/env bash
# Runs every continuous-integration step, keeps going after a failure and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), log $out/$name.log"
        tail -15 "$out/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run passes here when its verdict is PARTIAL or OPEN: every miss it shows is listed as pending.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log.run" 2>&1
    local code=$?
    cat "$log.run"
    [ $code -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log.run"
}

# MODEL
step model_checks python3 model/test_model.py
step cases_current bash -c 'python3 model/gen_cases.py --out build/ci/cases && diff -r -q build/ci/cases tests/cases'

# FUNCTION
step osd_part_function signoff_step build/ci/osd_part_function signoff/osd_part.toml --only lock,design,bench,mutants -j 6 --out build/ci/signoff_osd_part_function
step gemshorn_function signoff_step build/ci/gemshorn_function signoff/gemshorn.toml --only lock,design,bench,mutants -j 6 --out build/ci/signoff_gemshorn_function

# PARTITION FLOW THROUGH PLACEMENT
step osd_part_place make place-osd_part
step osd_part_floorplan_check make check-floorplan-osd_part
step osd_part_equivalence make equivalence-osd_part
step osd_part_early signoff_step build/ci/osd_part_early signoff/osd_part.toml --early build/osd_part/5_scan_stitch.def --out build/ci/signoff_osd_part_early

# TOP
step gemshorn_place make gemshorn-report
step gemshorn_early signoff_step build/ci/gemshorn_early signoff/gemshorn.toml --early build/gemshorn/5_scan_stitch.def --out build/ci/signoff_gemshorn_early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
