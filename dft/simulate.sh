#!/usr/bin/env bash
# Pattern simulation on the routed netlists: STIL written, read back, and played serially and directly.
set -u
cd "$(dirname "$0")/.."
here=dft

part=${PART_NETLIST:-build/osd_part/final.v}
top=${TOP_NETLIST:-build/gemshorn_eco/final.v}
part_chains=${PART_CHAINS:-build/netlist_eco/scan_chains/osd_part.scan_chains.txt}
top_chains=${TOP_CHAINS:-build/netlist_eco/scan_chains/gemshorn.scan_chains.txt}
part_patterns=${PART_PATTERNS:-build/dft/osd_part}
top_patterns=${TOP_PATTERNS:-build/dft/gemshorn}
part_stil=
top_stil=
out=${DFT_SIM_OUT:-build/dft/sim}
seed=${SAMPLE_SEED:-serial-sample-1}
levels="part top"
modes="serial direct"
self_test=0
usage="usage: $0 [--part NETLIST] [--top NETLIST] [--part-chains FILE] [--top-chains FILE]
       [--part-patterns DIR | --part-stil FILE] [--top-patterns DIR | --top-stil FILE] [--out DIR]
       [--part-only | --top-only] [--mode serial|direct] [--seed NAME] [--self-test]"
while [ $# -gt 0 ]; do
    case $1 in
        --part) part=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --part-chains) part_chains=$2; shift 2 ;;
        --top-chains) top_chains=$2; shift 2 ;;
        --part-patterns) part_patterns=$2; shift 2 ;;
        --top-patterns) top_patterns=$2; shift 2 ;;
        --part-stil) part_stil=$2; shift 2 ;;
        --top-stil) top_stil=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --part-only) levels=part; shift ;;
        --top-only) levels=top; shift ;;
        --mode) modes=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) echo "$usage"; exit 2 ;;
    esac
done
case $modes in
    serial|direct|"serial direct") ;;
    *) echo "$usage"; exit 2 ;;
esac
mkdir -p "$out"
cells=$out/cells

exec 9> "$out/.lock"
if ! flock -n 9; then
    echo "patterns: FAIL, $out is in use by another run"
    exit 1
fi

# run_simulator NAME MODE DIR FILES LOG [PLUSARGS...]: one simulator run; prints its mismatches, keeps its summary
run_simulator() {
    local name=$1 mode=$2 dir=$3 files=$4 log=$5
    shift 5
    local build_threads=1
    [ -n "${SIM_CPUS:-}" ] && build_threads=$(taskset -c "$SIM_CPUS" nproc)
    local timer=()
    [ -x /usr/bin/time ] && timer=(/usr/bin/time -f "%e s, %M kB at most" -o "$log.time")
    SIM_BUILD_THREADS=$build_threads timeout "${SIM_TIMEOUT:-7200}" "${timer[@]}" \
        ${SIM_CPUS:+taskset -c $SIM_CPUS} tools/netlist_sim.sh "$files" tb "+mode=$mode" "+data=$dir/data" "$@" \
        > "$log" 2>&1
    local status=$?
    local line cell
    grep -E '^(MISMATCH|CELL) ' "$log" | head -8 | while read -r line; do
        cell=$(echo "$line" | sed -n 's/.*: cell \([0-9]*\) holds.*/\1/p')
        if [ -n "$cell" ]; then
            echo "    $line ($(sed -n "$((cell + 1))p" "$dir/data/cells.txt" | cut -d' ' -f2))"
        else
            echo "    $line"
        fi
    done
    if [ $status -ne 0 ]; then
        echo "FAIL $name $mode: the simulator ended with status $status (log $log)"
        tail -5 "$log" | sed 's/^/    /'
        return 1
    fi
    grep -qE "^SUMMARY $mode:" "$log" && grep -qE "^PASS patterns $mode" "$log"
}

