#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
here=tests/unit/dft
build=${DFT_UNIT_BUILD:-build/dft_unit}
cpus=${DFT_UNIT_CPUS:-12-14}
threads=$(taskset -c "$cpus" nproc)
top=spine_seed_finder
seed=${INJECT_SEED:-inject-1}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$build"
start=$SECONDS
passed=0
failed=0
failures=()

# check NAME COMMAND...: one check, its output kept in the build folder, its verdict counted
check() {
    local name=$1
    shift
    local log=$build/$name.log
    local begin=$SECONDS
    "$@" > "$log" 2>&1
    local status=$?
    sed 's/^/    /' "$log" | grep -vE '^    (stil_write|mutate):' | tail -40
    if [ $status -eq 0 ]; then
        echo "PASS $name ($((SECONDS - begin)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($((SECONDS - begin)) s, log $log)"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# The bad-claims run must fail, and on the two doctored faults.
inject_self_test() {
    python3 $here/inject.py "$@" --bad-claims
    local status=$?
    local caught
    caught=$(grep -c '^WRONG.*(doctored)' "$build/inject_bad/report.txt" 2>/dev/null)
    if [ "$status" -eq 1 ] && [ "${caught:-0}" -eq 2 ]; then
        echo "inject self-test: PASS, both doctored claims rejected"
        return 0
    fi
    echo "inject self-test: FAIL, status $status and ${caught:-no} doctored claims rejected"
    return 1
}

# ENGINE
echo "== engine"
check build_engine taskset -c "$cpus" g++ -O2 -std=c++17 -pthread -o "$build/atpg" dft/engine/*.cpp -lcadical

# HAND-MADE CASES
echo "== cases"
check cases python3 $here/check_cases.py --atpg "$build/atpg" --build "$build/cases"
check cases_self_test python3 $here/check_cases.py --atpg "$build/atpg" --build "$build/cases" --self-test

# UNIT NETLIST
# The seed finder of one quadrant: about a thousand cells, 160 flops and 19 inferred clock gates.
echo "== unit netlist"
check synthesis taskset -c "$cpus" tools/synth_module.sh $top $here/seed_finder.sdc "$build/synth" "$threads" \
    rtl/spine/$top.sv
check scan_insert python3 $here/scan_insert.py "$build/synth/$top.v" --top $top --clock clk --chains 3 \
    --out "$build/scan.v" --chain-file "$build/scan.chains.txt"
check model python3 dft/model.py --netlist "$build/scan.v" --top $top --chains "$build/scan.chains.txt" \
    --out "$build/scan.model"
check generator python3 $here/check_generator.py --atpg "$build/atpg" --model "$build/scan.model" \
    --chains "$build/scan.chains.txt" --threads "$threads" --cpus "$cpus" --out "$build/generator"
patterns=$build/generator/first

# SIMULATION
echo "== simulation"
check serial python3 $here/check_serial.py --netlist "$build/scan.v" --top $top --chains "$build/scan.chains.txt" \
    --patterns "$patterns" --cpus "$cpus" --out "$build/serial"
inject=(--netlist "$build/scan.v" --top $top --chains "$build/scan.chains.txt" --patterns "$patterns"
        --seed "$seed" --detected 20 --other 10 --cpus "$cpus")
check inject python3 $here/inject.py "${inject[@]}" --out "$build/inject"
check inject_self_test inject_self_test "${inject[@]}" --out "$build/inject_bad"

# The classes that claim a testable fault is not detected, on their own: the seeded sample above draws mostly
# redundant faults.
check inject_undetected python3 $here/inject.py --netlist "$build/scan.v" --top $top --chains "$build/scan.chains.txt" \
    --patterns "$patterns" --seed "$seed" --detected 0 --other 5 --other-classes ND,BC,BX,UO,UT,UC --cpus "$cpus" \
    --out "$build/inject_undetected"

# Scan enable stuck at 1 on the first flop of each chain: in capture that flop takes scan_in, which the STIL
# leaves at the last shifted bit.
heads=$build/chain_heads.faults.txt
awk '$1 == "1" && $2 == "flop" {print $3 "/SE"}' "$build/scan.chains.txt" 2>/dev/null |
    while read -r site; do grep -F "sa1 DS " "$patterns/faults.txt" | grep -F " $site"; done > "$heads"
check inject_chain_heads python3 $here/inject.py --netlist "$build/scan.v" --top $top --chains "$build/scan.chains.txt" \
    --patterns "$patterns" --faults "$heads" --detected 3 --other 0 --cpus "$cpus" --out "$build/inject_chain_heads"

# VERDICT
echo "== $((SECONDS - start)) s"
[ $failed -gt 0 ] && echo "failed: ${failures[*]}"
echo "dft: $passed passed, $failed failed"
[ $failed -eq 0 ]
