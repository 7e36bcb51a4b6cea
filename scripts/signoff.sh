#!/usr/bin/env bash
# Rebuilds the delivered levels to GDS from the sources patched to release 1.3: release 1.3 at 941 ps
# (osd_part_13 and gemshorn_13) and the 1.125 GHz speed grade at 888 ps (osd_part_1125 and gemshorn_1125). The
# two run as chains side by side, each on cores of its own and serial inside: layout, hand-off views, the
# project's own checks on the final netlists and the sustained rate, then sign-off of each level. Either chain
# also runs alone, so a release can be made as two runs of one commit. Keeps going after a failure and ends
# with one summary line.
set -u
cd "$(dirname "$0")/.."
mode=${1:-signoff}
case $mode in
    signoff | release) chains="release grade" ;;
    signoff-1.3 | release-1.3) chains=release ;;
    signoff-grade | release-grade) chains=grade ;;
    grade-checks) chains= ;;
    *) echo "unknown mode: $mode"; exit 2 ;;
esac
out=build/signoff_summary
if [ "$mode" = grade-checks ]; then
    out=build/checks_1125_summary
fi

# BUILD FOLDER SPACE
# Measured at the end of earlier whole runs, when nothing of a chain had been removed yet: 17.2 GB for two
# tops and a partition at 941 ps (run S3's build folder, the two sign-off folders 8.8 GB of it; a chain now
# builds one top fewer) and 16.3 GB for the grade (runs SG3 and SGT1, sign-off 8.7 GB). A top's DRC holds a further 2.8 GB while it runs, and run SGT2 stopped
# on a full disk there, so each chain asks for 10 GB more than it leaves.
declare -A need_gb=([release]=28 [grade]=27)
mkdir -p build/
needed=0
for chain in $chains; do
    needed=$((needed + need_gb[$chain]))
done
free_gb=$(df --output=avail -B 1G build/ | tail -1 | tr -d ' ')
if [ "$free_gb" -lt "$needed" ]; then
    echo "signoff: $mode needs $needed GB free in the build folder ($(readlink -f build)), which has $free_gb GB"
    exit 1
fi

rm -rf "$out"
mkdir -p "$out"

# step NAME COMMAND...: the verdict and, on a failure, the log's tail go out in one write, since both chains
# print to the same terminal.
step() {
    local name=$1
    shift
    local start=$SECONDS line
    if "$@" > "$out/$name.log" 2>&1; then
        line="pass  $name ($((SECONDS - start)) s)"
        echo "$line" > "$out/$name.verdict"
        echo "$line"
    else
        line="FAIL  $name ($((SECONDS - start)) s), log $out/$name.log"
        echo "$line" > "$out/$name.verdict"
        printf '%s\n%s\n' "$line" "$(tail -15 "$out/$name.log" | sed 's/^/      /')"
    fi
}

# CORES, THREADS, MEMORY
# Each chain is pinned to its own cores, and every tool inside it is pinned to the same ones. The thread counts
# stay the make files' own (eight for synthesis and a layout stage, two for a hand-off session), as the releases
# were built with. The cores go in through the environment, which the make files' per-target settings still
# override, where a command-line setting would override those too.
release_cpus=${RELEASE_CPUS:-0-6}
grade_cpus=${GRADE_CPUS:-7-14}

# A partition's sign-off took up to 33 GB at -j 4 of the machine's 47 GB, and two side by side 39 GB (runs SG3,
# SG4 and SGT2, sampled every 30 s). The own checks build their netlist simulations with one compiler a core
# (3.5 GB each seen) and run them in up to 6.4 GB. So a sign-off runs alone: it takes a lock that is shared by
# the own checks of either chain and exclusive to one sign-off, whichever chain asks first. The lock is the
# machine's, not the build folder's, so that chains run from two clones keep to it too. Layouts go on beside a sign-off. Each run
# records its figures in runs/signoff.csv; a release run applies the release bars instead, and compares its
# figures with the committed runs/signoff.csv rather than rewriting it.
jobs=${SIGNOFF_JOBS:-4}
lock=${SIGNOFF_LOCK:-/tmp/gemshorn_signoff.lock}
verdict=--record
case $mode in
    release*) verdict=--release ;;
esac

# signoff_level CONFIG OUT
signoff_level() {
    local asked
    asked=$(date +%s)
    flock -x "$lock" sh -c 'echo "sign-off lock taken $(($(date +%s) - $0)) s after asking"; exec "$@"' "$asked" \
        signoff run "$1" -j "$jobs" "$verdict" --out "$2"
}

# chain_make TARGET...: make with the chain's cores
chain_make() {
    FLOW_CPUS=$cpus GEMSHORN_CPUS=$cpus HANDOFF_CPUS=$cpus make "$@"
}

