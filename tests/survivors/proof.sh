#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
here=tests/survivors
source_root=${SURVIVOR_SOURCE:-.}
out=${SURVIVOR_OUT:-build/survivors}/proof
cpus=${SURVIVOR_CPUS:-11-12}
time_limit=${SURVIVOR_PROOF_LIMIT:-900}
start=$SECONDS

verdict() {
    echo "proof: $1 ($((SECONDS - start)) s)"
    [ "$1" = PASS ]
}

command -v sby > /dev/null || { verdict "FAIL (no sby on PATH)"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
python3 $here/mutants.py cut "$source_root" "$out" row_buffer_47 row_buffer_52 || { verdict "FAIL (no copies to compare)"; exit 1; }
cp $here/row_buffer.sby "$out/"

# TASKS
# The four proofs must pass and the two runs on the nearby mutant must end on a counterexample; sby's exit code
# follows these expectations, and each task's status is read as well. Each task runs in a call of its own
# under an outer time limit, because sby with all six tasks in one call was seen to hang past its own
# time-out after the proofs failed on a broken row buffer.
missed=0
for task in pdr induction observed_pdr observed_induction nearby_pdr nearby_induction; do
    case $task in
        nearby_*) want=FAIL ;;
        *) want=PASS ;;
    esac
    (cd "$out" && timeout "$time_limit" taskset -c "$cpus" sby -f row_buffer.sby $task > $task.log 2>&1)
    status=$?
    result=$(cut -d' ' -f1 "$out/row_buffer_$task/status" 2>/dev/null)
    seconds=$(sed -n "s/.*\[row_buffer_$task\] summary: Elapsed clock time .*(\([0-9]*\))\$/\1/p" "$out/$task.log")
    detail=$(grep -hoE "summary: +(successful proof by k-induction|failed assertion .* at +step [0-9]+)" \
        "$out/$task.log" | sed -e 's/.*summary: *//' -e 's/failed assertion .* at  *step/counterexample at step/')
    if [ $status -eq 124 ]; then
        echo "FAIL  $task: no end within $time_limit s, log $out/$task.log"
        missed=1
    elif [ $status -ne 0 ] || [ "$result" != "$want" ]; then
        echo "FAIL  $task: wanted $want, got ${result:-nothing}${detail:+, $detail} (sby exit $status), log $out/$task.log"
        missed=1
    else
        echo "pass  $task: $result as expected${detail:+, $detail}, ${seconds:-?} s"
    fi
done

if [ $missed -ne 0 ]; then
    verdict "FAIL (a task did not end as expected)"
else
    verdict PASS
fi
