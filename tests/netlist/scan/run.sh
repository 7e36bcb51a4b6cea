#!/usr/bin/env bash
# Scan shift simulation through every chain of the partition netlist, then of the top netlist with its partitions.
set -u
cd "$(dirname "$0")/../../.."
here=tests/netlist/scan

part=${PART_NETLIST:-build/osd_part/final.v}
top=${TOP_NETLIST:-build/gemshorn/final.v}
out=${SCAN_OUT:-build/netlist/scan}
levels="part top"
self_test=0
while [ $# -gt 0 ]; do
    case $1 in
        --part) part=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --part-only) levels=part; shift ;;
        --self-test) self_test=1; shift ;;
        *) echo "usage: $0 [--part NETLIST] [--top NETLIST] [--out DIR] [--part-only] [--self-test]"; exit 2 ;;
    esac
done
mkdir -p "$out"

# Every level's folder is emptied before it runs, so a second run on the same folder would remove the first
# one's logs under it. The second run fails at once instead.
exec 9> "$out/.lock"
if ! flock -n 9; then
    echo "scan: FAIL, $out is in use by another run"
    exit 1
fi

# SELF-TEST
# Each broken copy of a netlist must make the check fail. The copies of the partition run the whole check on
# the partition alone. The synchronizer rule is a matter of the trace, and the top's synchronizers are in the
# spine, so that copy of the top goes through the trace only.
run_self_test() {
    local caught=0 total=0 kind dir status
    for kind in cut swap enable sync_end; do
        total=$((total + 1))
        dir=$out/self_test/$kind
        rm -rf "$dir"
        mkdir -p "$dir"
        if [ $kind = sync_end ]; then
            python3 $here/mutate.py $kind "$top" "$dir/gemshorn.v" --top gemshorn &&
                python3 $here/chains.py --top gemshorn --netlist "$dir/gemshorn.v" --netlist "$part" \
                    --macros sim/macros/*.v --out "$dir" > "$dir/run.log" 2>&1
            status=$?
            verdict='^trace: FAIL'
        else
            python3 $here/mutate.py $kind "$part" "$dir/osd_part.v" &&
                $here/run.sh --part-only --part "$dir/osd_part.v" --out "$dir" > "$dir/run.log" 2>&1
            status=$?
            verdict='^scan: FAIL'
        fi
        [ -f "$dir/run.log" ] && grep -E '^FAIL|^chain [0-9]+: bit' "$dir/run.log" | head -6 | sed 's/^/    /'
        if [ $status -ne 0 ] && grep -q "$verdict" "$dir/run.log" 2>/dev/null; then
            echo "caught $kind"
            caught=$((caught + 1))
        else
            echo "FAIL self-test $kind: no broken copy, or the check passed it (log $dir/run.log)"
        fi
    done
    if [ $caught -eq $total ]; then
        echo "scan self-test: PASS, $caught of $total broken netlists caught"
        return 0
    fi
    echo "scan self-test: FAIL, $caught of $total broken netlists caught"
    return 1
}

# level NAME TOP_MODULE NETLIST...
level() {
    local name=$1 module=$2
    shift 2
    local dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    local file
    for file in "$@"; do
        if [ ! -s "$file" ]; then
            echo "FAIL $name: netlist $file missing"
            return 1
        fi
    done

    # TRACE
    local netlists=()
    for file in "$@"; do netlists+=(--netlist "$file"); done
    python3 $here/chains.py --top "$module" "${netlists[@]}" --macros sim/macros/*.v --out "$dir"
    local traced=$?
    if [ ! -s "$dir/chain_table.sv" ]; then
        echo "FAIL $name: the trace wrote no chain table"
        return 1
    fi

    # SHIFT
    { cat "$out/cells/cells.f"; realpath "$@" "$dir/chain_table.sv" $here/shift_checker.sv $here/tb_shift_$name.sv; } \
        > "$dir/files.f"
    # The top's shift took 204 s on the routed netlists of the 1.125 GHz grade (102,000 scan flops), with a
    # sign-off running on other cores, and 175 s with the build on seven threads. The limit is five times that.
    local start=$SECONDS
    local build_threads=1
    [ -n "${SIM_CPUS:-}" ] && build_threads=$(taskset -c "$SIM_CPUS" nproc)
    SIM_BUILD_THREADS=$build_threads timeout "${SIM_TIMEOUT:-900}" ${SIM_CPUS:+taskset -c $SIM_CPUS} \
        tools/netlist_sim.sh "$dir/files.f" tb > "$dir/shift.log" 2>&1
    local simulated=$?
    grep -E '^chain [0-9]+: bit' "$dir/shift.log" | head -8
    local verdict
    verdict=$(grep -E '^(PASS|FAIL) shift' "$dir/shift.log" | tail -1)
    echo "$name: ${verdict:-no verdict} ($((SECONDS - start)) s, log $dir/shift.log)"
    if [ $simulated -ne 0 ]; then
        echo "FAIL $name: the simulator ended with status $simulated"
        tail -5 "$dir/shift.log"
        return 1
    fi
    [ $traced -eq 0 ] && [[ $verdict == PASS* ]]
}

run_check() {
    python3 tests/netlist/cells/models.py "$out/cells" || { echo "scan: FAIL, no cell models"; return 1; }
    local failed=0 name
    for name in $levels; do
        echo "== $name"
        case $name in
            part) level part osd_part "$part" || failed=$((failed + 1)) ;;
            top) level top gemshorn "$top" "$part" || failed=$((failed + 1)) ;;
        esac
    done
    if [ $failed -eq 0 ]; then
        echo "scan: PASS ($levels)"
        return 0
    fi
    echo "scan: FAIL, $failed of $(echo $levels | wc -w) levels ($levels)"
    return 1
}

if [ $self_test = 1 ]; then
    run_self_test 2>&1 | tee "$out/self_test.log"
else
    run_check 2>&1 | tee "$out/scan.log"
fi
exit "${PIPESTATUS[0]}"