# SERIAL
serial() {
    local name=$1 dir=$2
    local start=$SECONDS log=$dir/serial.log
    run_simulator "$name" serial "$dir" "$dir/files.f" "$log"
    local status=$?
    local summary verdict
    summary=$(grep -E '^SUMMARY serial:' "$log" | tail -1)
    verdict=$(grep -E '^(PASS|FAIL) patterns serial' "$log" | tail -1 | cut -d' ' -f1)
    echo "$name ${summary#SUMMARY }"
    echo "$name serial: ${verdict:-no verdict} ($((SECONDS - start)) s, $(cat "$log.time" 2>/dev/null), log $log)"
    [ $status -eq 0 ] && [ "$verdict" = PASS ]
}

# DIRECT
# The simulator's memory grows by about 17 MB a pattern at the top in direct mode, so the patterns run in
# batches of one simulator run each.
direct() {
    local name=$1 dir=$2
    local start=$SECONDS
    local batches
    batches=$(sed -n 's/^localparam int DIRECT_BATCHES = \([0-9]*\);/\1/p' "$dir/data/stil_run.svh")
    if [ -z "$batches" ]; then
        echo "$name direct: FAIL, no batch count"
        return 1
    fi
    [ -n "${batch_limit:-}" ] && [ "$batch_limit" -lt "$batches" ] && batches=$batch_limit
    local failed=0 batch log patterns=0 compared=0 mismatches=0 cells=0 peak=0 numbers memory
    for ((batch = 0; batch < batches; batch++)); do
        log=$dir/direct_$batch.log
        run_simulator "$name" direct "$dir" "$dir/files_direct.f" "$log" "+batch=$batch" || failed=$((failed + 1))
        numbers=$(sed -n 's/^SUMMARY direct: batch [0-9]*, \([0-9]*\) patterns, \([0-9]*\) bits compared, \([0-9]*\) mismatches, \([0-9]*\) cells checked.*/\1 \2 \3 \4/p' "$log")
        if [ -z "$numbers" ]; then
            echo "FAIL $name direct batch $batch: no summary (log $log)"
            failed=$((failed + 1))
            continue
        fi
        set -- $numbers
        patterns=$((patterns + $1)); compared=$((compared + $2)); mismatches=$((mismatches + $3)); cells=$((cells + $4))
        memory=$(sed -n 's/.*, \([0-9]*\) kB at most/\1/p' "$log.time" 2>/dev/null)
        [ -n "$memory" ] && [ "$memory" -gt $peak ] && peak=$memory
    done
    echo "$name direct: $patterns patterns in $batches runs, $compared bits compared ($cells of them in cells after capture), $mismatches mismatches"
    local verdict=PASS
    [ $failed -ne 0 ] && verdict=FAIL
    echo "$name direct: $verdict ($((SECONDS - start)) s, $((peak / 1024)) MB at most in one run, logs $dir/direct_*.log)"
    [ $failed -eq 0 ]
}

# level NAME MODULE NETLISTS CHAINS PATTERNS STIL [READ OPTIONS...]
level() {
    local name=$1 module=$2 netlists=$3 chains=$4 patterns=$5 stil=$6
    shift 6
    local dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    local file
    for file in $netlists $chains; do
        if [ ! -s "$file" ]; then
            echo "FAIL $name: $file missing"
            return 1
        fi
    done

    # STIL
    if [ -z "$stil" ]; then
        stil=$dir/patterns.stil
        python3 $here/stil_write.py --patterns "$patterns" --chains "$chains" --netlist "${netlists%% *}" \
            --out "$stil" || { echo "FAIL $name: no STIL written"; return 1; }
    elif [ ! -s "$stil" ]; then
        echo "FAIL $name: $stil missing"
        return 1
    fi

    # READ BACK
    python3 $here/stil_read.py "$stil" --module "$module" --seed "$seed" --out "$dir/data" "$@" ||
        { echo "FAIL $name: the STIL could not be read"; return 1; }
    local sources
    sources=$(echo "+incdir+$(realpath "$dir/data")"; realpath $netlists $here/tb/tb_patterns.sv)
    { cat "$cells/cells.f"; echo "$sources"; } > "$dir/files.f"
    { cat "$cells/cells_direct.f"; echo "+define+DIRECT_MODELS"; echo "$sources"; } > "$dir/files_direct.f"

    # SIMULATE
    local failed=0 mode
    for mode in $modes; do
        $mode "$name" "$dir" || failed=1
    done
    return $failed
}

