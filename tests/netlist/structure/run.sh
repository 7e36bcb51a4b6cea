#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
here=tests/netlist/structure

part=${PART_NETLIST:-build/osd_part/final.v}
top=${TOP_NETLIST:-build/gemshorn/final.v}
out=${STRUCTURE_OUT:-build/netlist/structure}
cpus=${NETLIST_CPUS:-14}
self_test=0
while [ $# -gt 0 ]; do
    case $1 in
        --part) part=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) echo "usage: $0 [--part NETLIST] [--top NETLIST] [--out DIR] [--self-test]"; exit 2 ;;
    esac
done
mkdir -p "$out"

check() {
    taskset -c "$cpus" python3 $here/structure.py --part "$1" --top "$2"
}

# SELF-TEST
# The netlists as they are must pass, and so must a copy with a BIST compare beside a capture register. Each
# broken copy must fail with its own message.
plant_and_check() {
    local name=$1 level=$2 part_copy=$part top_copy=$top source=$part status
    if [ "$name" = missing-netlist ]; then
        echo "plant missing-netlist: a partition netlist path that names no file" > "$dir/$name.plant"
        part_copy=$dir/missing/osd_part.v
    else
        [ "$level" = top ] && source=$top
        taskset -c "$cpus" python3 $here/plant.py "$name" "$source" "$dir/$name.v" > "$dir/$name.plant" 2>&1 || return 2
        if [ "$level" = top ]; then top_copy=$dir/$name.v; else part_copy=$dir/$name.v; fi
    fi
    check "$part_copy" "$top_copy" > "$dir/$name.log" 2>&1
    status=$?
    rm -f "$dir/$name.v"
    return $status
}

run_self_test() {
    local missed=0 total=0 name level message
    dir=$out/self_test
    rm -rf "$dir"
    mkdir -p "$dir"
    if check "$part" "$top" > "$dir/as_is.log" 2>&1; then
        echo "netlists as they are: pass"
    else
        echo "netlists as they are: FAIL, so the broken copies show nothing (log $dir/as_is.log)"
        missed=1
    fi

    if plant_and_check compare-branch part \
            && grep -q '^  compare registers on the read data: planted_bist_compare 1$' "$dir/compare-branch.log"; then
        echo "compare-branch: passes, $(sed 's/^plant [^:]*: //' "$dir/compare-branch.plant")"
    else
        echo "compare-branch: FAIL, the compare branch was not accepted (log $dir/compare-branch.log)"
        missed=1
    fi

    while IFS='|' read -r name level message; do
        total=$((total + 1))
        plant_and_check "$name" "$level"
        if [ $? -eq 1 ] && grep -q '^bist-structure: FAIL' "$dir/$name.log" && grep -qE "$message" "$dir/$name.log"; then
            echo "$name: caught, $(sed 's/^plant [^:]*: //' "$dir/$name.plant")"
            grep -E "$message" "$dir/$name.log" | head -3 | sed 's/^/    /'
        else
            echo "$name: NOT CAUGHT ($(cat "$dir/$name.plant" 2>/dev/null), log $dir/$name.log)"
            missed=1
        fi
    done <<'CASES'
read-mux|part|^FAIL g_lane\[1\].*rdata_out\[0\]: .*BIST register bist_mode_q
write-gate|part|^FAIL u_cells.g_bank\[2\].*wdata_in\[5\]: logic AND2x2_ASAP7_75t_R planted_gate between the pin and its register
row-buffer-gate|top|^FAIL g_quadrant\[2\].*rdata_out\[7\]: .*BIST register u_bist
scratch-logic|part|^FAIL g_lane\[1\].*rdata_out\[40\]: .*no input from the write-data pin register
tied-pin|part|^FAIL u_cells.g_bank\[2\].*wdata_in\[3\]: driven by tie TIEHIx1_ASAP7_75t_R planted_tie_cell
unknown-cell|part|^FAIL .*BUFx2_ASAP7_75t_PLANTED .* is in no Liberty file read
unparsed-line|part|^FAIL .*line [0-9]+: expected
missing-netlist|part|^FAIL no netlist
CASES

    if [ $missed -eq 0 ]; then
        echo "bist-structure self-test: PASS ($total of $total broken inputs caught, the compare branch accepted)"
        return 0
    fi
    echo "bist-structure self-test: FAIL"
    return 1
}

if [ $self_test -eq 1 ]; then
    run_self_test
    exit $?
fi

# CHECK
start=$SECONDS
check "$part" "$top" > "$out/structure.log" 2>&1
status=$?
sed '$d' "$out/structure.log"
echo "netlists $part and $top, $((SECONDS - start)) s"
tail -1 "$out/structure.log"
if ! tail -1 "$out/structure.log" | grep -qE '^bist-structure: (PASS|FAIL)'; then
    echo "bist-structure: FAIL (the check ended with status $status and no verdict)"
    status=1
fi
exit "$status"