# own_check DIR [VARIABLE=VALUE...] COMMAND...: a check run from the copy of the sources patched to release
# 1.3, whose benches and cases are the delivered ones, with the chain's cores and its outputs under DIR
own_check() {
    local dir=$1
    shift
    (cd build/eco13/src && flock -s "$lock" env NETLIST_CPUS="$cpus" SIM_CPUS="$cpus" SCAN_CHAINS_CPUS="$cpus" CHECK_CPUS="$cpus" \
        SCAN_OUT=$dir/scan SCAN_CHAINS_OUT=$dir/scan_chains RESET_OUT=$dir/reset BIST_OUT=$dir/bist \
        BIST_FLAGS_OUT=$dir/bist_flags STRUCTURE_OUT=$dir/structure POWER_OUT=$dir/power "$@")
}

# patterns TARGET: a configuration's stuck-at patterns and their checks, run beside the chain's sign-offs. The
# generator takes 3 GB, each pattern simulation up to 6.4 GB, one at a time, and the fault injection two runs
# of about 4.3 GB, so with a sign-off's 33 GB the machine keeps a margin; a lock of their own keeps the two
# chains' pattern steps apart, since two beside a sign-off would not fit.
patterns() {
    local inject_cpus
    inject_cpus=$(taskset -c "$cpus" python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:2])))')
    flock -x "${PATTERNS_LOCK:-/tmp/gemshorn_patterns.lock}" env DFT_CPUS="$cpus" DFT_SIM_CPUS="$cpus" \
        DFT_INJECT_CPUS="$inject_cpus" FLOW_CPUS=$cpus GEMSHORN_CPUS=$cpus HANDOFF_CPUS=$cpus make "$1"
}

# digest NAME LEVEL...: the layouts' checksums, so that a rebuild can be compared byte for byte
digest() {
    local name=$1
    shift
    local files=()
    for level in "$@"; do
        files+=(build/$level/final.def build/$level/final.gds)
    done
    step "$name" sh -c 'scripts/layout_digest.py "$@" > "$0"' "$out/$name.sha256" "${files[@]}"
}

# RELEASE 1.3
# The partition's sign-off comes first, the longest step.
release_chain() {
    local cpus=$release_cpus
    taskset -cp "$cpus" $BASHPID > /dev/null

    step osd_part_13_layout chain_make final-osd_part_13 netlist-osd_part_13
    step gemshorn_13_layout chain_make gemshorn_13-final gemshorn_13-netlist
    digest layout_digest_13 osd_part_13 gemshorn_13
    step handoff_13 chain_make gemshorn_13-handoff
    step osd_part_13_floorplan_check chain_make check-floorplan-osd_part_13
    step gemshorn_13_floorplan_check chain_make check-floorplan-gemshorn_13
    step osd_part_13_routed_check chain_make check-routed-osd_part_13
    step gemshorn_13_routed_check chain_make check-routed-gemshorn_13

    r13_check() {
        own_check build/netlist_13 PART_NETLIST=build/osd_part_13/final.v PART_SPEF=build/osd_part_13/final.spef \
            TOP_NETLIST=build/gemshorn_13/final.v TOP_SPEF=build/gemshorn_13/final.spef \
            SCAN_PART_DB=build/osd_part_13/final.odb SCAN_TOP_DB=build/gemshorn_13/final.odb "$@"
    }
    checks_r13() {
        r13_check make -f scripts/checks.mk "$1" CHECKS_DIR=build/checks_13 \
            CHECK_TOP_NETLIST=build/gemshorn_13/final.v CHECK_TOP_SPEF=build/gemshorn_13/final.spef \
            CHECK_PART_NETLIST=build/osd_part_13/final.v CHECK_PART_SPEF=build/osd_part_13/final.spef \
            CHECK_PART_SDC_LEVEL=osd_part_13 CHECK_PART_VIEW_SS=build/gemshorn_13/views/osd_part_ss.lib
    }
    step scan_shift_13 r13_check tests/netlist/scan/run.sh
    step four_state_reset_13 r13_check tests/netlist/reset/run.sh
    step bist_netlist_13 r13_check tests/netlist/bist/run.sh
    step bist_flags_13 r13_check tests/netlist/bist/flags.sh
    step bist_structure_13 r13_check tests/netlist/structure/run.sh
    step scan_chain_description_13 r13_check tests/netlist/scan_chains/run.sh
    step idle_power_13 r13_check tests/netlist/power/run.sh
    step flat_timing_13 checks_r13 flat-timing
    step clock_tree_13 checks_r13 clock-tree
    step slvt_share_13 checks_r13 slvt-share
    step bank_write_latency_13 checks_r13 bank-latency
    step event_rate_13 flock -s "$lock" env RATE_CPUS="$cpus" RATE_OUT=build/rate_13 tests/rate/rate.sh

    # The pattern step's make starts after the chain's other make runs, so that no two of them check the
    # layout stages' input sums at once.
    step patterns_13 patterns gemshorn_13-patterns &
    local patterns_step=$!
    step osd_part_13_signoff signoff_level signoff/osd_part_13.toml build/signoff/osd_part_13
    step gemshorn_13_signoff signoff_level signoff/gemshorn_13.toml build/signoff/gemshorn_13
    wait "$patterns_step"
}

