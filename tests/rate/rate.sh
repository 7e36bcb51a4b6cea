#!/usr/bin/env bash
# Sustained event rate of the delivered RTL (the copy of the sources patched to release 1.3, which both speed
# grades build), or of another patched copy named by RATE_SOURCE. Every sequence of the generated cases runs
# three times from an idle block: back to back, and offered every 477 and every 449 core cycles. Every cluster
# beat must equal the model's in all three. Offered, every event must be taken within one cycle of its offer:
# at 477 cycles for the 941 ps grade, at 449 for the 888 ps grade. For a sequence that falls behind, the
# shortest period at which it keeps up is searched.
# Before the sequences, a sequence offered faster than the block can take it and a case with one expected bit
# flipped must each fail.
set -u
cd "$(dirname "$0")/../.."
out=${RATE_OUT:-build/rate}
cpus=${RATE_CPUS:-0-7}
source=${RATE_SOURCE:-build/eco13/src}
periods="0 477 449"
if [ ! -f "$source/patched.stamp" ]; then
    echo "FAIL no patched sources under $source"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out/runs"

# CASES
python3 model/gen_rate.py --out "$out/cases" > "$out/cases.log" 2>&1 || {
    echo "FAIL case generation, see $out/cases.log"
    exit 1
}
sequences=$(sed -n 's/^\([a-z_0-9]*\) *events .*/\1/p' "$out/cases.log")
expected=$(python3 -c 'import sys; sys.path.insert(0, "model"); import gen_rate; print(sum(1 for _ in gen_rate.sequences()))')
if [ "$(echo "$sequences" | wc -w)" -ne "$expected" ]; then
    echo "FAIL the generator wrote $(echo "$sequences" | wc -w) sequences, expected $expected"
    exit 1
fi

