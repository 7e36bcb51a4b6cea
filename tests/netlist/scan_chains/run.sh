#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
here=tests/netlist/scan_chains

part_db=${SCAN_PART_DB:-build/osd_part/final.odb}
top_db=${SCAN_TOP_DB:-build/gemshorn/final.odb}
part=${PART_NETLIST:-build/osd_part/final.v}
top=${TOP_NETLIST:-build/gemshorn/final.v}
out=${SCAN_CHAINS_OUT:-build/netlist/scan_chains}
cpus=${SCAN_CHAINS_CPUS:-}
levels="osd_part gemshorn"
self_test=0
while [ $# -gt 0 ]; do
    case $1 in
        --part-db) part_db=$2; shift 2 ;;
        --top-db) top_db=$2; shift 2 ;;
        --part) part=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --part-only) levels=osd_part; shift ;;
        --self-test) self_test=1; shift ;;
        *) echo "usage: $0 [--part-db ODB] [--top-db ODB] [--part NETLIST] [--top NETLIST] [--out DIR] [--part-only] [--self-test]"
           exit 2 ;;
    esac
done
mkdir -p "$out"

# session SCRIPT LOG, with the script's settings in the environment
session() {
    make --no-print-directory -s -f $here/scan_chains.mk scan-chains-session SESSION_SCRIPT=$1 SESSION_LOG=$2 \
        ${cpus:+SCAN_CHAINS_CPUS=$cpus}
}

