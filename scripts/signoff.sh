#!/usr/bin/env bash
# Rebuilds both levels of release 1.0 to GDS, applies the release 1.1 ECO to the top, writes the hand-off views,
# runs the project's own checks on the final netlists and then sign-off on the partition and the ECO'd top.
# Keeps going after a failure and ends with one summary line.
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
step eco_layout make eco-final eco-netlist
step handoff make eco-handoff
step osd_part_floorplan_check make check-floorplan-osd_part
step gemshorn_floorplan_check make check-floorplan-gemshorn
step osd_part_routed_check make check-routed-osd_part
step gemshorn_routed_check make check-routed-gemshorn_eco

# OWN CHECKS ON THE FINAL NETLISTS
# They run from the patched copy of the sources, whose benches and cases are release 1.1's, on the ECO'd top.
eco_check() {
    (cd build/eco/src && TOP_NETLIST=build/gemshorn_eco/final.v TOP_SPEF=build/gemshorn_eco/final.spef \
        SCAN_TOP_DB=build/gemshorn_eco/final.odb SCAN_OUT=build/netlist_eco/scan \
        SCAN_CHAINS_OUT=build/netlist_eco/scan_chains RESET_OUT=build/netlist_eco/reset BIST_OUT=build/netlist_eco/bist \
        BIST_FLAGS_OUT=build/netlist_eco/bist_flags STRUCTURE_OUT=build/netlist_eco/structure \
        POWER_OUT=build/netlist_eco/power "$@")
}
checks_eco() {
    eco_check make -f scripts/checks.mk "$1" CHECKS_DIR=build/checks_eco \
        CHECK_TOP_NETLIST=build/gemshorn_eco/final.v CHECK_TOP_SPEF=build/gemshorn_eco/final.spef
}
step scan_shift eco_check tests/netlist/scan/run.sh
step four_state_reset eco_check tests/netlist/reset/run.sh
step bist_netlist eco_check tests/netlist/bist/run.sh
step bist_flags eco_check tests/netlist/bist/flags.sh
step bist_structure eco_check tests/netlist/structure/run.sh
step scan_chain_description eco_check tests/netlist/scan_chains/run.sh
step idle_power eco_check tests/netlist/power/run.sh
step flat_timing checks_eco flat-timing
step slvt_share checks_eco slvt-share
step bank_write_latency checks_eco bank-latency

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
step gemshorn_eco_signoff signoff run signoff/gemshorn_eco.toml -j "$jobs" "$verdict" --out build/signoff/gemshorn_eco

passed=$(grep -l '^pass' "$out"/*.verdict | wc -l)
failed=$(grep -L '^pass' "$out"/*.verdict | wc -l)
grep -h '^FAIL' "$out"/*.verdict
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
