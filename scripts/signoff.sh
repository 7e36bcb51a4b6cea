#!/usr/bin/env bash
# Rebuilds both levels to GDS, writes the hand-off views, runs the project's own checks on the final netlists
# and then sign-off on each level. Keeps going after a failure and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_summary
rm -rf "$out"
mkdir -p "$out"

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

# LAYOUT
step osd_part_layout make final-osd_part netlist-osd_part
step gemshorn_layout make gemshorn-final gemshorn-netlist
step handoff make handoff
step osd_part_floorplan_check make check-floorplan-osd_part
step gemshorn_floorplan_check make check-floorplan-gemshorn
step osd_part_routed_check make check-routed-osd_part
step gemshorn_routed_check make check-routed-gemshorn

# OWN CHECKS ON THE FINAL NETLISTS
step scan_shift tests/netlist/scan/run.sh
step four_state_reset tests/netlist/reset/run.sh
step bist_netlist tests/netlist/bist/run.sh
step bist_flags tests/netlist/bist/flags.sh
step bist_structure tests/netlist/structure/run.sh
step scan_chain_description tests/netlist/scan_chains/run.sh
step idle_power tests/netlist/power/run.sh
step flat_timing make -f scripts/checks.mk flat-timing
step slvt_share make -f scripts/checks.mk slvt-share
step bank_write_latency make -f scripts/checks.mk bank-latency

# SIGN-OFF
# One whole run at a time; the top's levels check reads the partition's run. Each run records its figures in
# runs/signoff.csv, which is committed with the run's excerpts. A release run applies the release bars instead,
# and compares its figures with the committed runs/signoff.csv rather than rewriting it.
jobs=${SIGNOFF_JOBS:-5}
verdict=--record
if [ "${1:-}" = release ]; then
    verdict=--release
fi
step osd_part_signoff signoff run signoff/osd_part.toml -j "$jobs" "$verdict" --out build/signoff/osd_part
step gemshorn_signoff signoff run signoff/gemshorn.toml -j "$jobs" "$verdict" --out build/signoff/gemshorn

passed=$(grep -l '^pass' "$out"/*.verdict | wc -l)
failed=$(grep -L '^pass' "$out"/*.verdict | wc -l)
grep -h '^FAIL' "$out"/*.verdict
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
