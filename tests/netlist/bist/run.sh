#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
here=tests/netlist/bist

part=${PART_NETLIST:-build/osd_part/final.v}
top=${TOP_NETLIST:-build/gemshorn/final.v}
out=${BIST_OUT:-build/netlist/bist}
cpus=${NETLIST_CPUS:-14,7}
time_limit=${BIST_TIME_LIMIT:-5400}
seed=${BIST_SEED:-1}
source tests/netlist/period.sh
bist_limit=1999
march_cycles=1280
inject_runs=13
usage="usage: $0 [--part NETLIST] [--top NETLIST] [--out DIR] [--check-log LOG] [--self-test]"

action=run
log_to_check=
while [ $# -gt 0 ]; do
    case $1 in
        --part) part=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --check-log) action=check; log_to_check=$2; shift 2 ;;
        --self-test) action=self_test; shift ;;
        *) echo "$usage"; exit 2 ;;
    esac
done

verdict() {
    echo "bist: $1"
    [ "$1" = PASS ]
}

# LOG CHECK
# The bench checks the fail flags of every run itself. Here its verdict, the figure, the number of injected
# runs and the core period are read, and anything missing or doubled fails.
check_log() {
    local log=$1 verdicts figures cycles injected
    [ -f "$log" ] || { verdict "FAIL (no log $log)"; return 1; }
    verdicts=$(grep -cE '^BENCH (PASS|FAIL)$' "$log")
    figures=$(grep -cE '^FIGURE bist_cycles ' "$log")
    cycles=$(sed -n 's/^FIGURE bist_cycles \([0-9][0-9]*\)$/\1/p' "$log" | head -1)
    injected=$(grep -cE '^BIST inject 1 index [0-9]+: [0-9]+ cycles$' "$log")
    grep -E '^FIGURE bist_cycles |^BENCH (PASS|FAIL)$' "$log"
    grep -E '%Error' "$log" | head -5 | sed 's/^/  /'
    if [ "$verdicts" -ne 1 ]; then
        verdict "FAIL ($verdicts verdict lines from the bench)"
    elif ! grep -qx 'BENCH PASS' "$log"; then
        verdict "FAIL (the bench failed)"
    elif [ "$figures" -ne 1 ] || [ -z "$cycles" ]; then
        verdict "FAIL ($figures bist_cycles figures where one readable is expected)"
    elif [ "$cycles" -gt $bist_limit ] || [ "$cycles" -lt $march_cycles ]; then
        verdict "FAIL (bist_cycles $cycles outside $march_cycles to $bist_limit)"
    elif [ "$injected" -ne $inject_runs ] || ! grep -qE '^BIST inject 1 index 33: ' "$log"; then
        verdict "FAIL ($injected injected runs, $inject_runs with macro 33 among them expected)"
    elif ! check_period "$log"; then
        verdict "FAIL (not run at clk_core $core_period ns)"
    else
        verdict PASS
    fi
}

# MACRO COUNT
# Four row buffers in the top and twelve register files in each of the four partitions.
count_macros() {
    local row_buffers partitions cell_banks scratch_banks
    row_buffers=$(grep -cE '^\s*fakeregfile_64x64\s' "$top")
    partitions=$(grep -cE '^\s*osd_part\s' "$top")
    cell_banks=$(grep -cE '^\s*fakeregfile_128x64\s' "$part")
    scratch_banks=$(grep -cE '^\s*fakeregfile_32x46\s' "$part")
    echo "macros: $row_buffers row buffers, $partitions partitions of $cell_banks cell banks and $scratch_banks scratch banks"
    [ "$row_buffers" -eq 4 ] && [ "$partitions" -eq 4 ] && [ "$cell_banks" -eq 4 ] && [ "$scratch_banks" -eq 8 ]
}

