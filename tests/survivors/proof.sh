#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
here=tests/survivors
source_root=${SURVIVOR_SOURCE:-.}
out=${SURVIVOR_OUT:-build/survivors}/proof
cpus=${SURVIVOR_CPUS:-11-12}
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
(cd "$out" && taskset -c "$cpus" sby -f -j 2 row_buffer.sby > sby.log 2>&1)
status=$?

# TASK RESULTS
# The four proofs must pass and the two runs on the nearby mutant must end on a counterexample. sby's own exit
# code already follows these expectations; each task's status is read as well, so a task that did not run
# fails here too.
missed=0
for task in pdr induction observed_pdr observed_induction nearby_pdr nearby_induction; do
    case $task in
        nearby_*) want=FAIL ;;
        *) want=PASS ;;
    esac
    result=$(cut -d' ' -f1 "$out/row_buffer_$task/status" 2>/dev/null)
    seconds=$(sed -n "s/.*\[row_buffer_$task\] summary: Elapsed clock time .*(\([0-9]*\))\$/\1/p" "$out/sby.log")
    detail=$(grep -hoE "\[row_buffer_$task\] summary: +(successful proof by k-induction|failed assertion .* at +step [0-9]+)" \
        "$out/sby.log" | sed -e 's/.*summary: *//' -e 's/failed assertion .* at  *step/counterexample at step/')
    if [ "$result" = "$want" ]; then
        echo "pass  $task: $result as expected${detail:+, $detail}, ${seconds:-?} s"
    else
        echo "FAIL  $task: wanted $want, got ${result:-nothing}, log $out/row_buffer_$task/logfile.txt"
        missed=1
    fi
done

if [ $status -ne 0 ]; then
    verdict "FAIL (sby exit $status, log $out/sby.log)"
elif [ $missed -ne 0 ]; then
    verdict "FAIL (a task did not end as expected)"
else
    verdict PASS
fi
