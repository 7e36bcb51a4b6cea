#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../../.."
here=tests/netlist/power

part=${PART_NETLIST:-build/osd_part/final.v}
top=${TOP_NETLIST:-build/gemshorn/final.v}
part_spef=${PART_SPEF:-build/osd_part/final.spef}
top_spef=${TOP_SPEF:-build/gemshorn/final.spef}
sdc=${TOP_SDC:-constraints/gemshorn.func.sdc}
out=${POWER_OUT:-build/netlist/power}
cpus=${NETLIST_CPUS:-14,7}
time_limit=${POWER_TIME_LIMIT:-5400}
settle_cycles=${IDLE_SETTLE:-1000}
window_cycles=${IDLE_WINDOW:-4000}
ratio_limit=15
source tests/netlist/period.sh
open_gates=0
idle_source=idle
reuse=0
usage="usage: $0 [--part NETLIST] [--top NETLIST] [--part-spef SPEF] [--top-spef SPEF|none] [--out DIR]
       [--open-gates MASK] [--idle-activity idle|workload] [--reuse] [--self-test]"

action=run
while [ $# -gt 0 ]; do
    case $1 in
        --part) part=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --part-spef) part_spef=$2; shift 2 ;;
        --top-spef) top_spef=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --open-gates) open_gates=$2; shift 2 ;;
        --idle-activity) idle_source=$2; shift 2 ;;
        --reuse) reuse=1; shift ;;
        --self-test) action=self_test; shift ;;
        *) echo "$usage"; exit 2 ;;
    esac
done
[[ $idle_source == idle || $idle_source == workload ]] || { echo "$usage"; exit 2; }
[[ $open_gates =~ ^[0-9a-fA-F]$ ]] || { echo "$usage"; exit 2; }

verdict() {
    echo "power: $1"
    [ "$1" = PASS ]
}

pnr_tool=$(sed -n 's/^PNR_TOOL := *//p' tools/tools.mk)
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# INPUTS
check_inputs() {
    local file
    for file in "$part" "$top" "$part_spef" "$sdc" tb/gemshorn_tb.sv tests/cases/workload/config.hex; do
        [ -f "$file" ] || { verdict "FAIL (missing $file)"; return 1; }
    done
    if [ "$top_spef" != none ] && [ ! -f "$top_spef" ]; then
        verdict "FAIL (missing $top_spef)"
        return 1
    fi
}

# The four root gates are found by name in the top netlist, and the idle harness forces the enable of each
# gate in +open_gates=MASK on.
write_gate_forces() {
    local gates
    gates=$(grep -oE '^\s*ICGx\w+\s+\\?\S*u_clock_reset\.g_gate\[[0-3]\]\S*' "$top" | awk '{print $2}')
    if [ "$(echo "$gates" | grep -c .)" -ne 4 ]; then
        echo "root clock gates found in $top:"
        echo "$gates"
        return 1
    fi
    {
        echo "module power_gates;"
        echo "  logic [3:0] mask;"
        echo "  initial"
        echo "    if (\$value\$plusargs(\"open_gates=%h\", mask)) begin"
        echo "$gates" | while read -r gate; do
            index=$(echo "$gate" | sed -E 's/.*g_gate\[([0-3])\].*/\1/')
            case $gate in
                \\*) path="$gate " ;;
                *) path=$gate ;;
            esac
            echo "      if (mask[$index]) force power_idle.dut.$path.ENA = 1'b1;"
        done
        echo "    end"
        echo "endmodule"
    } > "$out/power_gates.sv"
}

# BUILD
# build NAME TOP FILES...
build() {
    local name=$1 module=$2
    shift 2
    rm -rf "$out/$name"
    /usr/bin/time -f "build $name %e s, %M kB" -o "$out/$name.build.time" taskset -c "$cpus" tools/netlist_verilate.sh \
        --binary --timing --trace-vcd --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique -j 2 --top-module "$module" -Mdir "$out/$name" -o sim \
        $here/trace.vlt -f "$out/cells/cells.f" "$top" "$part" "$@" > "$out/$name.build.log" 2>&1 \
        || { tail -20 "$out/$name.build.log"; return 1; }
    cat "$out/$name.build.time"
}