# BUILD
python3 tests/netlist/cells/models.py "$out/cells" > "$out/models.log" 2>&1 || {
    echo "FAIL cell models, see $out/models.log"
    exit 1
}
taskset -c "$cpus" tools/netlist_verilate.sh --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
    -Wno-style -DFUNCTIONAL -DUNIT_DELAY= -j 8 --top-module rate_tb -Mdir "$out/obj" -o bench \
    -f "$out/cells/cells.f" "$source"/rtl/lib/*.sv "$source"/rtl/part/*.sv "$source"/rtl/spine/*.sv \
    "$source"/sim/macros/*.v tests/rate/rate_tb.sv > "$out/build.log" 2>&1
if [ ! -x "$out/obj/bench" ]; then
    echo "FAIL bench build, see $out/build.log"
    exit 1
fi

run_one() {
    local name=$1 period=$2 log
    log=$out/runs/${name}.${period}.log
    timeout 1200 taskset -c "$cpus" "$out/obj/bench" +case="$out/cases/$name" +period="$period" +loads > "$log" 2>&1
    echo $? > "$log.status"
}

passed() {
    [ "$(cat "$out/runs/$1.$2.log.status")" = 0 ] && grep -qx 'RATE PASS' "$out/runs/$1.$2.log"
}

# The shortest period from 449 to 600 at which every event of the sequence is taken within a cycle.
shortest_period() {
    local name=$1 low=449 high=600 middle
    run_one "$name" $high
    passed "$name" $high || { echo "above $high"; return; }
    while [ $((high - low)) -gt 1 ]; do
        middle=$(((low + high) / 2))
        run_one "$name" $middle
        if passed "$name" $middle; then high=$middle; else low=$middle; fi
    done
    echo $high
}
export -f run_one passed shortest_period
export out cpus

# BAD INPUTS
# Offered every 300 cycles, little more than an event's 256 beats, every design falls behind; a flipped expected
# bit must show as a mismatch.
missed=0
must_fail() {
    local name=$1 period=$2 message=$3 what=$4 log=$out/runs/$1.$2.log
    run_one "$name" "$period"
    if grep -qx 'RATE FAIL' "$log" && grep -q "$message" "$log"; then
        echo "$what: fails ($(grep -m1 "$message" "$log"))"
    else
        echo "$what: NOT FAILED, see $log"
        missed=1
    fi
}
must_fail wide_1_1 300 'cycles after its offer' "offered every 300 cycles"
cp -r "$out/cases/mixed_pileups" "$out/cases/flipped"
python3 - "$out/cases/flipped/expect.hex" <<'EOF'
import sys
path = sys.argv[1]
lines = open(path).read().split()
lines[99] = f"{int(lines[99], 16) ^ 1:017x}"
open(path, "w").write("".join(line + "\n" for line in lines))
EOF
must_fail flipped 0 'cluster beat 99: expected' "one expected bit flipped"
[ $missed -eq 0 ] || { echo "event rate: FAIL (bad inputs not caught)"; exit 1; }

# SEQUENCES
jobs=$(taskset -c "$cpus" nproc)
for name in $sequences; do
    for period in $periods; do
        echo "$name $period"
    done
done | xargs -P "$jobs" -n 2 bash -c 'run_one "$0" "$1"'

# SHORTEST PERIODS
for name in $sequences; do
    passed "$name" 449 || echo "$name"
done | xargs -r -P "$jobs" -I{} bash -c 'echo "{} $(shortest_period {})"' | sort > "$out/shortest.txt"

# VERDICT
# Back to back: the longest interval before the third event (latency) and from the third event on.
printf '%-18s %8s %8s %8s %8s %8s %8s %8s %8s\n' sequence latency interval lag_477 lag_449 shortest busiest clusters \
    verdict \
    | tee "$out/rate.txt"
worst_latency=0
worst_interval=0
behind_477=0
behind_449=0
broken=0
for name in $sequences; do
    latency=$(sed -n 's/^FIGURE latency_interval \([0-9]*\)$/\1/p' "$out/runs/$name.0.log")
    interval=$(sed -n 's/^FIGURE sustained_interval \([0-9]*\)$/\1/p' "$out/runs/$name.0.log")
    lag_477=$(sed -n 's/^FIGURE lag \([0-9]*\)$/\1/p' "$out/runs/$name.477.log")
    lag_449=$(sed -n 's/^FIGURE lag \([0-9]*\)$/\1/p' "$out/runs/$name.449.log")
    shortest=$(awk -v n="$name" '$1 == n { print $2 }' "$out/shortest.txt")
    busiest=$(awk '/^LOADS / && $4 > most { most = $4 } END { print most + 0 }' "$out/runs/$name.0.log")
    verdict=PASS
    for period in $periods; do
        log=$out/runs/$name.$period.log
        if [ "$(cat "$log.status")" != 0 ] || ! grep -q '^RATE ' "$log" || grep -q 'cluster beat\|events left\|ERRORS' "$log"; then
            verdict="BROKEN ($period: $(grep -m1 '^ERROR' "$log"))"
        fi
    done
    if [ -z "$latency" ] || [ -z "$interval" ] || [ -z "$lag_477" ] || [ -z "$lag_449" ]; then
        verdict="BROKEN (figures missing)"
    fi
    if [ "${verdict%% *}" = BROKEN ]; then
        broken=1
    else
        passed "$name" 477 || { behind_477=$((behind_477 + 1)); verdict="BEHIND"; }
        passed "$name" 449 || { behind_449=$((behind_449 + 1)); verdict="BEHIND"; }
        [ "$latency" -gt "$worst_latency" ] && worst_latency=$latency
        [ "$interval" -gt "$worst_interval" ] && worst_interval=$interval
    fi
    printf '%-18s %8s %8s %8s %8s %8s %8s %8s %8s\n' "$name" "${latency:--}" "${interval:--}" "${lag_477:--}" \
        "${lag_449:--}" "${shortest:--}" "$busiest" "$(grep -c '' "$out/cases/$name/expect.hex")" "$verdict" \
        | tee -a "$out/rate.txt"
done
{
    echo "back to back: longest interval before the third event $worst_latency, from the third event on $worst_interval"
    echo "rate at 477 cycles (941 ps): $behind_477 of $(echo "$sequences" | wc -w) sequences fall behind"
    echo "rate at 449 cycles (888 ps): $behind_449 of $(echo "$sequences" | wc -w) sequences fall behind"
} | tee -a "$out/rate.txt"
if [ $broken -ne 0 ]; then
    echo "event rate: FAIL (a run broke or a cluster beat differs)"
    exit 1
fi
if [ $behind_477 -ne 0 ] || [ $behind_449 -ne 0 ]; then
    echo "event rate: FAIL"
    exit 1
fi
echo "event rate: PASS"
