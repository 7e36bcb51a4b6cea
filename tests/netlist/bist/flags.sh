#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
here=tests/netlist/bist

part=${PART_NETLIST:-build/osd_part/final.v}
top=${TOP_NETLIST:-build/gemshorn/final.v}
out=${BIST_FLAGS_OUT:-build/netlist/bist_flags}
cpus=${NETLIST_CPUS:-14,7}
time_limit=${BIST_TIME_LIMIT:-1200}
seed=${BIST_SEED:-1}
source tests/netlist/period.sh
list_a=$here/faults_a.txt
list_b=$here/faults_b.txt
usage="usage: $0 [--part NETLIST] [--top NETLIST] [--out DIR] [--check-log FAULT_LIST LOG] [--self-test]"

action=run
while [ $# -gt 0 ]; do
    case $1 in
        --part) part=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --check-log) [ $# -ge 3 ] || { echo "$usage"; exit 2; }; action=check; check_list=$2; check_log=$3; shift 3 ;;
        --self-test) action=self_test; shift ;;
        *) echo "$usage"; exit 2 ;;
    esac
done

verdict() {
    echo "bist flags: $1"
    [ "$1" = PASS ]
}

# BUILD
# The kit cell list is taken as it is, less the three register-file models of sim/macros, whose
# fault-capable copies come from MODELS instead.
build_bench() {
    local dir=$1 models=$2 file
    for file in "$part" "$top" "$here/flags_tb.sv" "$models"/fault_regfile.sv; do
        [ -f "$file" ] || { echo "missing $file"; return 1; }
    done
    mkdir -p "$dir"
    python3 tests/netlist/cells/models.py "$dir/cells" > "$dir/models.log" 2>&1 || { cat "$dir/models.log"; return 1; }
    grep -v '/sim/macros/' "$dir/cells/cells.f" > "$dir/bench.f"
    if [ $(($(wc -l < "$dir/cells/cells.f") - $(wc -l < "$dir/bench.f"))) -ne 3 ]; then
        echo "cells.f does not hold the three register-file models"
        return 1
    fi
    ls "$models"/*.sv >> "$dir/bench.f"

    rm -rf "$dir/obj"
    /usr/bin/time -f "build %e s, %M kB" -o "$dir/build.time" taskset -c "$cpus" tools/netlist_verilate.sh \
        --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j 2 \
        --top-module flags_tb -Mdir "$dir/obj" -o sim -f "$dir/bench.f" "$top" "$part" $here/flags_tb.sv \
        > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; return 1; }
    cat "$dir/build.time"
}

# RUN
# run_bench DIR NAME MODEL_LIST writes DIR/NAME.log and the simulation's exit code in DIR/NAME.status.
run_bench() {
    local dir=$1 name=$2 faults=$3
    /usr/bin/time -f "run $name %e s, %M kB" -o "$dir/$name.time" timeout "$time_limit" taskset -c "$cpus" \
        "$dir/obj/sim" +fault_list="$faults" +period_ns="$core_period" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        +verilator+error+limit+100 > "$dir/$name.log" 2>&1
    echo $? > "$dir/$name.status"
}

# check_run LIST DIR NAME: the log check, the core period, then the exit code of the simulation
check_run() {
    local list=$1 dir=$2 name=$3 status
    python3 $here/fault_list.py check "$list" "$dir/$name.log" --run "$name" || return 1
    if ! check_period "$dir/$name.log"; then
        echo "flags run $name: FAIL (not run at clk_core $core_period ns)"
        return 1
    fi
    status=$(cat "$dir/$name.status" 2>/dev/null)
    if [ "$status" = 124 ]; then
        echo "flags run $name: FAIL (no end within $time_limit s)"
        return 1
    elif [ "$status" != 0 ]; then
        echo "flags run $name: FAIL (simulation exit ${status:-unknown})"
        return 1
    fi
}

# TWO RUNS
# Run A faults the macros of one list and run B those of the other. Both use one build, side by side.
run_flags() {
    local start=$SECONDS failed=0 name
    python3 $here/fault_list.py halves "$list_a" "$list_b" || { verdict "FAIL (fault lists)"; return 1; }
    mkdir -p "$out"
    for name in a b; do
        python3 $here/fault_list.py models "$here/faults_$name.txt" "$out/faults_$name.lst" --top "$top" --part "$part" \
            || { verdict "FAIL (fault list $name)"; return 1; }
    done
    build_bench "$out" $here/fault_models || { verdict "FAIL (build)"; return 1; }

    run_bench "$out" A "$out/faults_a.lst" &
    run_bench "$out" B "$out/faults_b.lst" &
    wait
    cat "$out/A.time" "$out/B.time"
    check_run "$list_a" "$out" A || failed=1
    check_run "$list_b" "$out" B || failed=1
    echo "netlists $top and $part, clk_core $core_period ns, $((SECONDS - start)) s"
    if [ $failed -ne 0 ]; then
        verdict "FAIL (a run failed)"
    else
        verdict PASS
    fi
}

# SELF-TEST
# Each bad input must fail: fault lists that do not split the macros or name no instance of the netlist, runs
# that inject one macro less or one more than the list expects, models whose faults never fire or whose
# coupling comes one edge late, and logs with a flag word, figure, status, fault report or period missing or
# wrong.
self_test() {
    local dir=$out/self_test missed=0 name
    rm -rf "$dir"
    mkdir -p "$dir"
    for name in a b; do
        python3 $here/fault_list.py models "$here/faults_$name.txt" "$dir/faults_$name.lst" --top "$top" \
            --part "$part" || return 1
    done
    grep -v '^30 ' "$list_a" > "$dir/faults_less.txt"
    { cat "$list_a"; grep '^33 ' "$list_b"; } > "$dir/faults_more.txt"
    for name in less more; do
        python3 $here/fault_list.py models "$dir/faults_$name.txt" "$dir/faults_$name.lst" --top "$top" --part "$part" \
            || return 1
    done

    # Fault lists that do not split the macros, lack the overlap case or name instances the netlist lacks
    halves_case() {
        local case=$1 pattern=$2
        shift 2
        if "$@" > "$dir/$case.check"; then
            echo "$case: NOT CAUGHT"
            missed=1
        elif ! grep -qE "$pattern" "$dir/$case.check"; then
            echo "$case: failed without the expected finding /$pattern/, see $dir/$case.check"
            missed=1
        else
            echo "$case: caught, $(grep -E "$pattern" "$dir/$case.check" | head -1)"
        fi
    }
    grep -v '^51 ' "$list_b" > "$dir/faults_b_gap.txt"
    awk '$2 == "cf_id" { $7 = $6 == "rise" ? 0 : 1 } { print }' "$list_b" > "$dir/faults_b_no_overlap.txt"
    halves_case lists_overlap 'macros in both lists' python3 $here/fault_list.py halves "$list_a" "$list_a"
    halves_case lists_gap 'macros in neither list: \[51\]' python3 $here/fault_list.py halves "$list_a" "$dir/faults_b_gap.txt"
    halves_case lists_no_overlap_case "lacks a coupling fault that forces" \
        python3 $here/fault_list.py halves "$list_a" "$dir/faults_b_no_overlap.txt"
    halves_case names_not_in_netlist 'no instance' \
        python3 $here/fault_list.py models "$list_a" "$dir/wrong.lst" --top "$top" --part "$top"

    # Model mutants: faults that never fire, and coupling that reaches the victim one edge late
    local mutant
    for mutant in never_fires late_coupling; do
        python3 $here/mutate_models.py $mutant "$dir/models_$mutant" || return 1
    done

    build_bench "$dir" $here/fault_models || { echo "bist flags self-test: FAIL (build)"; return 1; }
    for mutant in never_fires late_coupling; do
        build_bench "$dir/$mutant" "$dir/models_$mutant" || { echo "bist flags self-test: FAIL ($mutant build)"; return 1; }
    done
    run_bench "$dir" good "$dir/faults_a.lst" &
    run_bench "$dir" less "$dir/faults_less.lst" &
    wait
    run_bench "$dir" more "$dir/faults_more.lst" &
    run_bench "$dir/never_fires" never_fires "$dir/faults_a.lst" &
    wait
    run_bench "$dir/late_coupling" late_a "$dir/faults_a.lst" &
    run_bench "$dir/late_coupling" late_b "$dir/faults_b.lst" &
    wait

    if check_run "$list_a" "$dir" good > "$dir/good.check"; then
        echo "good run: passes"
    else
        cat "$dir/good.check"
        echo "good run: FAILS, so the bad inputs show nothing"
        missed=1
    fi

    # self_case NAME PATTERN DIR RUN LIST: the check of DIR/RUN.log against LIST must fail and name PATTERN
    self_case() {
        local case=$1 pattern=$2 case_dir=$3 run=$4 list=$5
        if check_run "$list" "$case_dir" "$run" > "$dir/$case.check"; then
            echo "$case: NOT CAUGHT"
            missed=1
        elif ! grep -qE "$pattern" "$dir/$case.check"; then
            echo "$case: failed without the expected finding /$pattern/, see $dir/$case.check"
            missed=1
        else
            echo "$case: caught, $(grep -cE "^run .*($pattern)" "$dir/$case.check") x /$pattern/, $(tail -1 "$dir/$case.check")"
        fi
    }
    self_case list_one_less 'flag of macro 30 .* missing' "$dir" less "$list_a"
    self_case list_one_more 'flag of macro 33 .* set with no fault injected' "$dir" more "$list_a"
    self_case never_fires 'flag of macro [0-9]+ .* missing' "$dir/never_fires" never_fires "$list_a"

    # Late coupling must cost exactly the flags of the faults that force the victim to the aggressor's new
    # value, since every other fault of the lists is also seen in a later element.
    local late_expected late_missing
    for name in a b; do
        self_case late_coupling_$name 'flag of macro [0-9]+ .* missing' "$dir/late_coupling" late_$name \
            "$here/faults_$name.txt"
        late_expected=$(awk '$2 == "cf_id" && ($6 == "rise") == ($7 == 1) { print $1 }' "$here/faults_$name.txt" \
            | sort -n | xargs)
        late_missing=$(sed -n "s/^run late_$name: flag of macro \([0-9]*\) .* missing$/\1/p" \
            "$dir/late_coupling_$name.check" | sort -n | xargs)
        echo "late_coupling_$name: flags missing for macros ${late_missing:-none}, expected ${late_expected:-none}"
        if [ -z "$late_expected" ] || [ "$late_missing" != "$late_expected" ]; then
            missed=1
        fi
    done

    # Broken copies of the good log
    local good=$dir/good.log low high
    low=$(sed -n 's/^BIST_FAIL_LO \([0-9a-f]*\)$/\1/p' "$good")
    high=$(sed -n 's/^BIST_FAIL_HI \([0-9a-f]*\)$/\1/p' "$good")
    mkdir -p "$dir/logs"
    make_log() {
        sed "$2" "$good" > "$dir/logs/$1.log"
        cp "$dir/good.status" "$dir/logs/$1.status"
        cmp -s "$good" "$dir/logs/$1.log" && echo "$1: the edit changed nothing" && missed=1
    }
    make_log lo_bit_missing "s/^BIST_FAIL_LO .*/BIST_FAIL_LO $(printf %08x $((0x$low & ~1)))/"
    make_log hi_bit_extra "s/^BIST_FAIL_HI .*/BIST_FAIL_HI $(printf %08x $((0x$high | 1 << 19)))/"
    make_log hi_past_51 "s/^BIST_FAIL_HI .*/BIST_FAIL_HI $(printf %08x $((0x$high | 1 << 20)))/"
    make_log lo_swapped "s/^BIST_FAIL_LO .*/BIST_FAIL_LO $(printf %08x $((0x$low ^ 0xffffffff)))/"
    make_log no_lo '/^BIST_FAIL_LO /d'
    make_log two_hi '/^BIST_FAIL_HI /p'
    make_log cycles_2000 's/^FIGURE bist_cycles .*/FIGURE bist_cycles 2000/'
    make_log no_figure '/^FIGURE bist_cycles /d'
    make_log not_done 's/^BIST STATUS .*/BIST STATUS 00000021/'
    make_log bench_fail 's/^BENCH PASS$/BENCH FAIL/'
    make_log not_armed '0,/^FAULT armed /{/^FAULT armed /d}'
    make_log not_fired '0,/^FAULT fired /s/^\(FAULT fired [^ ]*\) [0-9]*$/\1 0/'
    make_log other_period 's/^clk_core period .* ns$/clk_core period 1.000 ns/'
    self_case lo_bit_missing 'flag of macro 0 .* missing' "$dir/logs" lo_bit_missing "$list_a"
    self_case hi_bit_extra 'flag of macro 51 .* set with no fault' "$dir/logs" hi_bit_extra "$list_a"
    self_case hi_past_51 'flag of macro 52 \(no macro\)' "$dir/logs" hi_past_51 "$list_a"
    self_case lo_swapped 'missing|set with no fault' "$dir/logs" lo_swapped "$list_a"
    self_case no_lo '0 BIST_FAIL_LO lines' "$dir/logs" no_lo "$list_a"
    self_case two_hi '2 BIST_FAIL_HI lines' "$dir/logs" two_hi "$list_a"
    self_case cycles_2000 'bist_cycles 2000 outside' "$dir/logs" cycles_2000 "$list_a"
    self_case no_figure '0 bist_cycles figure lines' "$dir/logs" no_figure "$list_a"
    self_case not_done 'does not show BIST done' "$dir/logs" not_done "$list_a"
    self_case bench_fail 'bench verdicts' "$dir/logs" bench_fail "$list_a"
    self_case not_armed 'armed 0 times' "$dir/logs" not_armed "$list_a"
    self_case not_fired 'never fired' "$dir/logs" not_fired "$list_a"
    self_case other_period 'not run at clk_core' "$dir/logs" other_period "$list_a"

    if [ $missed -eq 0 ]; then
        echo "bist flags self-test: PASS"
    else
        echo "bist flags self-test: FAIL"
    fi
    return $missed
}

case $action in
    run) run_flags ;;
    check) python3 $here/fault_list.py check "$check_list" "$check_log" --run "$(basename "$check_log" .log)" ;;
    self_test) self_test ;;
esac