# simulate NAME PLUSARGS...
simulate() {
    local name=$1
    shift
    rm -f "$out/$name.vcd"
    /usr/bin/time -f "run $name %e s, %M kB" -o "$out/$name.run.time" timeout "$time_limit" taskset -c "$cpus" \
        "$out/$name/sim" +verilator+rand+reset+2 +verilator+seed+1 +vcd="$out/$name.vcd" +period_ns="$core_period" "$@" \
        > "$out/$name.log" 2>&1
    local status=$?
    cat "$out/$name.run.time"
    grep -E '^WINDOW|^BENCH|^IDLE|^FIGURE' "$out/$name.log"
    return $status
}

prepare() {
    check_inputs || return 1
    mkdir -p "$out"
    python3 tests/netlist/cells/models.py "$out/cells" > "$out/models.log" 2>&1 \
        || { cat "$out/models.log"; verdict "FAIL (no cell models)"; return 1; }
    write_gate_forces || { verdict "FAIL (the four root clock gates are not in $top)"; return 1; }
    if [ $reuse -eq 1 ] && [ -x "$out/workload/sim" ] && [ -x "$out/idle/sim" ]; then
        echo "reusing the builds in $out"
        return 0
    fi
    build workload power_workload tb/gemshorn_tb.sv $here/power_workload.sv \
        || { verdict "FAIL (workload build)"; return 1; }
    build idle power_idle "$out/power_gates.sv" $here/power_idle.sv || { verdict "FAIL (idle build)"; return 1; }
}