# BUILD AND RUN
run_bench() {
    local file start
    for file in "$part" "$top" tb/gemshorn_tb.sv; do
        [ -f "$file" ] || { verdict "FAIL (missing $file)"; return 1; }
    done
    count_macros || { verdict "FAIL (the netlists do not hold 52 macros)"; return 1; }
    mkdir -p "$out"
    python3 tests/netlist/cells/models.py "$out/cells" > "$out/models.log" 2>&1 \
        || { cat "$out/models.log"; verdict "FAIL (no cell models)"; return 1; }

    start=$SECONDS
    rm -rf "$out/obj"
    /usr/bin/time -f "build %e s, %M kB" -o "$out/build.time" taskset -c "$cpus" tools/netlist_verilate.sh \
        --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j 2 \
        --top-module gemshorn_tb -Mdir "$out/obj" -o sim -f "$out/cells/cells.f" "$top" "$part" tb/gemshorn_tb.sv \
        > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; verdict "FAIL (build)"; return 1; }
    cat "$out/build.time"

    # Registers start from random values, so an unreset flop that matters shows. The error limit lets the bench
    # reach its own verdict after a mismatch, since the simulator would stop at the first one.
    /usr/bin/time -f "run %e s, %M kB" -o "$out/run.time" timeout "$time_limit" taskset -c "$cpus" "$out/obj/sim" \
        +test=bist +period_ns="$core_period" +verilator+rand+reset+2 +verilator+seed+"$seed" +verilator+error+limit+100 \
        > "$out/bist.log" 2>&1
    local status=$?
    cat "$out/run.time"
    echo "netlists $top and $part, clk_core $core_period ns, $((SECONDS - start)) s"
    if [ $status -eq 124 ]; then
        verdict "FAIL (no end within $time_limit s)"
        return 1
    fi
    check_log "$out/bist.log" || return 1
    [ $status -eq 0 ] || { verdict "FAIL (simulation exit $status)"; return 1; }
}

# SELF-TEST
# Each bad input must fail: logs with a wrong or missing figure, verdict or period, and a partition netlist
# with bit 0 of scratch bank 1's write data inverted behind its pin register.
self_test() {
    local dir=$out/self_test missed=0 name
    rm -rf "$dir"
    mkdir -p "$dir"
    {
        echo "test bist, case workload, clk_core period $core_period ns"
        echo "FIGURE bist_cycles 1300"
        for index in 33 0 1 2 3 4 9 18 27 31 40 47 51; do echo "BIST inject 1 index $index: 1300 cycles"; done
        echo "BENCH PASS"
    } > "$dir/good.log"
    sed 's/^FIGURE bist_cycles 1300$/FIGURE bist_cycles 2000/' "$dir/good.log" > "$dir/count_2000.log"
    sed 's/^FIGURE bist_cycles 1300$/FIGURE bist_cycles 1279/' "$dir/good.log" > "$dir/count_1279.log"
    sed '/^FIGURE/d' "$dir/good.log" > "$dir/no_figure.log"
    sed 's/^BENCH PASS$/BENCH FAIL/' "$dir/good.log" > "$dir/bench_fail.log"
    sed '/^BENCH/d' "$dir/good.log" > "$dir/no_verdict.log"
    sed '/index 33:/d' "$dir/good.log" > "$dir/no_inject.log"
    sed 's/clk_core period .* ns$/clk_core period 1.000 ns/' "$dir/good.log" > "$dir/other_period.log"
    sed '/clk_core period/d' "$dir/good.log" > "$dir/no_period.log"

    if check_log "$dir/good.log" > "$dir/good.check"; then
        echo "good log: passes"
    else
        echo "good log: FAILS, so the bad logs show nothing"
        missed=1
    fi
    for name in count_2000 count_1279 no_figure bench_fail no_verdict no_inject other_period no_period; do
        if check_log "$dir/$name.log" > "$dir/$name.check"; then
            echo "$name: NOT CAUGHT"
            missed=1
        else
            echo "$name: $(tail -1 "$dir/$name.check")"
        fi
    done

    if ! python3 $here/invert_pin.py "$part" "$dir/inverted/osd_part.v"; then
        echo "bist self-test: FAIL (no inverted netlist)"
        return 1
    fi
    $here/run.sh --part "$dir/inverted/osd_part.v" --top "$top" --out "$dir/inverted" > "$dir/inverted.log" 2>&1
    local status=$?
    grep -hE 'BIST_FAIL|^bist:' "$dir/inverted/bist.log" "$dir/inverted.log" 2>/dev/null | head -5 | sed 's/^/  /'
    if [ $status -ne 0 ] && grep -q '^bist: FAIL (the bench failed)' "$dir/inverted.log"; then
        echo "inverted pin register: caught"
    else
        echo "inverted pin register: NOT CAUGHT, log $dir/inverted.log"
        missed=1
    fi

    if [ $missed -eq 0 ]; then
        echo "bist self-test: PASS"
    else
        echo "bist self-test: FAIL"
    fi
    return $missed
}

case $action in
    run) run_bench ;;
    check) check_log "$log_to_check" ;;
    self_test) self_test ;;
esac