cell_models() {
    python3 tests/netlist/cells/models.py "$cells" && python3 $here/tb/direct_models.py "$cells"
}

run_check() {
    cell_models || { echo "patterns: FAIL, no cell models"; return 1; }
    local failed=0 name
    for name in $levels; do
        echo "== $name"
        case $name in
            part) level part osd_part "$part" "$part_chains" "$part_patterns" "$part_stil" || failed=$((failed + 1)) ;;
            top) level top gemshorn "$top $part" "$top_chains" "$top_patterns" "$top_stil" \
                --instances u_part0,u_part1,u_part2,u_part3 || failed=$((failed + 1)) ;;
        esac
    done
    if [ $failed -eq 0 ]; then
        echo "patterns: PASS ($levels, $modes)"
        return 0
    fi
    echo "patterns: FAIL, $failed of $(echo $levels | wc -w) levels ($levels, $modes)"
    return 1
}

# SELF-TEST
# The bad copies are of the partition's STIL. The first two run in serial mode on the chain test and the
# first pattern, which hold the flipped bit and the first load of the reversed chain. The third has a bit of
# pattern 0's unload flipped and runs in direct mode on the first batch, because a direct load goes by cell
# name and cannot see a reversed chain.
run_self_test() {
    cell_models || { echo "patterns self-test: FAIL, no cell models"; return 1; }
    local base=$out/self_test/good
    rm -rf "$out/self_test"
    mkdir -p "$base"
    python3 $here/stil_write.py --patterns "$part_patterns" --chains "$part_chains" --netlist "$part" \
        --out "$base/patterns.stil" || { echo "patterns self-test: FAIL, no STIL written"; return 1; }
    local caught=0 total=0 kind dir status mode
    for kind in flip reverse flip_direct; do
        total=$((total + 1))
        dir=$out/self_test/$kind
        mkdir -p "$dir"
        mode=serial
        if [ $kind = flip ]; then
            python3 $here/tb/mutate.py flip "$base/patterns.stil" "$dir/patterns.stil" --chain 5
        elif [ $kind = flip_direct ]; then
            mode=direct
            python3 $here/tb/mutate.py flip "$base/patterns.stil" "$dir/patterns.stil" --chain 5 --call "pattern 1"
        else
            python3 $here/tb/mutate.py reverse "$part_chains" "$dir/chains.txt" --chain 5 &&
                python3 $here/stil_write.py --patterns "$part_patterns" --chains "$dir/chains.txt" \
                    --netlist "$part" --out "$dir/patterns.stil"
        fi
        status=$?
        if [ $status -eq 0 ]; then
            (out=$dir; modes=$mode; batch_limit=1
             level part osd_part "$part" "$part_chains" "" "$dir/patterns.stil" --first 1 --chosen 0) \
                > "$dir/run.log" 2>&1
            status=$?
            grep -E "^    (MISMATCH|CELL)|^part $mode" "$dir/run.log" | head -4
        fi
        if [ $status -ne 0 ] && grep -q "^part $mode: FAIL" "$dir/run.log" 2>/dev/null &&
            grep -qE '^    (MISMATCH|CELL)' "$dir/run.log"; then
            echo "caught $kind"
            caught=$((caught + 1))
        else
            echo "FAIL self-test $kind: no bad copy, or the check did not fail on it (log $dir/run.log)"
        fi
    done
    if [ $caught -eq $total ]; then
        echo "patterns self-test: PASS, $caught of $total bad STIL files caught"
        return 0
    fi
    echo "patterns self-test: FAIL, $caught of $total bad STIL files caught"
    return 1
}

if [ $self_test = 1 ]; then
    run_self_test 2>&1 | tee "$out/self_test.log"
else
    run_check 2>&1 | tee "$out/patterns.log"
fi
exit "${PIPESTATUS[0]}"