# ACTIVITY
# window NAME: begin and end of the dump window in the dump's own time steps, and its length in core cycles
window() {
    local log=$out/$1.log vcd=$out/$1.vcd begin end cycles unit factor
    begin=$(sed -n 's/^WINDOW begin \([0-9]*\) ps at core cycle \([0-9]*\)$/\1 \2/p' "$log")
    end=$(sed -n 's/^WINDOW end \([0-9]*\) ps at core cycle \([0-9]*\)$/\1 \2/p' "$log")
    [ -n "$begin" ] && [ -n "$end" ] && [ -s "$vcd" ] || return 1
    unit=$(head -c 4096 "$vcd" | tr '\n' ' ' | sed -n 's/.*\$timescale *\([0-9]*\) *\([munpf]*s\) *\$end.*/\1 \2/p')
    case $unit in
        "1 ps") factor=1 ;;
        "1 fs") factor=1000 ;;
        *) echo "dump time step '$unit' is not handled"; return 1 ;;
    esac
    cycles=$(( ${end#* } - ${begin#* } ))
    echo "$(( ${begin% *} * factor )) $(( ${end% *} * factor )) $cycles"
}

# power NAME SCOPE: one session of the router's timer on the window of NAME's dump
power() {
    local name=$1 scope=$2 span
    span=$(window "$name") || { echo "no dump window in $out/$name.log"; return 1; }
    set -- $span
    echo "$name window: $1 to $2 in dump steps, $3 core cycles" > "$out/$name.window"
    cat "$out/$name.window"
    /usr/bin/time -f "power $name %e s, %M kB" -o "$out/$name.power.time" env PREFIX="$out/$name" THREADS=2 \
        PART_NETLIST="$part" TOP_NETLIST="$top" PART_SPEF="$part_spef" TOP_SPEF="$top_spef" TOP_SDC="$sdc" \
        SCOPE="$scope" BEGIN="$1" END="$2" VCD="$out/$name.vcd" \
        taskset -c "$cpus" "$pnr_tool" -exit -no_splash -threads 2 $here/power.tcl > "$out/$name.power.log" 2>&1 \
        || { grep -E 'Error|ERROR' "$out/$name.power.log" | tail -5; return 1; }
    cat "$out/$name.power.time"
}

# summary NAME KEY: the values of a summary line of a power session
summary() {
    sed -n "s/^summary $2 //p" "$out/$1.power.log" | head -1
}

# VERDICT
# Both figures are standard cells alone; the register files are left out. Both runs and the constraints that
# the timer reads must be at the core period asked for.
evaluate() {
    local workload idle ratio macros unannotated annotated name cycles clock_period
    for name in workload $idle_source; do
        [ -n "$(summary $name standard_cells)" ] || { verdict "FAIL (no power summary for $name)"; return 1; }
        check_period "$out/$name.log" || { verdict "FAIL ($name run not at clk_core $core_period ns)"; return 1; }
        clock_period=$(summary $name clock_period)
        if ! awk -v a="$clock_period" -v b="$core_period" 'BEGIN { exit !(a != "" && (a - 1000 * b) ^ 2 < 0.25) }'; then
            verdict "FAIL ($name: clk_core period ${clock_period:-not read} ps in $sdc, $core_period ns in the runs)"
            return 1
        fi
        macros=$(summary $name macros)
        if [ "${macros%% *}" != 52 ] || ! awk -v list="${macros#* }" -v group="$(summary $name macro_group)" \
                'BEGIN { exit !(group > 0 && (list - group) ^ 2 <= (1e-6 * group) ^ 2) }'; then
            verdict "FAIL ($name: the Macro group $(summary $name macro_group) W is not the 52 register files ($macros))"
            return 1
        fi
        annotated=$(awk '$1 == "vcd" {print $2}' "$out/$name.annotation.rpt")
        unannotated=$(awk '$1 == "unannotated" {print $2}' "$out/$name.annotation.rpt")
        if [ -z "$annotated" ] || [ -z "$unannotated" ] || [ "$unannotated" -gt $((annotated / 1000)) ]; then
            verdict "FAIL ($name: ${unannotated:-?} pins without activity from the dump, ${annotated:-?} with)"
            return 1
        fi
        cycles=$(awk '{print $(NF - 2)}' "$out/$name.window")
        if [ "$cycles" -lt 2000 ]; then
            verdict "FAIL ($name: window of $cycles core cycles, at least 2000 needed)"
            return 1
        fi
    done

    workload=$(summary workload standard_cells)
    idle=$(summary $idle_source standard_cells)
    echo "workload standard cells $(awk -v w="$workload" 'BEGIN {printf "%.2f", w * 1e3}') mW ($(cat "$out/workload.window"))"
    echo "idle standard cells $(awk -v w="$idle" 'BEGIN {printf "%.2f", w * 1e3}') mW ($(cat "$out/$idle_source.window"))"
    [ "$idle_source" = idle ] || echo "idle activity taken from the workload run"
    [ "$open_gates" = 0 ] || echo "root clock gates forced open: mask $open_gates"
    echo "partition clock pins in the idle window (transitions per s, duty, source):"
    sed -n 's/^summary clock_pin /  /p' "$out/$idle_source.power.log"
    echo "register files left out (estimate, from their abstract views): $(awk -v w="${macros#* }" 'BEGIN {printf "%.2f", w * 1e3}') mW at idle, $(awk -v w="$(summary workload macros | cut -d' ' -f2)" 'BEGIN {printf "%.2f", w * 1e3}') mW in the workload"
    ratio=$(awk -v i="$idle" -v w="$workload" 'BEGIN { if (w > 0) printf "%.1f", 100 * i / w; else print "none" }')
    echo "FIGURE idle_power_share $ratio %"
    if [ "$ratio" = none ]; then
        verdict "FAIL (no workload power)"
    elif [ "$top_spef" = none ]; then
        verdict "FAIL (top parasitics not read, so the figures are not those of the routed top)"
    elif awk -v r="$ratio" -v l=$ratio_limit 'BEGIN { exit !(r > l) }'; then
        verdict "FAIL (idle power $ratio % of the workload's, above $ratio_limit %)"
    else
        verdict PASS
    fi
}

run_check() {
    local start=$SECONDS
    prepare || return 1
    # A speed grade gives the bench its own interval bound (EVENT_BOUND, the +event_bound of its design file).
    local workload_test=${WORKLOAD_TEST:-workload}
    if [ $reuse -eq 0 ] || [ ! -s "$out/workload.vcd" ]; then
        simulate workload +test=$workload_test +case=$workload_test ${EVENT_BOUND:++event_bound=$EVENT_BOUND} \
            || { verdict "FAIL (workload run)"; return 1; }
    fi
    grep -qx 'BENCH PASS' "$out/workload.log" || { verdict "FAIL (the workload run did not pass)"; return 1; }
    if [ $reuse -eq 0 ] || [ ! -s "$out/workload.power.log" ]; then
        power workload power_workload/tb/dut || { verdict "FAIL (power of the workload run)"; return 1; }
    fi
    if [ "$idle_source" = idle ]; then
        simulate idle +case=workload +settle="$settle_cycles" +window="$window_cycles" +open_gates="$open_gates" \
            || { verdict "FAIL (idle run)"; return 1; }
        grep -qx 'IDLE PASS' "$out/idle.log" || { verdict "FAIL (the idle run did not pass)"; return 1; }
        power idle power_idle/dut || { verdict "FAIL (power of the idle run)"; return 1; }
    fi
    echo "netlists $top and $part, parasitics $top_spef and $part_spef, TT, clk_core $core_period ns, $((SECONDS - start)) s"
    evaluate
}

# SELF-TEST
# The idle slot given the workload's activity and the idle run with one root gate forced open must both fail
# on the limit, and an idle session on constraints at another core period must fail on the period, while the
# inputs as they are pass.
self_test() {
    local dir=$out/self_test missed=0 case options case_sdc expected
    rm -rf "$dir"
    mkdir -p "$dir/constraints"
    "$0" --part "$part" --top "$top" --part-spef "$part_spef" --top-spef "$top_spef" --out "$out" \
        > "$dir/good.log" 2>&1
    local good=$?
    echo "inputs as they are: $(tail -1 "$dir/good.log")"

    # A copy of the constraints whose core clock is 700 ps, against runs at the period asked for
    cp constraints/*.sdc "$dir/constraints/"
    sed -i -E 's/^set (core_)?period [0-9]+$/set \1period 700/' "$dir/constraints/$(basename "$sdc")"
    if cmp -s "$sdc" "$dir/constraints/$(basename "$sdc")"; then
        echo "$sdc sets no core period to change"
        missed=1
    fi
    for case in workload_as_idle gate_open sdc_period; do
        options=
        case_sdc=$sdc
        expected='^power: FAIL \(idle power .* above'
        case $case in
            workload_as_idle) options="--idle-activity workload" ;;
            gate_open) options="--open-gates 1" ;;
            sdc_period) case_sdc=$dir/constraints/$(basename "$sdc") expected='^power: FAIL \(idle: clk_core period 700' ;;
        esac
        rm -rf "$dir/$case" && mkdir -p "$dir/$case"
        for file in workload workload.vcd workload.log workload.window workload.power.log workload.annotation.rpt; do
            ln -s "$(realpath "$out/$file")" "$dir/$case/$file"
        done
        ln -s "$(realpath "$out/idle")" "$dir/$case/idle"
        TOP_SDC=$case_sdc "$0" --part "$part" --top "$top" --part-spef "$part_spef" --top-spef "$top_spef" \
            --out "$dir/$case" --reuse $options > "$dir/$case.log" 2>&1
        local status=$?
        grep -E '^idle standard|^FIGURE' "$dir/$case.log" | sed 's/^/  /'
        if [ $status -ne 0 ] && grep -qE "$expected" "$dir/$case.log"; then
            echo "$case: fails as it must"
        else
            echo "$case: NOT CAUGHT ($(tail -1 "$dir/$case.log"))"
            missed=1
        fi
    done
    if [ $good -ne 0 ]; then
        echo "power self-test: FAIL (the inputs as they are fail too, so the bad inputs show nothing)"
        return 1
    fi
    if [ $missed -eq 0 ]; then
        echo "power self-test: PASS"
    else
        echo "power self-test: FAIL"
    fi
    return $missed
}

case $action in
    run) run_check ;;
    self_test) self_test ;;
esac
