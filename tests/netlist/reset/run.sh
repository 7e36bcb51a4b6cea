#!/usr/bin/env bash
# Four-state reset simulation of the partition netlist, then of the top netlist with its partitions.
set -u
cd "$(dirname "$0")/../../.."
here=tests/netlist/reset

part=${PART_NETLIST:-build/osd_part/final.v}
top=${TOP_NETLIST:-build/gemshorn/final.v}
out=${RESET_OUT:-build/netlist/reset}
source tests/netlist/period.sh
levels="part top"
self_test=0
part_args=()
top_args=()
while [ $# -gt 0 ]; do
    case $1 in
        --part) part=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --part-only) levels=part; shift ;;
        --top-only) levels=top; shift ;;
        --part-reset-cycles) part_args+=(+reset_cycles=$2); shift 2 ;;
        --top-reset-ns) top_args+=(+reset_ns=$2); shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) echo "usage: $0 [--part NETLIST] [--top NETLIST] [--out DIR] [--part-only|--top-only]" \
               "[--part-reset-cycles N] [--top-reset-ns NS] [--self-test]"; exit 2 ;;
    esac
done
mkdir -p "$out"

# SELF-TEST
# A control flop without its reset, and a reset held too short, must each make the check fail at both levels,
# and the period check must fail on logs at another period or without one.
run_self_test() {
    local caught=0 total=0 name dir status
    expect_fail() {
        name=$1
        dir=$out/self_test/$name
        shift
        total=$((total + 1))
        $here/run.sh --out "$dir" "$@" > "$dir/run.log" 2>&1
        status=$?
        grep -E '^FAIL' "$dir/run.log" | head -4 | sed 's/^/    /'
        if [ $status -ne 0 ] && grep -q '^reset: FAIL' "$dir/run.log"; then
            echo "caught $name"
            caught=$((caught + 1))
        else
            echo "FAIL self-test $name: the check passed, log $dir/run.log"
        fi
    }
    local port module netlist level
    for level in part top; do
        if [ $level = part ]; then
            port=evt_free module=osd_part netlist=$part
        else
            port=reg_ack module=gemshorn netlist=$top
        fi
        dir=$out/self_test/${level}_flop
        rm -rf "$dir"
        mkdir -p "$dir"
        if python3 $here/mutate.py "$netlist" "$dir/$module.v" --top $module --port $port; then
            if [ $level = part ]; then
                expect_fail part_flop --part-only --part "$dir/$module.v"
            else
                expect_fail top_flop --top-only --top "$dir/$module.v" --part "$part"
            fi
        else
            total=$((total + 1))
            echo "FAIL self-test ${level}_flop: no broken copy made"
        fi
    done
    for name in part_short top_short; do
        rm -rf "$out/self_test/$name"
        mkdir -p "$out/self_test/$name"
    done
    expect_fail part_short --part-only --part "$part" --part-reset-cycles 1
    expect_fail top_short --top-only --top "$top" --part "$part" --top-reset-ns 5
    total=$((total + 1))
    if period_self_test "$out/self_test/period"; then
        echo "caught period"
        caught=$((caught + 1))
    fi
    if [ $caught -eq $total ]; then
        echo "reset self-test: PASS, $caught of $total bad inputs caught"
        return 0
    fi
    echo "reset self-test: FAIL, $caught of $total bad inputs caught"
    return 1
}

# level NAME PLUSARGS NETLIST...
level() {
    local name=$1 plusargs=$2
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
    { cat "$out/cells/cells.f"; realpath "$@" $here/known_check.sv $here/tb_reset_$name.sv; } > "$dir/files.f"
    local start=$SECONDS
    timeout "${SIM_TIMEOUT:-3600}" ${SIM_CPUS:+taskset -c $SIM_CPUS} tools/netlist_sim.sh "$dir/files.f" tb $plusargs \
        > "$dir/reset.log" 2>&1
    local simulated=$?
    grep -E '^(pass|info|FAIL) ' "$dir/reset.log"
    local verdict
    verdict=$(grep -E '^(PASS|FAIL) reset' "$dir/reset.log" | tail -1)
    echo "$name: ${verdict:-no verdict} ($((SECONDS - start)) s, log $dir/reset.log)"
    if [ $simulated -ne 0 ]; then
        echo "FAIL $name: the simulator ended with status $simulated"
        tail -5 "$dir/reset.log"
        return 1
    fi
    check_period "$dir/reset.log" || return 1
    [[ $verdict == PASS* ]]
}

run_check() {
    python3 tests/netlist/cells/models.py "$out/cells" || { echo "reset: FAIL, no cell models"; return 1; }
    local failed=0 name
    for name in $levels; do
        echo "== $name"
        case $name in
            part) level part "+period_ns=$core_period ${part_args[*]:-}" "$part" || failed=$((failed + 1)) ;;
            top) level top "+period_ns=$core_period ${top_args[*]:-}" "$top" "$part" || failed=$((failed + 1)) ;;
        esac
    done
    if [ $failed -eq 0 ]; then
        echo "reset: PASS ($levels, clk_core $core_period ns)"
        return 0
    fi
    echo "reset: FAIL, $failed of $(echo $levels | wc -w) levels ($levels, clk_core $core_period ns)"
    return 1
}

if [ $self_test = 1 ]; then
    run_self_test 2>&1 | tee "$out/self_test.log"
else
    run_check 2>&1 | tee "$out/reset.log"
fi
exit "${PIPESTATUS[0]}"
