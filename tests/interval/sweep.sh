#!/usr/bin/env bash
# Workload run of the RTL bench at each core period from SWEEP_FIRST_PS to SWEEP_LAST_PS in 1 ps steps, on the
# delivered sources (the copy patched to release 1.3). Every run must pass with the grade's limit as its
# interval bound and print one event_cycles figure at most that limit. Before the sweep, the bench must stop
# on each malformed or out-of-range +event_bound.
set -u
cd "$(dirname "$0")/../.."
out=${SWEEP_OUT:-build/interval_sweep}
cpus=${SWEEP_CPUS:-0-3}
first=${SWEEP_FIRST_PS:-880}
last=${SWEEP_LAST_PS:-896}
source=build/eco13/src
limits=signoff/gemshorn_1125.limits.toml
limit=${SWEEP_LIMIT:-$(awk '/^figure = "bench_event_cycles"/ { found = 1; next }
    found && /^max = [0-9]+$/ { print $3; exit }' "$limits")}
if [ -z "$limit" ]; then
    echo "FAIL no bench_event_cycles goal in $limits"
    exit 1
fi
if [ ! -f "$source/tb/gemshorn_tb.sv" ]; then
    echo "FAIL no patched sources under $source (make eco13-src)"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out/runs"

# BUILD
python3 tests/netlist/cells/models.py "$out/cells" > "$out/models.log" 2>&1 || {
    echo "FAIL cell models, see $out/models.log"
    exit 1
}
taskset -c "$cpus" tools/netlist_verilate.sh --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
    -Wno-style -DFUNCTIONAL -DUNIT_DELAY= -j 4 --top-module gemshorn_tb -Mdir "$out/obj" -o bench \
    -f "$out/cells/cells.f" "$source"/rtl/lib/*.sv "$source"/rtl/part/*.sv "$source"/rtl/spine/*.sv \
    "$source"/sim/macros/*.v "$source"/tb/gemshorn_tb.sv > "$out/build.log" 2>&1
if [ ! -x "$out/obj/bench" ]; then
    echo "FAIL bench build, see $out/build.log"
    exit 1
fi

# BAD BOUNDS
# Each must end the run with the bench's fatal message on the plusarg and no figure.
missed=0
index=0
for argument in "+event_bound=" "+event_bound" "+event_bound=abc" "+event_bound=44x" "+event_bound=0" \
        "+event_bound=478" "+event_bound=4440" "+event_bound=-3"; do
    index=$((index + 1))
    log=$out/runs/bad_$index.log
    echo "$argument" > "$log.args"
    timeout 60 taskset -c "$cpus" "$out/obj/bench" +test=workload +case=workload +cases="$source/tests/cases" \
        +period_ns=0.888 "$argument" > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q 'event_bound' "$log" && ! grep -q '^FIGURE' "$log"; then
        echo "bad bound $argument: stopped ($(grep -m1 -o '+event_bound[^"]*$' "$log" | head -1))"
    else
        echo "bad bound $argument: NOT STOPPED (exit $status), see $log"
        missed=1
    fi
done

# SWEEP
run_one() {
    local picoseconds=$1 period log
    period=$(awk -v p="$picoseconds" 'BEGIN { printf "%.3f", p / 1000 }')
    log=$out/runs/period_$period.log
    timeout 600 taskset -c "$cpus" "$out/obj/bench" +test=workload +case=workload +cases="$source/tests/cases" \
        +period_ns="$period" +event_bound="$limit" > "$log" 2>&1
    echo $? > "$log.status"
}
export -f run_one
export out cpus source limit
jobs=$(taskset -c "$cpus" nproc)
seq "$first" "$last" | xargs -P "$jobs" -I{} bash -c 'run_one {}'

# VERDICT
printf '%-10s %-12s %s\n' "period_ns" "event_cycles" "run" | tee "$out/sweep.txt"
worst=0
worst_period=none
for picoseconds in $(seq "$first" "$last"); do
    period=$(awk -v p="$picoseconds" 'BEGIN { printf "%.3f", p / 1000 }')
    log=$out/runs/period_$period.log
    figures=$(grep -c '^FIGURE event_cycles [0-9]*$' "$log")
    figure=$(sed -n 's/^FIGURE event_cycles \([0-9]*\)$/\1/p' "$log" | head -1)
    shown=$(grep -c "clk_core period $period ns\$" "$log")
    verdict=PASS
    if [ "$(cat "$log.status")" != 0 ] || ! grep -qx 'BENCH PASS' "$log"; then
        verdict="FAIL (exit $(cat "$log.status"))"
    elif [ "$figures" -ne 1 ] || [ "$shown" -ne 1 ]; then
        verdict="FAIL ($figures figures, period shown $shown times)"
    elif [ "$figure" -gt "$limit" ]; then
        verdict="FAIL (above $limit)"
    fi
    [ "$verdict" = PASS ] || missed=1
    printf '%-10s %-12s %s\n' "$period" "${figure:-none}" "$verdict" | tee -a "$out/sweep.txt"
    if [ -n "$figure" ] && [ "$figure" -gt "$worst" ]; then
        worst=$figure
        worst_period=$period
    fi
done
echo "worst $worst core cycles at $worst_period ns, limit $limit" | tee -a "$out/sweep.txt"
if [ $missed -ne 0 ]; then
    echo "interval sweep: FAIL"
    exit 1
fi
echo "interval sweep: PASS"