# SPEED GRADE 1.125 GHZ
# The grade's netlists, constraints and threshold flavours, and the core period of its constraints for every
# netlist simulation but the scan shift, which runs on the scan clock.
grade_chain() {
    local cpus=$grade_cpus
    taskset -cp "$cpus" $BASHPID > /dev/null

    step osd_part_1125_layout chain_make final-osd_part_1125 netlist-osd_part_1125
    step gemshorn_1125_layout chain_make gemshorn_1125-final gemshorn_1125-netlist
    digest layout_digest_1125 osd_part_1125 gemshorn_1125
    step handoff_1125 chain_make grade-handoff
    step osd_part_1125_floorplan_check chain_make check-floorplan-osd_part_1125
    step gemshorn_1125_floorplan_check chain_make check-floorplan-gemshorn_1125
    step osd_part_1125_routed_check chain_make check-routed-osd_part_1125
    step gemshorn_1125_routed_check chain_make check-routed-gemshorn_1125
    grade_checks
    step event_rate_1125 flock -s "$lock" env RATE_CPUS="$cpus" RATE_OUT=build/rate_1125 tests/rate/rate.sh
    step patterns_1125 patterns grade-patterns &
    local patterns_step=$!
    step osd_part_1125_signoff signoff_level signoff/osd_part_1125.toml build/signoff/osd_part_1125
    step gemshorn_1125_signoff signoff_level signoff/gemshorn_1125.toml build/signoff/gemshorn_1125
    wait "$patterns_step"
}

# The grade's own checks on its final netlists, also run alone (make grade-checks) on netlists already built.
grade_checks() {
    local period
    period=$(awk '/^set core_period [0-9]+$/ { printf "%.3f", $3 / 1000; found = 1 } END { exit !found }' \
        constraints/gemshorn_1125.func.sdc) || period=none
    local event_bound
    event_bound=$(sed -n 's/^.*+test=workload .*+event_bound=\([0-9]*\).*$/\1/p' designs/gemshorn_1125.json)
    grade_check() {
        own_check build/netlist_1125 CORE_PERIOD_NS="$period" VT_FLAVORS="RVT LVT SLVT" \
            PART_NETLIST=build/osd_part_1125/final.v PART_SPEF=build/osd_part_1125/final.spef \
            TOP_NETLIST=build/gemshorn_1125/final.v TOP_SPEF=build/gemshorn_1125/final.spef \
            TOP_SDC=constraints/gemshorn_1125.func.sdc SCAN_PART_DB=build/osd_part_1125/final.odb \
            SCAN_TOP_DB=build/gemshorn_1125/final.odb "$@"
    }
    checks_grade() {
        grade_check make -f scripts/checks.mk "$1" CHECKS_DIR=build/checks_1125 \
            CHECK_TOP_NETLIST=build/gemshorn_1125/final.v CHECK_TOP_SPEF=build/gemshorn_1125/final.spef \
            CHECK_PART_NETLIST=build/osd_part_1125/final.v CHECK_PART_SPEF=build/osd_part_1125/final.spef \
            CHECK_TOP_SDC_LEVEL=gemshorn_1125 CHECK_PART_SDC_LEVEL=osd_part_1125 \
            CHECK_PART_VIEW_SS=build/gemshorn_1125/views/osd_part_ss.lib
    }
    step core_period_1125 test "$period" != none
    step event_bound_1125 test -n "$event_bound"
    step scan_shift_1125 grade_check tests/netlist/scan/run.sh
    step four_state_reset_1125 grade_check tests/netlist/reset/run.sh
    step bist_netlist_1125 grade_check tests/netlist/bist/run.sh
    step bist_flags_1125 grade_check tests/netlist/bist/flags.sh
    step bist_structure_1125 grade_check tests/netlist/structure/run.sh
    step scan_chain_description_1125 grade_check tests/netlist/scan_chains/run.sh
    step idle_power_1125 grade_check env EVENT_BOUND="$event_bound" tests/netlist/power/run.sh
    step flat_timing_1125 checks_grade flat-timing
    step clock_tree_1125 checks_grade clock-tree
    step slvt_share_1125 checks_grade slvt-share
    step bank_write_latency_1125 checks_grade bank-latency
}

# Both chains read the patched copy of the sources, so it is made once before they start.
step patched_sources make eco13-src
if [ "$mode" = grade-checks ]; then
    cpus=$grade_cpus
    taskset -cp "$cpus" $BASHPID > /dev/null
    grade_checks
else
    for chain in $chains; do
        ${chain}_chain &
    done
    wait
fi

passed=$(grep -l '^pass' "$out"/*.verdict | wc -l)
failed=$(grep -L '^pass' "$out"/*.verdict | wc -l)
grep -h '^FAIL' "$out"/*.verdict
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