compare() {
    ${cpus:+taskset -c $cpus} python3 $here/compare.py --macros sim/macros/*.v "$@"
}

# describe LEVEL DATABASE DESCRIPTION [PARTITION_DESCRIPTION]
describe() {
    local log=${3%.txt}.log
    rm -f "$3"
    if [ ! -s "$2" ]; then
        echo "FAIL $1: database $2 missing"
        return 1
    fi
    LEVEL=$1 DB=$2 OUT=$3 PART_CHAINS=${4:-} session scripts/scan_chains.tcl "$log" > /dev/null 2>&1
    local status=$?
    grep -E '^(FAIL|chains|scan_chains) ' "$log" | head -12
    [ $status -eq 0 ] && [ -s "$3" ]
}

# level NAME: its description, then the comparison with its netlists
level() {
    local description=$out/$1.scan_chains.txt start=$SECONDS
    case $1 in
        osd_part)
            describe osd_part "$part_db" "$description" || return 1
            compare --description "$description" --netlist "$part" ;;
        gemshorn)
            describe gemshorn "$top_db" "$description" "$out/osd_part.scan_chains.txt" || return 1
            compare --description "$description" --netlist "$top" --netlist "$part" ;;
    esac
    local status=$?
    echo "$1: $((SECONDS - start)) s"
    return $status
}

run_check() {
    local failed=0 name
    for name in $levels; do
        echo "== $name"
        level $name || failed=$((failed + 1))
    done
    if [ $failed -eq 0 ]; then
        echo "scan_chains: PASS ($levels)"
        return 0
    fi
    echo "scan_chains: FAIL, $failed of $(echo $levels | wc -w) levels ($levels)"
    return 1
}

# SELF-TEST
# The descriptions of the unbroken databases come first. Broken copies of a description must fail the
# comparison, and broken copies of a database must fail the description script itself, each with the
# expected complaint.
flop() {
    python3 $here/mutate.py name "$out/osd_part.scan_chains.txt" --chain $1 --flop $2
}

# mutant KIND DESCRIPTION DIR, mutate.py's options
mutant() {
    local kind=$1 source=$2 dir=$3
    shift 3
    local copy=$dir/$(basename "$source")
    python3 $here/mutate.py $kind "$source" "$copy" "$@" > "$dir/run.log" 2>&1 || return 0
    case $(basename "$source") in
        osd_part.*) compare --description "$copy" --netlist "$part" >> "$dir/run.log" 2>&1 ;;
        *) compare --description "$copy" --netlist "$top" --netlist "$part" >> "$dir/run.log" 2>&1 ;;
    esac
}

# broken KIND LEVEL DIR FLOPS
broken() {
    local kind=$1 name=$2 dir=$3 flops=$4 database=$part_db partition="" status=0
    if [ $name = gemshorn ]; then
        database=$top_db
        partition=$out/osd_part.scan_chains.txt
    fi
    if DB=$database OUT=$dir/$name.odb KIND=$kind FLOPS=$flops PORT=${PORT:-} session $here/break_db.tcl "$dir/break.log" \
            > "$dir/run.log" 2>&1; then
        grep '^broken copy' "$dir/break.log" >> "$dir/run.log"
        describe $name "$dir/$name.odb" "$dir/$name.scan_chains.txt" $partition >> "$dir/run.log" 2>&1
        status=$?
    fi
    rm -f "$dir/$name.odb"
    return $status
}

run_self_test() {
    local caught=0 total=0 kind dir status expected
    levels="osd_part gemshorn"
    if ! run_check; then
        echo "scan_chains self-test: FAIL, the unbroken databases do not pass"
        return 1
    fi
    for kind in swap drop top_swap cut cross branch enable port bypass; do
        total=$((total + 1))
        dir=$out/self_test/$kind
        rm -rf "$dir"
        mkdir -p "$dir"
        case $kind in
            swap)
                mutant swap "$out/osd_part.scan_chains.txt" "$dir" --chain 3 --flop 201 --flop 1001
                status=$? expected='^FAIL chain 3: flop order differs' ;;
            drop)
                mutant drop "$out/osd_part.scan_chains.txt" "$dir" --chain 5 --flop 701
                status=$? expected='^FAIL chain 5: [0-9]+ flops described, [0-9]+ traced' ;;
            top_swap)
                mutant swap "$out/gemshorn.scan_chains.txt" "$dir" --chain 43 --flop 201 --flop 1001
                status=$? expected='^FAIL chain 43: flop order differs' ;;
            cut)
                broken cut osd_part "$dir" "$(flop 5 701)"
                status=$? expected='^FAIL osd_part chain 5: unconnected ahead of' ;;
            cross)
                broken swap osd_part "$dir" "$(flop 3 201) $(flop 9 1001)"
                status=$? expected='^FAIL osd_part chain 3: scan_out\[3\] is fed from scan_in\[9\]' ;;
            branch)
                broken branch osd_part "$dir" "$(flop 3 201) $(flop 9 1001)"
                status=$? expected='^FAIL osd_part chain 9: [0-9]+ flops also on chain 3' ;;
            enable)
                broken enable osd_part "$dir" "$(flop 12 701)"
                status=$? expected='^FAIL osd_part: scan enable of .* comes from an unconnected pin' ;;
            port)
                PORT='scan_out[15]' broken port osd_part "$dir" ""
                status=$? expected='^FAIL osd_part: 15 chains, expected 16' ;;
            bypass)
                broken bypass gemshorn "$dir" "$(python3 $here/mutate.py latched "$out/gemshorn.scan_chains.txt")"
                status=$? expected='^FAIL gemshorn chain [0-9]+: passes from clk_reg to clk_core .* without a lockup latch' ;;
        esac
        grep -E '^(FAIL|mutant|broken copy)' "$dir/run.log" | head -4 | sed 's/^/    /'
        if [ $status -ne 0 ] && grep -Eq "$expected" "$dir/run.log"; then
            echo "caught $kind"
            caught=$((caught + 1))
        else
            echo "FAIL self-test $kind: no broken copy, or the check passed it or failed it otherwise (log $dir/run.log)"
        fi
    done
    if [ $caught -eq $total ]; then
        echo "scan_chains self-test: PASS, $caught of $total broken inputs caught"
        return 0
    fi
    echo "scan_chains self-test: FAIL, $caught of $total broken inputs caught"
    return 1
}

if [ $self_test = 1 ]; then
    run_self_test 2>&1 | tee "$out/self_test.log"
else
    run_check 2>&1 | tee "$out/scan_chains.log"
fi
exit "${PIPESTATUS[0]}"
